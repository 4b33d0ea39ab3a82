source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
source flow/$block/eco.tcl
source flow/lib/eco_procs.tcl

# SIZING, ONE ROUND A SESSION
# The grade's sizing stage, as the compact derivative's: the rounds of the release's flow/lib/size.tcl, each in an
# OpenROAD session of its own. In the compact partition, the release script's second round, the first repair after
# the session's detailed route, stopped with EST-0104 (inconsistent parasitics state); the same repair in a fresh
# session ran and took the extracted setup slack from -0.037 to -0.005 ns (runs/r15_compact.rst).
# flow/grade125/size_rounds.sh runs the sessions with SIZE_ROUND = 1, 2, ... until one writes 10_size.odb.
#
# Round N loads the database that round N-1 wrote (9_eco for the first), extracts it as sign-off scales it, and
# ends the stage with it if slack is met or if N is the last round. Otherwise it resizes cells on the failing
# paths with the release's margins, routes again and writes 10_size_N.odb for the next session.
set round $::env(SIZE_ROUND)
set size_rounds $::env(SIZE_ROUNDS)
if {![string is integer -strict $round] || $round < 1 || $round > $size_rounds} {
    error "size: round '$round' outside 1 to $size_rounds"
}
set source_stage [expr {$round == 1 ? "9_eco" : "10_size_[expr {$round - 1}]"}]
load_stage $source_stage
set ::clock_tree_built 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_trunk_layers]} {
    set_routing_layers -clock $clock_trunk_layers
}
set_thread_count $detailed_route_threads
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set size_setup_margin 0.15              ;# ns, covers the reroute that follows, as in the release

extract_corners 10_size_$round
# The port budgets start at the register nearest the mean clock arrival (at_mean_arrival), which is picked as the
# SDC is read, so it is read on the extracted wires. Read before them on the compact partition, it picked a register
# 0.146 ns later than sign-off's, and the part_id paths read that much less slack (flow/lib/correlate.tcl).
read_constraints
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "size: round %d, %s extracted, worst setup slack %.3f ns, hold slack %.3f ns" \
    $round $source_stage $setup_slack $hold_slack]
if {($setup_slack >= 0.0 && $hold_slack >= 0.0) || $round == $size_rounds} {
    if {$setup_slack < 0.0 || $hold_slack < 0.0} {
        puts "size: slack still negative after [expr {$round - 1}] sizing rounds"
    }
    puts "size: stage result $source_stage"
    file copy -force $build_dir/$source_stage.odb $build_dir/10_size.odb.tmp
    file rename -force $build_dir/10_size.odb.tmp $build_dir/10_size.odb
    exit
}

remove_fillers
# A cell swap tells the global router that its nets changed, and on a database read from a file the router has no
# grid until it has run once (signal 11 in addDirtyNet otherwise).
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set before_sizing [instance_masters]
if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin $size_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -max_utilization 100
}
if {$hold_slack < 0.0} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 100
}
legalize_changes $before_sizing
reroute 10_size_$round
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 10_size_$round
puts "size: round $round wrote 10_size_$round"
