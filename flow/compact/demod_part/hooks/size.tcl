# SLEW AND CAPACITANCE IN THE SIZING STAGE
# The sizing stage judges setup and hold only. In the compact partition, after the timing ECO's reroute, a drive-1
# wire buffer (wire22430) drove six of u_bm.u_mem's A_BM pins 860 um away, 0.98 ns of slew at the slow corner
# against the SRAM pins' 0.595 ns, and sign-off's electrical check failed on four SRAM pins
# (runs/r18_status_copies.rst). A repair_design round on global-route parasitics, as in the compact top
# (flow/compact/neiva_demod/hooks/size.tcl), did not settle here: four rounds found 4, 1, 2 and 2 violations on
# their extractions, the last two on u_bm.u_mem/A_DIN[57] and A_DIN[55] (0.615 and 0.597 ns), each driven by an
# sg13g2_and2_1 about 250 um away, which the global-route estimate judged within the limit.
#
# So each sizing round first counts the slew and capacitance violations of its own extraction. With any, every
# driver of a pin whose extracted slew or capacitance is within 10% of its limit, or over it, is given a larger
# drive of its cell, since the reroute that follows moves the wires of every net (A_DIN[55] read 0.585 ns on the
# timing ECO's extraction and 0.597 ns four reroutes later). The round then
# legalizes, routes again and writes its database, and the next session extracts and judges that.
set size_limit_fraction 0.1             ;# of the limit: the reroute's change of a net's slew

# Pins with their limit and slack from OpenSTA's check report, whose every line must parse.
proc limit_check_pins {kind} {
    # The body runs in with_output_to_variable's own scope and its errors are caught there, so it is written out
    # here and the report must hold its header.
    with_output_to_variable report [list report_check_types -$kind -max_count 500 -digits 4]
    set pins {}
    set header 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
            set header 1
            continue
        }
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance)$} $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
            error "size: unparsed line in the $kind report: '$line'"
        }
        lappend pins [list $pin $limit $value $slack]
    }
    if {!$header} { error "size: no $kind report: '$report'" }
    return $pins
}

# The driver of the net on a pin, or the pin's own instance for an output.
proc pin_driver {name} {
    set block [ord::get_db_block]
    set split [string last / $name]
    if {$split < 0} { error "size: '$name' is no instance pin" }
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "size: no instance for '$name'" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "size: no pin '$name'" }
    if {[$iterm isOutputSignal]} { return $inst }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "size: the net of '$name' has no driving instance"
}

# A larger drive of the same function, and not one that the stage may not use. The slew falls about as the drive
# rises, less the wire's own delay, so the drive is raised at least twofold and at least by 1.5 times the ratio of
# the value to the margin's bound (sg13g2_buf_1 at 0.98 ns against 0.536 ns to sg13g2_buf_4).
proc larger_master {master ratio} {
    set found [larger_master_or_none $master $ratio]
    if {$found eq "NULL"} {
        error "size: no drive of [$master getName] at least [format %.1f [expr {max(2.0, 1.5 * $ratio)}]] times"
    }
    return $found
}

proc larger_master_or_none {master ratio} {
    if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> base drive]} {
        error "size: no drive strength in [$master getName]"
    }
    set db [ord::get_db]
    set least [expr {$drive * max(2.0, 1.5 * $ratio)}]
    for {set next [expr {$drive + 1}]} {$next <= 16} {incr next} {
        if {$next < $least} continue
        set candidate [$db findMaster ${base}_$next]
        if {$candidate eq "NULL"} continue
        if {[get_property [lindex [get_lib_cells */${base}_$next] 0] dont_use]} continue
        return $candidate
    }
    return NULL
}

proc design_rule_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# extract_corners comes from flow/lib/eco_procs.tcl, which the stage script reads after this hook, so the check is
# put in front of it when the stage loads its database.
proc size_checked_extract {name} {
    global fill_cells size_limit_fraction
    uplevel 1 [list size_extract_corners $name]
    set violations [design_rule_violations]
    puts "size: $name extracted, $violations slew and capacitance violations"
    if {$violations == 0} { return }
    set drivers {}
    foreach kind {max_slew max_capacitance} {
        foreach entry [limit_check_pins $kind] {
            lassign $entry pin limit value slack
            if {$slack >= $size_limit_fraction * $limit} continue
            set driver [pin_driver $pin]
            set ratio [expr {$value / ((1.0 - $size_limit_fraction) * $limit)}]
            # A pin within its limit whose driver has no larger drive (a hold delay cell) is left as it is.
            if {$slack >= 0.0 && [larger_master_or_none [$driver getMaster] $ratio] eq "NULL"} {
                puts "size: $kind $pin slack $slack, [$driver getName] ([[$driver getMaster] getName]) has no larger drive"
                continue
            }
            puts "size: $kind $pin limit $limit value $value slack $slack, driver [$driver getName] ([[$driver getMaster] getName])"
            if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $ratio} {
                dict set drivers $driver $ratio
            }
        }
    }
    if {![dict size $drivers]} { error "size: violations counted but none reported" }
    remove_fillers
    set before [instance_masters]
    dict for {driver ratio} $drivers {
        set master [larger_master [$driver getMaster] $ratio]
        puts "size: [$driver getName] [[$driver getMaster] getName] to [$master getName]"
        $driver swapMaster $master
    }
    legalize_changes $before
    reroute $name
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage $name
    puts "size: round $::round gave [dict size $drivers] drivers a larger drive, wrote $name"
    exit
}

rename load_stage size_load_stage
proc load_stage {args} {
    if {[info procs size_extract_corners] eq ""} {
        rename extract_corners size_extract_corners
        rename size_checked_extract extract_corners
    }
    uplevel 1 [list size_load_stage {*}$args]
}
