source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
source flow/$block/eco.tcl

# DRIVE ECO ON THE SIZED DATABASE (release 1.2 top)
# The sizing stage judges setup and hold only. On the release 1.2 top laid out from its mended sources, sign-off's
# electrical check failed at the slow corner on 7 pins: the five loads and the output of an sg13g2_nand3b_1 on
# the no-sync drop logic (2.53 ns against 2.507 ns; 0.17 pF of wire) and u_softq.u_mem/A_DIN[1] (0.608 ns
# against 0.595 ns) (runs/r18_status_copies.rst). This session runs after flow/lib/size.tcl in the same stage
# (flow/eco/size_drive.sh). It extracts the sized layout as sign-off scales it; with any slew or capacitance
# violation, each driver of a pin over its limit or within 10% of it gets a larger drive, or a buffer for its loads
# where its cell has none, the cells that kept their size stay in place, and the layout is routed afresh, written and extracted again. The stage ends with an error
# if violations remain after two repairs, or if the extracted setup or hold slack is then negative.
load_stage 10_size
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

source flow/lib/eco_procs.tcl
source flow/lib/drive_repair.tcl

set drive_repairs 2
set drive_buffer sg13g2_buf_1           ;# the drive of 1 from which a buffer's size is counted
for {set attempt 1} {1} {incr attempt} {
    extract_corners 10_size_drive_$attempt
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "drive: extraction %d, %d slew and capacitance violations, worst setup slack %.3f ns, hold slack %.3f ns" \
        $attempt $violations $setup_slack $hold_slack]
    if {$violations == 0} { break }
    if {$attempt > $drive_repairs} {
        error "drive: $violations slew and capacitance violations after $drive_repairs repairs"
    }
    set drivers [drive_repair_drivers]
    if {![dict size $drivers]} { error "drive: violations counted but none reported" }
    remove_fillers
    # A cell swap tells the global router that its nets changed, and on a database read from a file the router has
    # no grid until it has run once (signal 11 in addDirtyNet otherwise).
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    set before [instance_masters]
    set buffers 0
    dict for {driver ratio} $drivers {
        set master [larger_master_or_none [$driver getMaster] $ratio]
        if {$master ne "NULL"} {
            puts "drive: [$driver getName] [[$driver getMaster] getName] to [$master getName]"
            $driver swapMaster $master
            continue
        }
        # A cell with no larger drive (sg13g2_nand3b_1) gets a buffer beside it for all its loads, sized as a
        # larger drive would be.
        set buffer [larger_master [[ord::get_db] findMaster $drive_buffer] $ratio]
        set output {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend output $iterm }
        }
        if {[llength $output] != 1} { error "drive: [$driver getName] has [llength $output] driven outputs" }
        set net_name [[[lindex $output 0] getNet] getName]
        set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        incr buffers
        lassign [$driver getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell [$buffer getName] -net $net -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name drive_buffer_${attempt}_$buffers -net_name drive_net_${attempt}_$buffers
        puts "drive: [$driver getName] ([[$driver getMaster] getName]) has no larger drive; [$buffer getName] drive_buffer_${attempt}_$buffers inserted for its [llength $loads] loads"
    }
    legalize_changes $before
    reroute 10_size_drive_$attempt
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage 10_size
    puts "drive: repair $attempt gave [dict size $drivers] drivers a larger drive, wrote 10_size"
}
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
    error [format "drive: extracted setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]
}
puts "drive: stage result 10_size"
