source flow/lib/common.tcl

# SRAM clock arrival against the registers that take each SRAM's outputs, at the slow corner on a final database with
# the extracted parasitics of TRIAL_SPEF (late arrivals, the SDC read after the SPEF). A register counts when it
# loads a DOUT pin straight or through at most two cells. The plan clocks each SRAM pin no later than those
# registers, since the read paths keep about 0.26 ns at 8.0 ns; a positive difference is an SRAM clocked later
# than its earliest output register. Figures for runs/r16_grade125.rst, and the verdict line of the grade's SRAM
# clock check (scripts/check_sram_clock.sh).
load_stage final {slow}
set ::clock_tree_built 1
read_spef $::env(TRIAL_SPEF)
read_constraints

source flow/grade125/sram_registers.tcl

set reported 0
set late 0
foreach port [sram_clock_ports] {
    lassign $port clock_pin arrival earliest latest count
    puts [format "sram clock: %s %.3f ns, output registers %.3f to %.3f ns (%d), pin minus earliest %+.3f ns" \
        [regsub {/([AB]_CLK)$} $clock_pin { \1}] $arrival $earliest $latest $count [expr {$arrival - $earliest}]]
    incr reported
    if {$arrival > $earliest} { incr late }
}
if {$reported == 0} { error "sram clock: no SRAM port with output registers in $block" }
# The verdict that scripts/check_sram_clock.sh reads.
if {$late} {
    puts "sram clock: FAIL $block: $late of $reported SRAM ports clocked after their earliest output register"
} else {
    puts "sram clock: PASS $block: $reported of $reported SRAM ports clocked no later than their earliest output register"
}
