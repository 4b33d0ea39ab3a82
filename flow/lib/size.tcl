source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
source flow/$block/eco.tcl
source flow/lib/eco_procs.tcl

# SIZING ROUNDS ON THE ROUTED DATABASE
# The ECO's repair times the nets that it changes without their wires, and its reroute moves every wire, so the
# extracted slack after it can differ from what the repair saw. Each round here extracts the routed layout as
# sign-off scales it, resizes cells on the failing paths with a margin for the shift that its own reroute brings,
# and routes again.
load_stage 9_eco
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_trunk_layers]} {
    set_routing_layers -clock $clock_trunk_layers
}
set_thread_count $detailed_route_threads
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# Extraction drops the router's patches from the wires, so each routed layout is written before it is extracted,
# and the stage's result is the last one written.
set latest $build_dir/9_eco.odb
set size_rounds 3
set size_setup_margin 0.15              ;# ns, covers the reroute that follows
for {set round 1} {$round <= $size_rounds} {incr round} {
    extract_corners 10_size_$round
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "size: round %d, extracted worst setup slack %.3f ns, hold slack %.3f ns" $round $setup_slack $hold_slack]
    if {$setup_slack >= 0.0 && $hold_slack >= 0.0} { break }
    if {$round == $size_rounds} {
        puts "size: slack still negative after $size_rounds rounds"
        break
    }
    remove_fillers
    # A cell swap tells the global router that its nets changed, and on a database read from a file the router has
    # no grid until it has run once (signal 11 in addDirtyNet otherwise).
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
    set latest $build_dir/10_size_$round.odb
    write_db $latest
}
file copy -force $latest $build_dir/10_size.odb
