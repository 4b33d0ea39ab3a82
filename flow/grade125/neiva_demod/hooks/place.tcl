# LEGALIZE AROUND RESIZED FIXED REGISTERS
# The SRAM output registers are fixed at their pins by flow/lib/floorplan.tcl, two sites apart. In the top, the
# placement stage's setup repair upsized u_axis_out.soft_dout_q_sg13g2_dfrbpq_1_Q_17 to sg13g2_sdfrbpq_2, which
# grew to one site from its fixed neighbour Q_18, and the stage's padding check stopped (DPL-0033,
# runs/r18_status_copies.rst). As in the grade partition's global-route stage (flow/grade125/demod_part/hooks/
# groute.tcl), every pair closer than the padding that involves a fixed cell is printed, those fixed cells are
# freed for one legalization and fixed again. The stage has no routes yet.
proc padding_conflicts {} {
    set conflicts {}
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set gap [expr {2 * 480}]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells [expr {$index - 1}]] x0 x1 left
            lassign [lindex $cells $index] x2 x3 right
            if {$x2 - $x1 >= $gap} continue
            if {[$left getPlacementStatus] ne "FIRM" && [$right getPlacementStatus] ne "FIRM"} continue
            lappend conflicts [list $left $right [expr {$x2 - $x1}]]
        }
    }
    return $conflicts
}

rename check_placement release_check_placement
proc check_placement {args} {
    set freed {}
    foreach conflict [padding_conflicts] {
        lassign $conflict left right gap
        puts [format "place: %s (%s, %s) and %s (%s, %s) %.2f um apart" [$left getName] [[$left getMaster] getName] \
            [$left getPlacementStatus] [$right getName] [[$right getMaster] getName] [$right getPlacementStatus] \
            [expr {$gap / 1000.0}]]
        foreach inst [list $left $right] {
            if {[$inst getPlacementStatus] eq "FIRM" && $inst ni $freed} {
                $inst setPlacementStatus PLACED
                lappend freed $inst
            }
        }
    }
    puts "place: [llength $freed] fixed cells freed for legalization"
    if {[llength $freed]} {
        set_placement_padding -global -left 1 -right 1
        detailed_placement -max_displacement {500 100}
        foreach inst $freed { $inst setPlacementStatus FIRM }
    }
    release_check_placement {*}$args
}
