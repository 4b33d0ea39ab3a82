source flow/lib/common.tcl
source flow/$block/clock.tcl

# PROPAGATED CLOCKS
# Port budgets count from the mean register arrival, so the SDC is read once, with the tree in place, as sign-off
# reads it. Read a second time in the session of the tree, it left input hold misses of 0.26 ns unseen.
set ::clock_tree_built 1
load_stage 6_1_tree
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
report_clock_skew -digits 3

# TIMING REPAIR
# Both corners are loaded, so each repair sees the slow and the fast corner at once.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_utilization $cts_repair_utilization

set before_hold {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_repair_utilization
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {500 100}
optimize_mirroring
check_placement -verbose

# HOLD BUFFER SHARE
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before_hold [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "cts: hold buffers %d, %.0f um2 of %.0f um2 standard cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# SUPPLIES
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage_timing 6_cts
report_design_area
save_stage 6_cts
