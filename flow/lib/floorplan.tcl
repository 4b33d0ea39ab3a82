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

lassign [netlist_area] cell_area macro_area
set core [$chip_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
save_stage 3_floorplan
