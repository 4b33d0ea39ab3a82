# SLEW AND CAPACITANCE IN THE GRADE PARTITION'S SIZING STAGE
# The grade's sizing rounds (flow/grade125/size.tcl) judge setup and hold only. A grade partition built from an
# empty build folder failed sign-off's electrical check at the slow corner on one pin: the scan flop
# u_ro.bm_dout_q_sg13g2_dfrbpq_1_Q_1 (sg13g2_sdfrbpq_1, fixed at its SRAM pin) drove about 1,100 um of wire to
# its loads, 302.8 fF against the pin's 300 fF (runs/r20_make_signoff.rst). Each sizing round here first counts
# the slew and capacitance violations of its own extraction, with the SDC read on the extracted wires as in the
# round's timing judgement. With any, every driver of a pin over its limit or within 10% of it gets a larger drive
# of its cell, or a buffer beside it for its loads where its cell has none (flow/lib/drive_repair.tcl, the
# procedures of the release 1.2 top's drive ECO). The cells that kept their size stay in place, the layout is
# routed again and written, and the next session extracts it and judges slew, capacitance, setup and hold again,
# so a repair's effect on slack is judged on an extraction, as sign-off judges it. The last session repairs
# nothing: it ends the stage with what it extracted, and a violation left there is sign-off's to report.
source flow/lib/drive_repair.tcl
set drive_buffer sg13g2_buf_1           ;# the drive of 1 from which a buffer's size is counted

proc size_checked_extract {name} {
    global fill_cells routing_adjustments drive_buffer
    uplevel 1 [list size_extract_corners $name]
    # The constraints are read here, on the extracted wires, and not again by the stage script.
    read_constraints
    set violations [design_rule_violations]
    puts "size: $name extracted, $violations slew and capacitance violations"
    if {$violations == 0} { return }
    if {$::round == $::size_rounds} {
        puts "size: round $::round is the last session; $violations slew and capacitance violations are left"
        return
    }
    set drivers [drive_repair_drivers]
    if {![dict size $drivers]} { error "size: violations counted but none reported" }
    remove_fillers
    # A cell swap tells the global router that its nets changed, and on a database read from a file the router has
    # no grid until it has run once (signal 11 in addDirtyNet otherwise).
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    set before [instance_masters]
    set buffers 0
    dict for {driver ratio} $drivers {
        set master [larger_master_or_none [$driver getMaster] $ratio]
        if {$master ne "NULL"} {
            puts "size: [$driver getName] [[$driver getMaster] getName] to [$master getName]"
            $driver swapMaster $master
            continue
        }
        set buffer [larger_master [[ord::get_db] findMaster $drive_buffer] $ratio]
        set output {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend output $iterm }
        }
        if {[llength $output] != 1} { error "size: [$driver getName] has [llength $output] driven outputs" }
        set net [get_nets [string map {[ \\[ ] \\]} [[[lindex $output 0] getNet] getName]]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        incr buffers
        lassign [$driver getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell [$buffer getName] -net $net -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name size_buffer_${::round}_$buffers -net_name size_net_${::round}_$buffers
        puts "size: [$driver getName] ([[$driver getMaster] getName]) has no larger drive; [$buffer getName] size_buffer_${::round}_$buffers inserted for its [llength $loads] loads"
    }
    legalize_changes $before
    reroute $name
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage $name
    puts "size: round $::round repaired slew and capacitance on [dict size $drivers] drivers, wrote $name"
    exit
}

# The stage reads the SDC once, here or after the extraction.
rename read_constraints size_read_constraints
proc read_constraints {} {
    if {[info exists ::size_constraints_read]} { return }
    set ::size_constraints_read 1
    size_read_constraints
}

# extract_corners comes from flow/lib/eco_procs.tcl, which the stage script reads after this hook, so the check is
# put in front of it when the stage loads its database.
rename load_stage size_load_stage
proc load_stage {args} {
    if {[info procs size_extract_corners] eq ""} {
        rename extract_corners size_extract_corners
        rename size_checked_extract extract_corners
    }
    uplevel 1 [list size_load_stage {*}$args]
}
