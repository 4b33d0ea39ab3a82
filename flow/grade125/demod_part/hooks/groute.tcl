# Carried from the compact derivative (flow/compact), whose layouts met each case below.
# LEGALIZE AROUND RESIZED FIXED REGISTERS
# In the compact partition, the timing repair at global route upsized one SRAM output register that is fixed at
# its pin (srch_a_i_sg13g2_dfrbpq_1_Q_8, to sg13g2_sdfrbpq_2), which grew into the padding of its fixed
# neighbour (srch_a_i_sg13g2_dfrbpq_1_Q_9, 0.48 um apart), and the stage's placement check stopped. A
# legalization of the movable cells did not clear it. Every pair closer than the padding that involves a fixed
# cell is printed, those fixed cells are freed for one legalization and fixed again, and the nets of any cell that
# moves are routed again.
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
        puts [format "groute: %s (%s, %s) and %s (%s, %s) %.2f um apart" [$left getName] [[$left getMaster] getName] \
            [$left getPlacementStatus] [$right getName] [[$right getMaster] getName] [$right getPlacementStatus] \
            [expr {$gap / 1000.0}]]
        foreach inst [list $left $right] {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                lappend freed $inst
            }
        }
    }
    puts "groute: [llength $freed] fixed cells freed for legalization"
    if {[llength $freed]} {
        global_route -start_incremental
        set_placement_padding -global -left 1 -right 1
        detailed_placement -max_displacement {500 100}
        global_route -end_incremental -congestion_report_file $::build_dir/7_groute.congestion_legalized.rpt
        foreach inst $freed { $inst setPlacementStatus FIRM }
    }
    release_check_placement {*}$args
}
