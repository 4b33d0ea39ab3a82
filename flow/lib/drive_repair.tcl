# DRIVE REPAIR FROM THE EXTRACTED SLEW AND CAPACITANCE
# Procedures of the release 1.2 top's drive ECO (flow/eco/drive_eco.tcl). The compact partition's sizing hook
# (flow/compact/demod_part/hooks/size.tcl) carries the same procedures; its layout was built with them there.
set drive_limit_fraction 0.1            ;# of the limit: the reroute's change of a net's slew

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
            error "drive: unparsed line in the $kind report: '$line'"
        }
        lappend pins [list $pin $limit $value $slack]
    }
    if {!$header} { error "drive: no $kind report: '$report'" }
    return $pins
}

# The driver of the net on a pin, or the pin's own instance for an output.
proc pin_driver {name} {
    set block [ord::get_db_block]
    set split [string last / $name]
    if {$split < 0} { error "drive: '$name' is no instance pin" }
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "drive: no instance for '$name'" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "drive: no pin '$name'" }
    if {[$iterm isOutputSignal]} { return $inst }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "drive: the net of '$name' has no driving instance"
}

# A larger drive of the same function, and not one that the stage may not use. The slew falls about as the drive
# rises, less the wire's own delay, so the drive is raised at least twofold and at least by 1.5 times the ratio of
# the value to the margin's bound (sg13g2_buf_1 at 0.98 ns against 0.536 ns to sg13g2_buf_4).
proc larger_master {master ratio} {
    set found [larger_master_or_none $master $ratio]
    if {$found eq "NULL"} {
        error "drive: no drive of [$master getName] at least [format %.1f [expr {max(2.0, 1.5 * $ratio)}]] times"
    }
    return $found
}

proc larger_master_or_none {master ratio} {
    if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> base drive]} {
        error "drive: no drive strength in [$master getName]"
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

# Drivers of every pin whose extracted slew or capacitance is over its limit or within the fraction of it, each
# with the ratio of its value to the margin's bound.
proc drive_repair_drivers {} {
    global drive_limit_fraction
    set drivers {}
    foreach kind {max_slew max_capacitance} {
        foreach entry [limit_check_pins $kind] {
            lassign $entry pin limit value slack
            if {$slack >= $drive_limit_fraction * $limit} continue
            set driver [pin_driver $pin]
            set ratio [expr {$value / ((1.0 - $drive_limit_fraction) * $limit)}]
            # A pin within its limit whose driver has no larger drive (a hold delay cell) is left as it is.
            if {$slack >= 0.0 && [larger_master_or_none [$driver getMaster] $ratio] eq "NULL"} {
                puts "drive: $kind $pin slack $slack, [$driver getName] ([[$driver getMaster] getName]) has no larger drive"
                continue
            }
            puts "drive: $kind $pin limit $limit value $value slack $slack, driver [$driver getName] ([[$driver getMaster] getName])"
            if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $ratio} {
                dict set drivers $driver $ratio
            }
        }
    }
    return $drivers
}
