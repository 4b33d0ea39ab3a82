source flow/lib/common.tcl

load_stage 2_scan {slow}
read_constraints

set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Sizes of the standard cells and the macros in the netlist, um2. A tie cell counts once for each pin that it
# drives, since placement gives every such pin its own.
proc netlist_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0.0
    set blocks 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match sg13g2_tie* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set area [expr {$area * max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
                }
            }
        }
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $blocks]
}

# Instances found by their module path, for example u_bm/u_mem; flat synthesis joins the levels with a dot.
proc find_instance {path} {
    set name [string map {/ .} $path]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $path"
    }
    return $inst
}

# Lower-left corner at (x, y) in um, whatever the orientation.
proc place_fixed {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Metal1 to Metal5 use the cells' own grid (0.48 in x, 0.42 in y); the platform's tracks miss it.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

set site_width 0.48
set row_height 3.78

source flow/$block/floorplan.tcl

# KEEP-OUTS
# Rows are cut around every macro, and a placement blockage covers its halo, so no cell is placed in the keep-out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$chip_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $chip_block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# SRAM OUTPUT REGISTERS
# Every register whose D takes an SRAM output is placed in the nearest free row outside the keep-out, beside the
# output pin, and fixed there before global placement. Left to the placer, one stood 200 um from its pin and its
# read path missed setup at sign-off.
# Placement keeps one site of padding on each side of a cell, so two registers stand two sites apart.
proc free_slot {row x width} {
    global occupied
    if {![dict exists $occupied $row]} { return 1 }
    set gap [expr {2 * [[$row getSite] getWidth]}]
    foreach {start end} [dict get $occupied $row] {
        if {$x + $width + $gap > $start && $x < $end + $gap} { return 0 }
    }
    return 1
}

proc place_output_registers {macro search} {
    global chip_block dbu occupied
    set outline [$macro getBBox]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {min($px - [$outline xMin], [$outline xMax] - $px) < min($py - [$outline yMin], [$outline yMax] - $py)} {
            error "floorplan: [$macro getName]/[[$iterm getMTerm] getName] is on a side edge"
        }
        set side [expr {$py - [$outline yMin] < [$outline yMax] - $py ? "south" : "north"}]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            if {[[$load getMTerm] getName] ne "D"} continue
            lappend registers [list $inst $px $side]
        }
    }

    # Rows outside the keep-out, nearest first, on the side of the pins.
    set rows {south {} north {}}
    foreach row [$chip_block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$outline xMin] - $search || [$box xMin] >= [$outline xMax] + $search} continue
        if {[$box yMax] <= [$outline yMin]} {
            dict lappend rows south [list $row [expr {[$outline yMin] - [$box yMax]}]]
        } elseif {[$box yMin] >= [$outline yMax]} {
            dict lappend rows north [list $row [expr {[$box yMin] - [$outline yMax]}]]
        }
    }
    set placed 0
    foreach item [lsort -integer -index 1 $registers] {
        lassign $item inst px side
        set width [[$inst getMaster] getWidth]
        # Nearest free sites to the pin by the sum of both offsets, each row searched both ways from the pin.
        set best {}
        foreach entry [lsort -integer -index 1 [dict get $rows $side]] {
            lassign $entry row rise
            if {[llength $best] && $rise >= [lindex $best 0]} break
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set target [expr {[$box xMin] + round(($px - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
            for {set step 0} {$step * $site <= $search} {incr step} {
                set cost [expr {$rise + $step * $site}]
                if {[llength $best] && $cost >= [lindex $best 0]} break
                set found 0
                foreach x [list [expr {$target - $step * $site}] [expr {$target + $step * $site}]] {
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                    if {![free_slot $row $x $width]} continue
                    set best [list $cost $row $x]
                    set found 1
                    break
                }
                if {$found} break
            }
        }
        set done [llength $best]
        if {$done} {
            lassign $best cost row x
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            dict lappend occupied $row $x [expr {$x + $width}]
        }
        if {!$done} { error "floorplan: no free site near [$macro getName] for [$inst getName]" }
        incr placed
    }
    return $placed
}

set occupied {}
foreach inst [$chip_block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set count [place_output_registers $inst [expr {round(60.0 * $dbu)}]]
    puts "floorplan: [$inst getName], $count output registers fixed at the pins"
}

lassign [netlist_area] cell_area macro_area
set core [$chip_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
save_stage 3_floorplan
