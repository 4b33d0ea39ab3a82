# Propagated clocks from here on, and the SDC then places the port budgets at the mean register arrival.
set ::clock_tree_built 1
source flow/lib/report_timing.tcl

# CLOCK LATENCY
# Rise arrival at every register and SRAM clock pin, midway between its early and late arrival as the port budgets
# take it, split into flops and macros.
proc arrival_summary {pins} {
    set values {}
    foreach pin $pins {
        lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $values]} { return "none" }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%d pins, min %.3f ns, max %.3f ns, mean %.3f ns, spread %.3f ns" [llength $values] \
        [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
}

set stream [open $report a]
foreach clock {clk ring_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    foreach {kind pins} [list registers $flops srams $macros] {
        set line [format "latency: %s %s at %s, %s to %s: %s" $block $stage $corner $clock $kind [arrival_summary $pins]]
        puts $line
        puts $stream $line
    }
}
close $stream
report_clock_skew -digits 3
report_clock_latency -digits 3
