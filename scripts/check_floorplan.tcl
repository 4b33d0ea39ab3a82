source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl

# A setting can be overridden from the command line (FLOW_OVERRIDES="name value ..."), to see the check refuse it.
if {[info exists ::env(FLOW_OVERRIDES)]} {
    foreach {name value} $::env(FLOW_OVERRIDES) { set $name $value }
}

set stage 5_place
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
load_stage $stage {slow}
set chip_block [ord::get_db_block]
set dbu [expr {double([$chip_block getDbUnitsPerMicron])}]
set die [$chip_block getDieArea]

set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}
proc um {value} { return [expr {$value / [uplevel #0 {set dbu}]}] }

# TARGETS
# The partition's starting utilization is the release's 52% (also the speed grade's, on the same core), or 62% in the
# compact derivative (FLOW_VARIANT).
set variant release
if {[info exists ::env(FLOW_VARIANT)]} { set variant $::env(FLOW_VARIANT) }
set utilization_targets {release 0.52 compact 0.62 grade125 0.52}
if {![dict exists $utilization_targets $variant]} { error "no utilization target for the variant $variant" }
if {$block eq "demod_part"} {
    set targets [list utilization [dict get $utilization_targets $variant] max_routing_layer Metal5 \
        supply_pin_layer TopMetal1]
} else {
    set targets {utilization {} max_routing_layer TopMetal2 supply_pin_layer TopMetal2}
}
dict set targets scan_chain_count 8
dict set targets scan_ring_chain 7

# SETTINGS
result [expr {$max_routing_layer eq [dict get $targets max_routing_layer]}] \
    "routing layers end on $max_routing_layer (target [dict get $targets max_routing_layer])"
result [expr {$scan_chain_count == [dict get $targets scan_chain_count]}] "scan chain count setting $scan_chain_count"
result [expr {$scan_ring_chain == [dict get $targets scan_ring_chain]}] "ring_clk chain setting $scan_ring_chain"
if {[dict get $targets utilization] ne ""} {
    result [expr {abs($target_utilization - [dict get $targets utilization]) < 1e-6}] \
        "utilization setting $target_utilization (target [dict get $targets utilization])"
}

# UTILIZATION
set core [$chip_block getCoreArea]
set used 0.0
foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    # Before placement a tie cell stands for one tie at each pin that it drives.
    if {$stage eq "3_floorplan" && [string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set area [expr {$area * max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set used [expr {$used + $area}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
if {$stage eq "3_floorplan" && [dict get $targets utilization] ne ""} {
    result [expr {abs($utilization - [dict get $targets utilization]) <= 0.015}] \
        [format "utilization at the floorplan %.1f%% (target %.0f%% +-1.5)" [expr {100 * $utilization}] [expr {100 * [dict get $targets utilization]}]]
} else {
    puts [format "note: utilization at %s %.1f%%" $stage [expr {100 * $utilization}]]
}

# KEEP-OUTS
# Every macro has a placement blockage over its halo, and no row reaches into it.
set macros {}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros"
foreach inst $macros {
    set halo [expr {round($macro_halo * $dbu)}]
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$chip_block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
            [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
    }
    set clear 1
    foreach row [$chip_block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} { set clear 0 }
    }
    result [expr {$covered && $clear}] "keep-out of [um $halo] um around [$inst getName]"
}

# MACRO ORIENTATION
# The side of a macro that carries its signal pins must face away from the nearest die edge, into the core.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {x 0.0 y 0.0 count 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        dict incr sums count
        dict set sums x [expr {[dict get $sums x] + ([$pin xMin] + [$pin xMax]) / 2.0}]
        dict set sums y [expr {[dict get $sums y] + ([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set x [expr {[dict get $sums x] / [dict get $sums count]}]
    set y [expr {[dict get $sums y] / [dict get $sums count]}]
    set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
foreach inst $macros {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    set side [pin_side $inst]
    set box [$inst getBBox]
    if {$block eq "demod_part"} {
        # The strips run along the north and south edges.
        set wanted [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    } else {
        # In the spine, the pins face the spine's centre line.
        set wanted [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    }
    result [expr {$side eq $wanted}] "[$inst getName] in [$inst getOrient] has its pins on its $side side (target $wanted)"
}

# PINS
proc pin_box {term} {
    set box ""
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] { set box $shape }
    }
    return $box
}
proc pin_edge {term} {
    set die [[ord::get_db_block] getDieArea]
    set box [pin_box $term]
    if {$box eq ""} { return none }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc signal_terms {} {
    set terms {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[[$term getNet] getSigType] ni {POWER GROUND}} { lappend terms $term }
    }
    return $terms
}
if {$block eq "demod_part"} {
    # Signal and clock pins on the north edge, east of the SRAM strip along it.
    set strip_end 0
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMax] + [$box yMin] > [$die yMax] + [$die yMin]} { set strip_end [expr {max($strip_end, [[$inst getBBox] xMax])}] }
    }
    set misplaced {}
    foreach term [signal_terms] {
        set box [pin_box $term]
        if {[pin_edge $term] ne "north" || [$box xMin] <= $strip_end} { lappend misplaced [$term getName] }
    }
    result [expr {![llength $misplaced]}] "signal pins on the north edge east of [um $strip_end] um [lrange $misplaced 0 4]"
} else {
    set part0 [[$chip_block findInst u_part0] getBBox]
    set part3 [[$chip_block findInst u_part3] getBBox]
    set part1 [[$chip_block findInst u_part1] getBBox]
    set channel [list [$part0 xMax] [$part3 xMin]]
    set spine [list [$part0 yMax] [$part1 yMin]]
    set rules {
        clk        {south 0 west_channel}
        rst_n      {south 0 west_channel}
        s_axis_*   {west spine}
        m_axis_*   {east spine}
        ring_*     {north channel}
        scan_*     {south channel}
        test_mode  {south channel}
    }
    foreach {pattern rule} $rules {
        set misplaced {}
        set count 0
        foreach term [signal_terms] {
            if {![string match $pattern [$term getName]]} continue
            incr count
            set box [pin_box $term]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [lindex $rule 0]
            switch [lindex $rule end] {
                west_channel { set inside [expr {$centre_x < [$part0 xMin]}] }
                spine { set inside [expr {$centre_y > [lindex $spine 0] && $centre_y < [lindex $spine 1]}] }
                channel { set inside [expr {$centre_x > [lindex $channel 0] && $centre_x < [lindex $channel 1]}] }
            }
            if {[pin_edge $term] ne $edge || !$inside} { lappend misplaced [$term getName] }
        }
        result [expr {$count > 0 && ![llength $misplaced]}] "$count pins $pattern on the $rule [lrange $misplaced 0 4]"
    }

    # PARTITIONS
    set plan {u_part0 {R0 south west} u_part1 {MX north west} u_part2 {R180 north east} u_part3 {MY south east}}
    dict for {name place} $plan {
        set inst [$chip_block findInst $name]
        set box [$inst getBBox]
        set vertical [expr {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
        set horizontal [expr {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
        result [expr {[$inst getOrient] eq [lindex $place 0] && $vertical eq [lindex $place 1] && $horizontal eq [lindex $place 2]}] \
            "$name [$inst getOrient] $vertical$horizontal (target [join $place { }])"
    }
    set west_gap [um [expr {[$part0 xMin] - [$die xMin]}]]
    set centre_gap [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]
    result [expr {$west_gap <= 30.0 && $centre_gap <= 30.0}] "channels $west_gap um west and $centre_gap um central (at most 30)"
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {abs($aspect - 1.25) <= 0.08}] [format "die aspect %.3f:1 (target 1.25)" $aspect]
}

# ROUTING AND SUPPLY LAYERS
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch $layer_order [dict get $targets max_routing_layer]]
set high {}
foreach term [signal_terms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} { lappend high [$term getName] }
        }
    }
}
result [expr {![llength $high]}] "signal pins at or below [dict get $targets max_routing_layer] [lrange $high 0 4]"
foreach net_name [expr {$stage eq "3_floorplan" ? {} : {VDD VSS}}] {
    set layers {}
    set term [$chip_block findBTerm $net_name]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq [list [dict get $targets supply_pin_layer]]}] "supply pins of $net_name on $layers (target [dict get $targets supply_pin_layer])"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD and Q, and through any partition, to its scan_out port.
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach term [$current getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            # Hold repair puts delay cells on scan paths of a routed layout.
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list partition $inst $index]
            }
        }
    }
    return $found
}
if {$stage eq "3_floorplan"} {
    puts "note: scan chains are stitched after global placement and are not checked at $stage"
} else {
    set on_chain 0
    for {set index 0} {$index < [dict get $targets scan_chain_count]} {incr index} {
        set net [[$chip_block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set partitions {}
        set end ""
        while {$end eq ""} {
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                set end "a fork or a break after [llength $flops] flops"
                break
            }
            lassign [lindex $next 0] kind item extra
            switch $kind {
                port { set end $item }
                flop { lappend flops $item; set net [[$item findITerm Q] getNet] }
                partition { lappend partitions [$item getName]; set net [[$item findITerm "scan_out\[$extra\]"] getNet] }
            }
        }
        set clocks [lsort -unique [lmap flop $flops { clock_root $flop }]]
        set wanted [expr {$index == [dict get $targets scan_ring_chain] ? "ring_clk" : "clk"}]
        set ends_ok [expr {[llength $flops] && ![is_first_stage [lindex $flops end] [clock_root [lindex $flops end]]]}]
        result [expr {$end eq "scan_out\[$index\]" && $clocks eq [list $wanted] && $ends_ok && $partitions eq $scan_partitions}] \
            "chain $index: [llength $flops] flops on $clocks through {$partitions} to $end (target $wanted)"
        incr on_chain [llength $flops]
    }
    set scan_flops 0
    foreach inst [$chip_block getInsts] {
        if {[is_scan_flop $inst]} { incr scan_flops }
    }
    result [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the chains"
}

if {$failures} {
    puts "FAIL $block $stage: $failures of the floorplan and scan targets missed"
    exit 1
}
puts "PASS $block $stage: floorplan and scan targets met"
