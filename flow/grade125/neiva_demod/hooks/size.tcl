# Carried from the compact derivative (flow/compact), whose layouts met each case below.
# SLEW AND CAPACITANCE IN THE SIZING STAGE
# The sizing stage judges setup and hold only. In the compact top, after the timing ECO's reroute, a drive-1 wire
# buffer (wire3251) drove 690 um of wire to u_softq.u_mem/A_DIN[18]: 1.10 ns of slew at the slow corner against the
# SRAM pin's 0.595 ns, and sign-off's electrical check failed on it (runs/r15_compact.rst). Here each sizing round
# first counts the slew and capacitance violations of its extraction. With any, the round repairs them with the
# timing ECO's margins, routes again and writes its database, and the next session extracts and judges that.
proc design_rule_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# extract_corners comes from flow/lib/eco_procs.tcl, which the stage script reads after this hook, so the check is
# put in front of it when the stage loads its database.
proc size_checked_extract {name} {
    global build_dir routing_adjustments fill_cells eco_slew_margin eco_cap_margin
    uplevel 1 [list size_extract_corners $name]
    # The grade's sizing stage reads the SDC after its extraction (flow/grade125/size.tcl), so it is read here
    # before the count and the repair: without it the first grade top flapped between 5, 5, 2 and 3 violations.
    read_constraints
    set violations [design_rule_violations]
    puts "size: $name extracted, $violations slew and capacitance violations"
    if {$violations == 0} { return }
    remove_fillers
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    set before [instance_masters]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    legalize_changes $before
    reroute $name
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage $name
    puts "size: round $::round repaired slew and capacitance, wrote $name"
    exit
}

# The stage reads the SDC once, here or after the extraction.
rename read_constraints size_read_constraints
proc read_constraints {} {
    if {[info exists ::size_constraints_read]} { return }
    set ::size_constraints_read 1
    size_read_constraints
}

rename load_stage size_load_stage
proc load_stage {args} {
    if {[info procs size_extract_corners] eq ""} {
        rename extract_corners size_extract_corners
        rename size_checked_extract extract_corners
    }
    uplevel 1 [list size_load_stage {*}$args]
}
