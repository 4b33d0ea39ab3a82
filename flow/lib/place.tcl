source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl

load_stage 4_pdn
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains $scan_chain_count $scan_ring_chain

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
# Cells that the placer packs into a narrow channel may have to move far to find a site.
detailed_placement -max_displacement {1500 300}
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
