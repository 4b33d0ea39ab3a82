# EXTRACTION
# The extraction annotates one corner, so every loaded corner reads it back from a file. The rules are nominal only;
# sign-off takes their capacitance times 1.12 at the slow corner and 0.88 at the fast one, and a level that sets
# eco_corner_cap_factors reads a copy scaled likewise at each corner. Extraction drops the router's patches from
# the wires, so a routed database is written before it.
proc extract_corners {name} {
    global build_dir platform_dir eco_corner_cap_factors
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    if {[info exists eco_corner_cap_factors]} {
        foreach {corner factor} $eco_corner_cap_factors {
            adjust_rc -cc_factor $factor -gndc_factor $factor
            write_spef $build_dir/$name.$corner.spef
            read_spef -corner $corner $build_dir/$name.$corner.spef
        }
        # adjust_rc scales from the factor of its last call, and a new extraction keeps that factor: left at the
        # fast corner's 0.88, the next extraction's slow copy took 1.27 times the capacitance. Back to 1.
        adjust_rc -cc_factor 1.0 -gndc_factor 1.0
    } else {
        foreach corner {slow fast} {
            read_spef -corner $corner $build_dir/$name.spef
        }
    }
}

# Cells that kept their size stay where they are; new and resized ones are legalized around them.
proc legalize_changes {old_instances} {
    global block
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_instances $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $old_instances $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $old_instances [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

proc instance_masters {} {
    global block
    set masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} { continue }
        dict set masters [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    return $masters
}

# ROUTING
# Every wire is routed afresh from a new global route.
proc reroute {name} {
    global block build_dir routing_adjustments clock_trunk_layers antenna_rounds
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set signal_clock_nets {}
    if {[info exists clock_trunk_layers]} {
        set trunk_names {clk}
        foreach inst [$block getInsts] {
            if {[regexp {^clk(trunk|arm|tap)_} [$inst getName]]} {
                lappend trunk_names [[[$inst findITerm X] getNet] getName]
            }
        }
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && [$net getName] ni $trunk_names} {
                $net setSigType SIGNAL
                lappend signal_clock_nets $net
            }
        }
    }
    global_route -congestion_report_file $build_dir/$name.congestion.rpt
    foreach net $signal_clock_nets {
        $net setSigType CLOCK
    }
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose

    set route_args [list -output_drc $build_dir/$name.drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas]
        puts "eco: antenna round $round, $violations nets over the ratio"
        if {$violations == 0} { break }
        repair_antennas -iterations 1
        detailed_route {*}$route_args
    }
    check_antennas -report_file $build_dir/$name.antenna.rpt
}

