source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl

load_stage 4_pdn
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CI places for connectivity and constraints only, to keep its run near ten minutes.
set effort full
if {[info exists ::env(PLACE_EFFORT)]} { set effort $::env(PLACE_EFFORT) }

# GLOBAL PLACEMENT
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
set placement_options {}
if {$effort eq "full"} { lappend placement_options -timing_driven }
global_placement {*}$placement_options -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains $scan_chain_count $scan_ring_chain

# ELECTRICAL REPAIR
# Mode func holds scan_en and test_mode by case analysis, and the repair would then leave their nets, which reach
# every flop and clock gate, unbuffered for shift. They are released for the repair and held again after it.
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
# Cells that the placer packs into a narrow channel may have to move far to find a site.
detailed_placement -max_displacement {1500 300}

# SETUP REPAIR
# Setup only: hold waits for the clock tree.
if {$effort eq "full"} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent -max_utilization $repair_utilization
    detailed_placement -max_displacement {500 100}
}
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage_timing 5_place
report_design_area
save_stage 5_place
