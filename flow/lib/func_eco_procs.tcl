# WIRE SHAPES
# The shapes of a routed net as the DEF writer draws them: {segment LAYER X1 Y1 X2 Y2} with each end extended by
# half the width unless the wire gives its own extension, {via VIA X Y}, and the router's patches as segments.
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set width 0
    set previous {}
    while 1 {
        set opcode [$decoder next]
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous {}
            } \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                error "func_eco: [[$wire getNet] getName] holds a short or virtual wire"
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {[llength $previous]} {
                    lassign $previous x0 y0 extension0
                    lappend shapes [segment_shape $layer $width $x0 $y0 $extension0 $x $y $extension]
                }
                set previous [list $x $y $extension]
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lassign $previous x y
                lappend shapes [list via $via $x $y]
                if {[[$via getBottomLayer] getName] eq [$layer getName]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set width [$layer getWidth]
                set previous [list $x $y [expr {$width / 2}]]
            } \
            $odb::dbWireDecoder_RECT {
                # getRect takes output arguments that Tcl cannot pass, so the four offsets are read from the
                # wire's own data after the patch's opcode.
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
                lassign $previous x y
                lappend shapes [list segment $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            } \
            $odb::dbWireDecoder_END_DECODE {
                break
            }
    }
    return $shapes
}

proc segment_shape {layer width x0 y0 extension0 x1 y1 extension1} {
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $extension1 $x0 $extension0] x0 extension0 x1 extension1
        }
        return [list segment $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] \
            [expr {$x1 + $extension1}] [expr {$y0 + $half}]]
    }
    if {$x0 == $x1} {
        if {$y0 > $y1} {
            lassign [list $y1 $extension1 $y0 $extension0] y0 extension0 y1 extension1
        }
        return [list segment $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] \
            [expr {$x0 + $half}] [expr {$y1 + $extension1}]]
    }
    error "func_eco: diagonal wire from ($x0 $y0) to ($x1 $y1) on [$layer getName]"
}

# HELD NETS
# Every net that is not to be routed becomes special, its wire turned into special wires of the same shapes, so
# that the router routes around it and never touches it. A net without a wire is made special as it stands.
proc hold_nets {route_names} {
    set block [ord::get_db_block]
    set routed [dict create]
    foreach name $route_names {
        dict set routed $name 1
    }
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special_wire [odb::dbSWire_create $net ROUTED]
            foreach shape [wire_shapes $wire] {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape kind via x y
                    odb::dbSBox_create $special_wire $via $x $y NONE
                } else {
                    lassign $shape kind layer x1 y1 x2 y2
                    odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
                }
                incr shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    return [list $held $shapes]
}

# OPENS
# The pins of a net that its wire leaves apart: shapes on one layer that touch are joined, a via joins its layers,
# and the result is the number of separate groups of pins less one.
proc net_opens {net} {
    set nodes {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend nodes [list pin $boxes]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend nodes [list pin $boxes]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                set boxes {}
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                lappend nodes [list wire $boxes]
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                lappend nodes [list wire [list [list [$layer getName] $x1 $y1 $x2 $y2]]]
            }
        }
    }

    set count [llength $nodes]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        foreach box_a [lindex $nodes $first 1] {
            lassign $box_a layer ax1 ay1 ax2 ay2
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                foreach box_b [lindex $nodes $second 1] {
                    lassign $box_b layer_b bx1 by1 bx2 by2
                    if {$layer ne $layer_b || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} { continue }
                    set root_a [find_root parent $first]
                    set root_b [find_root parent $second]
                    if {$root_a != $root_b} { set parent($root_a) $root_b }
                    break
                }
            }
        }
    }
    set groups [dict create]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $nodes $index 0] eq "pin"} {
            dict set groups [find_root parent $index] 1
        }
    }
    return [expr {max(0, [dict size $groups] - 1)}]
}

proc find_root {parent_name index} {
    upvar $parent_name parent
    while {$parent($index) != $index} {
        set index $parent($index)
    }
    return $index
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "func_eco: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc read_names {path} {
    set stream [open $path]
    set names [lsearch -all -inline -not [split [read $stream] "\n"] {}]
    close $stream
    return $names
}

proc read_names_if_any {path} {
    if {![file exists $path]} { return {} }
    return [read_names $path]
}

proc write_names {path names} {
    set stream [open $path w]
    foreach name $names {
        puts $stream $name
    }
    close $stream
}

# NETLIST
# The cells of a flat Verilog netlist as written by synthesis: a dict from instance name to {master pins}, where
# pins maps each pin to its net. Escaped names lose their backslash.
proc read_netlist {path} {
    set stream [open $path]
    set cells [dict create]
    set name ""
    while {[gets $stream line] >= 0} {
        if {$name eq ""} {
            if {[regexp {^\s+(sg13g2_\w+|RM_\w+)\s+(\S+)\s+\($} $line match master instance]} {
                set name [string trimleft $instance "\\"]
                set pins [dict create]
            }
        } elseif {[regexp {^\s+\.(\w+)\((.*)\),?$} $line match pin net]} {
            dict set pins $pin [string trimleft [string trim $net] "\\"]
        } elseif {[regexp {^\s+\);$} $line]} {
            dict set cells $name [list $master $pins]
            set name ""
        }
    }
    close $stream
    if {$name ne ""} {
        error "func_eco: $path ends inside cell $name"
    }
    return $cells
}

proc is_sequential {master_name} {
    global sequential_masters
    if {[info exists sequential_masters($master_name)]} {
        return $sequential_masters($master_name)
    }
    set sequential_masters($master_name) [master_is_sequential $master_name]
    return $sequential_masters($master_name)
}

proc master_is_sequential {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "func_eco: no master $master_name"
    }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} { return 1 }
    }
    return [$master isBlock]
}

proc output_pins {master_name} {
    global master_outputs
    if {[info exists master_outputs($master_name)]} {
        return $master_outputs($master_name)
    }
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { lappend pins [$mterm getName] }
    }
    set master_outputs($master_name) $pins
    return $pins
}

# A name from the netlist as the database spells it: brackets are escaped there.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The source of a net through buffers: {port NAME}, {pin INSTANCE PIN} or {none}.
proc net_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [list pin [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PLACEMENT INTO FREE SITES
# New cells go into the free sites nearest their target, where only fillers stand; nothing else moves. Since the
# wires of the release stay, a site is taken only where no wire of another net on Metal1 or Metal2 lies over a
# signal pin of the new cell or within access reach of it: the router cannot move such a wire, and a via dropped
# on the pin would short to it. The rows, the cells other than fillers, the placement blockages and those wires
# in a window are read once by free_sites_window.
set pin_reach 100                       ;# database units around a pin where no other wire may lie

proc free_sites_window {x_lo y_lo x_hi y_hi} {
    global placement_rows placement_fillers placement_wires
    set block [ord::get_db_block]
    set placement_rows {}
    set placement_fillers {}
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $x_lo || [$box xMin] >= $x_hi || [$box yMax] <= $y_lo || [$box yMin] >= $y_hi} { continue }
        if {[[$inst getMaster] isFiller]} {
            lappend placement_fillers $inst
        } else {
            lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # A net is decoded where the box of its pins, widened by detour_reach, meets the window.
    set detour_reach 20000
    set placement_wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {![llength $xs]} { continue }
        if {[tcl::mathfunc::max {*}$xs] + $detour_reach < $x_lo || [tcl::mathfunc::min {*}$xs] - $detour_reach > $x_hi
                || [tcl::mathfunc::max {*}$ys] + $detour_reach < $y_lo || [tcl::mathfunc::min {*}$ys] - $detour_reach > $y_hi} {
            continue
        }
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni {Metal1 Metal2}} { continue }
                    lappend placement_wires [list $net $layer [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                        [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                if {[$layer getName] ni {Metal1 Metal2} || $x2 < $x_lo || $x1 > $x_hi || $y2 < $y_lo || $y1 > $y_hi} { continue }
                lappend placement_wires [list $net [$layer getName] $x1 $y1 $x2 $y2]
            }
        }
    }

    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_lo || [$box yMax] > $y_hi || [$box xMax] <= $x_lo || [$box xMin] >= $x_hi} { continue }
        set taken {}
        foreach rect $occupied {
            lassign $rect ox1 oy1 ox2 oy2
            if {$oy2 <= [$box yMin] || $oy1 >= [$box yMax] || $ox2 <= [$box xMin] || $ox1 >= [$box xMax]} { continue }
            lappend taken [list $ox1 $ox2]
        }
        # Outside the window nothing is known, so the row ends at its edges.
        lappend taken [list [$box xMin] $x_lo] [list $x_hi [$box xMax]]
        set wires {}
        foreach wire $placement_wires {
            if {[lindex $wire 5] < [$box yMin] || [lindex $wire 3] > [$box yMax]} { continue }
            lappend wires $wire
        }
        lappend placement_rows [list $row [lsort -integer -index 0 $taken] $wires]
    }
}

# Signal pin shapes of a master, in its own coordinates.
proc pin_boxes {master} {
    global master_pin_boxes
    set name [$master getName]
    if {[info exists master_pin_boxes($name)]} {
        return $master_pin_boxes($name)
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} { continue }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set master_pin_boxes($name) $boxes
    return $boxes
}

# Wires of other nets within reach of the cell's pins, were it placed at (x y) with the row's orientation.
proc pin_conflicts {master x y orient wires} {
    global pin_reach
    set height [$master getHeight]
    set conflicts 0
    foreach box [pin_boxes $master] {
        lassign $box px1 py1 px2 py2
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $py2}] [expr {$height - $py1}]] py1 py2
        }
        set zx1 [expr {$x + $px1 - $pin_reach}]
        set zx2 [expr {$x + $px2 + $pin_reach}]
        set zy1 [expr {$y + $py1 - $pin_reach}]
        set zy2 [expr {$y + $py2 + $pin_reach}]
        foreach wire $wires {
            lassign $wire net layer wx1 wy1 wx2 wy2
            if {$wx2 > $zx1 && $wx1 < $zx2 && $wy2 > $zy1 && $wy1 < $zy2} { incr conflicts }
        }
    }
    return $conflicts
}

# Places inst at the free position nearest (x y) with no wire over its pins, or with the fewest where the window
# has none, and returns the number of such wires; the sites are then taken.
proc place_in_free_sites {inst x y} {
    global placement_rows
    set master [$inst getMaster]
    set width [$master getWidth]
    set candidates {}
    set index 0
    foreach item $placement_rows {
        lassign $item row taken
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set row_centre [expr {$row_y + ([$box yMax] - $row_y) / 2}]
        set start $row_x
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span taken_lo taken_hi
            set lo [expr {$row_x + int(ceil(double($start - $row_x) / $site_width)) * $site_width}]
            set hi [expr {$row_x + int(floor(double(min($taken_lo, [$box xMax]) - $row_x) / $site_width)) * $site_width}]
            for {set at $lo} {$at + $width <= $hi} {incr at $site_width} {
                lappend candidates [list [expr {abs($at + $width / 2 - $x) + abs($row_centre - $y)}] $index $at $row_y]
            }
            set start [expr {max($start, $taken_hi)}]
        }
        incr index
    }
    if {![llength $candidates]} {
        error "func_eco: no free sites for [$inst getName] in the window"
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost index at row_y
        lassign [lindex $placement_rows $index] row taken wires
        set conflicts [pin_conflicts $master $at $row_y [$row getOrient] $wires]
        if {![llength $best] || $conflicts < [lindex $best 4]} {
            set best [list $cost $index $at $row_y $conflicts]
        }
        if {$conflicts == 0} { break }
    }
    lassign $best cost index at row_y conflicts
    lassign [lindex $placement_rows $index] row taken wires
    $inst setOrient [$row getOrient]
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    lappend taken [list $at [expr {$at + $width}]]
    lset placement_rows $index [list $row [lsort -integer -index 0 $taken] $wires]
    return $conflicts
}

# Fillers under the new cells go; filler_placement then fills what is left of their sites.
proc remove_covered_fillers {new_insts} {
    global placement_fillers
    set removed 0
    set kept {}
    foreach filler $placement_fillers {
        set box [$filler getBBox]
        set covered 0
        foreach inst $new_insts {
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                set covered 1
                break
            }
        }
        if {$covered} {
            odb::dbInst_destroy $filler
            incr removed
        } else {
            lappend kept $filler
        }
    }
    set placement_fillers $kept
    return $removed
}
