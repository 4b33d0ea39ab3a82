proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The net's driver, looked for through buffers, inverters and clock gates.
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $master $inst]
        }
    }
    return [list none ""]
}

proc clock_root {inst} {
    lassign [net_source [[$inst findITerm CLK] getNet]] kind name
    if {$kind ne "port"} {
        error "scan: the clock of [$inst getName] comes from no clock port"
    }
    return $name
}

# First stage of a synchronizer: D comes from a flop of the other clock, or from a tie cell (reset synchronizer).
proc is_first_stage {inst root} {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {[string match sg13g2_tie* $kind]} { return 1 }
    if {[string match sg13g2_sdf* $kind]} {
        return [expr {[clock_root $source] ne $root}]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of a chain: south along the west half of its flops and back north along the east half, so that both
# ends lie near the north edge, where the scan pins are.
proc chain_order {flops} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set by_x [lsort -integer -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    set order {}
    foreach item [concat $down $up] {
        lappend order [lindex $item 0]
    }
    return $order
}

# Order of a segment that starts at a pin: each next flop is the nearest one left.
proc path_from {pin flops} {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[centre $inst]]
    }
    set order {}
    while {[llength $left]} {
        set nearest 0
        set shortest -1
        set position 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$shortest < 0 || $distance < $shortest} {
                set shortest $distance
                set nearest $position
            }
            incr position
        }
        lassign [lindex $left $nearest] inst x y
        lappend order $inst
        set left [lreplace $left $nearest $nearest]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, so the last flop that is none moves to the end.
proc fix_chain_end {order roots} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![is_first_stage $inst [dict get $roots $inst]]} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "scan: every flop of a chain is a synchronizer's first stage"
}

proc port_net {name} {
    set chip_block [ord::get_db_block]
    set bterm [$chip_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# At a level with partitions the RTL links scan_in through every partition, so the level's own segment starts at
# the last partition's scan_out pin. Where that pin is still on the port's net, it moves to a net of its own.
proc segment_source {index} {
    global scan_partitions
    set chip_block [ord::get_db_block]
    if {![llength $scan_partitions]} {
        return [port_net "scan_in\[$index\]"]
    }
    set name [lindex $scan_partitions end]
    set partition [$chip_block findInst $name]
    if {$partition eq "NULL"} {
        error "scan: no partition $name"
    }
    set pin [$partition findITerm "scan_out\[$index\]"]
    if {$pin eq "NULL"} {
        error "scan: $name has no scan_out\[$index\]"
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        $pin disconnect
        $pin connect [odb::dbNet_create $chip_block "scan_${name}_out_$index"]
    }
    return $pin
}

proc stitch_chain {index order} {
    global scan_partitions
    set chip_block [ord::get_db_block]

    set previous [[segment_source $index] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $chip_block "scan_q_[$inst getName]"]
        }
        set previous [$q getNet]
    }

    set scan_out [port_net "scan_out\[$index\]"]
    set old [$scan_out getNet]

    # At a level with partitions the port keeps its net and its buffers, and the segment's last flop drives them.
    # Removing them there, and the port's net with them, made the next repair_design stop on signal 11.
    if {[llength $scan_partitions]} {
        set first_buffer [port_buffer $old]
        if {$first_buffer eq ""} {
            scan_out_buffer $index $previous $old [lindex $order end]
        } else {
            set input [$first_buffer findITerm A]
            $input disconnect
            $input connect $previous
        }
        return
    }

    # The RTL ties scan_out low; the tie cell goes once it drives nothing.
    $scan_out disconnect
    drop_tie $old
    if {[llength [$previous getBTerms]] == 0} {
        $scan_out connect $previous
    } else {
        set out_net [odb::dbNet_create $chip_block "scan_out_net_$index"]
        scan_out_buffer $index $previous $out_net [lindex $order end]
        $scan_out connect $out_net
    }
}

# The buffers that placement put between the last partition and the port: the first of them, or none.
proc port_buffer {net} {
    set first ""
    while 1 {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {![llength $drivers]} { return $first }
        set driver [lindex $drivers 0]
        set master [$driver getMaster]
        if {[llength $drivers] == 1 && [$master isBlock]} { return $first }
        if {[llength $drivers] > 1 || ![string match sg13g2_buf_* [$master getName]]} {
            error "scan: [$net getName] is driven by [$master getName] [$driver getName]"
        }
        set first $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc scan_out_buffer {index input output beside} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[centre $beside]
    $buffer setPlacementStatus PLACED
}

# A tie cell and its net are removed once nothing but the tie is left on the net. Buffers that synthesis or
# repair put between the tie and the port go with it, or the old net would still drive the port in a netlist.
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            drop_tie $input
        }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Chain ring_chain takes the ring_clk flops and the others share the clk flops, so no chain mixes clocks.
proc stitch_scan_chains {chain_count ring_chain} {
    global scan_partitions
    set chip_block [ord::get_db_block]
    set core_flops {}
    set ring_flops {}
    set roots {}
    foreach inst [$chip_block getInsts] {
        if {![is_scan_flop $inst]} continue
        set root [clock_root $inst]
        dict set roots $inst $root
        switch $root {
            clk { lappend core_flops $inst }
            ring_clk { lappend ring_flops $inst }
            default { error "scan: [$inst getName] is clocked by $root" }
        }
    }

    # The core chains take slabs of equal flop count from west to east.
    set core_chains [expr {$chain_count - 1}]
    set by_x {}
    foreach inst $core_flops {
        lappend by_x [list $inst [lindex [centre $inst] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set chain 0
    for {set index 0} {$index < $chain_count} {incr index} {
        if {$index == $ring_chain} {
            set members $ring_flops
        } else {
            set first [expr {$chain * $total / $core_chains}]
            set last [expr {($chain + 1) * $total / $core_chains - 1}]
            set members {}
            foreach item [lrange $by_x $first $last] {
                lappend members [lindex $item 0]
            }
            incr chain
        }
        if {![llength $members]} {
            error "scan: chain $index has no flops"
        }
        if {[llength $scan_partitions]} {
            set order [path_from [segment_source $index] $members]
        } else {
            set order [chain_order $members]
        }
        set order [fix_chain_end $order $roots]
        stitch_chain $index $order
        puts "scan: chain $index, [llength $order] flops, clock [dict get $roots [lindex $order 0]]"
    }
}
