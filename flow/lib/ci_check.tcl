source flow/lib/common.tcl

set mode $::env(MODE)
load_stage 5_place
set sdc_file constraints/$block/$mode.sdc

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "ci: FAIL $message"
}

# A warning while the constraints are read, such as a name that matches nothing, fails the check.
utl::teeStringBegin
read_constraints
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        fail "constraints of mode $mode: $line"
    }
}
set_wire_parasitics
estimate_parasitics -placement

# CONSTRAINTS
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
    puts $findings
    fail "check_setup in mode $mode"
}

# MACROS
set chip_block [ord::get_db_block]
set die [$chip_block getDieArea]
set grid [expr {round(0.005 * [$chip_block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
    fail "no macro in the design"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# SUPPLIES
foreach inst [$chip_block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "ci: $block mode $mode failed [llength $failures] checks"
    exit 1
}
puts "ci: $block mode $mode: constraints, [llength $macros] macros, placement and supplies clean"
