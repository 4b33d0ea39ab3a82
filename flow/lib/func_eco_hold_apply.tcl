source flow/lib/common.tcl
source flow/$block/route.tcl
source flow/$block/func_eco.tcl
source flow/lib/func_eco_procs.tcl

# DELAY CELLS OF THE HOLD REPAIR
# The routed ECO, unextracted, gets the delay cells that the hold sessions of both modes planned, the larger count
# where both name a flop input. They go into free sites beside their flops, and their nets are routed next.
set work_dir $::env(ECO_WORK)
read_physical_views
read_timing_views {slow}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create]
foreach mode {func shift} {
    foreach line [read_names $work_dir/hold_$mode.plan] {
        lassign $line pin_name count
        if {![dict exists $counts $pin_name] || [dict get $counts $pin_name] < $count} {
            dict set counts $pin_name $count
        }
    }
}

set changed {}
set added {}
set index 0
dict for {pin_name count} $counts {
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    for {set cell 0} {$cell < $count} {incr cell} {
        incr index
        lappend changed [[$iterm getNet] getName]
        lassign [centre $inst] x y
        # insert_buffer appends a number to the names that it is given.
        set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list [sta_pin $iterm]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $eco_node.eco_hold_$index -net_name $eco_node.eco_hold_net_$index]
        set delay_cell [$block findInst [get_full_name $buffer]]
        if {$delay_cell eq "NULL"} {
            error "func_eco: no instance [get_full_name $buffer] after insert_buffer"
        }
        lappend added $delay_cell
        lappend changed [[$iterm getNet] getName]
    }
}

if {[llength $added]} {
    set reach [expr {int($eco_placement_window * $dbu)}]
    lassign [centre [lindex $added 0]] node_x node_y
    free_sites_window [expr {$node_x - $reach}] [expr {$node_y - $reach}] [expr {$node_x + $reach}] [expr {$node_y + $reach}]
    foreach cell $added {
        lassign [centre $cell] x y
        set conflicts [place_in_free_sites $cell $x $y]
        puts "func_eco: [$cell getName] placed, $conflicts wires over its pins"
    }
    remove_covered_fillers $added
    filler_placement -prefix ECO_HOLD_FILL_ $fill_cells
    # A database read from a DEF keeps no supply rules, so the flow's are given again.
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    foreach cell $added {
        foreach pin {VDD VSS} {
            if {[[$cell findITerm $pin] getNet] eq "NULL"} {
                error "func_eco: [$cell getName] $pin has no supply"
            }
        }
    }
    check_placement -verbose
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    write_def $work_dir/patched.def
}
write_names $work_dir/route.nets [lsort -unique $changed]

set stream [open $work_dir/cells.boxes w]
foreach cell $added {
    set box [$cell getBBox]
    puts $stream [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stream
puts "func_eco: [llength $added] delay cells added, [llength [lsort -unique $changed]] nets to route"
