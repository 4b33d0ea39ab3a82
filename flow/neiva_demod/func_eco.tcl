# SETTINGS RELOAD ECO
# Every register pin of the patched netlist on one of these nets is a changed pin: its database twin is
# reconnected to a copy of the net's fan-in cone. The registers of the node that the database lacks are added.
set eco_node u_ring_node.u_settings
set eco_changed_nets {
    u_ring_node.u_settings.ring_handshake_rst_n
    u_ring_node.u_settings.core_handshake_rst_n
}
set eco_scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# PLACEMENT
# No free run within 40 um of the node's centre is as long as a scan flop (16.8 um). The nearest such runs lie
# east of the node, inside a 60 um window.
set eco_placement_window 60.0           ;# um each way from the changed registers where new cells may go
set eco_max_fanout 8                    ;# the Liberty limit, clock tree leaves included

# HOLD
# Delay cells in front of a flop input of the ECO whose hold slack is under the level's ECO hold margin.
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_cells 4                    ;# at most, on one flop input

# ROUTING
set eco_route_iterations 8              ;# detailed route iterations a round before held neighbours are released
