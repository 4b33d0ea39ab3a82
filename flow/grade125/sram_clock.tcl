source flow/lib/common.tcl

# SRAM clock arrival against the registers that take each SRAM's outputs, at the slow corner on a final database with
# the extracted parasitics of TRIAL_SPEF (late arrivals, the SDC read after the SPEF). A register counts when it
# loads a DOUT pin straight or through at most two cells. The plan clocks each SRAM pin no later than those
# registers, since the read paths keep about 0.26 ns at 8.0 ns; a positive difference is an SRAM clocked later
# than its earliest output register. Figures for runs/r16_grade125.rst.
load_stage final {slow}
set ::clock_tree_built 1
read_spef $::env(TRIAL_SPEF)
read_constraints

proc output_registers {pin depth} {
    set registers {}
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $load]]
        set clock_pin [get_pins -quiet $cell/CLK]
        if {[llength $clock_pin]} {
            lappend registers $clock_pin
        } elseif {$depth < 2} {
            foreach output [get_pins -quiet $cell/* -filter "direction == output"] {
                lappend registers {*}[output_registers $output [expr {$depth + 1}]]
            }
        }
    }
    return $registers
}

set reported 0
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    set name [get_full_name $sram]
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        set outputs [get_pins -quiet $name/${port}_DOUT*]
        if {![llength $clock_pin] || ![llength $outputs]} { continue }
        set arrivals {}
        foreach output $outputs {
            foreach register [output_registers $output 0] {
                lappend arrivals [get_property $register arrival_max_rise]
            }
        }
        if {![llength $arrivals]} { continue }
        set arrival [get_property $clock_pin arrival_max_rise]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts [format "sram clock: %s %s_CLK %.3f ns, output registers %.3f to %.3f ns (%d), pin minus earliest %+.3f ns" \
            $name $port $arrival $earliest [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] [expr {$arrival - $earliest}]]
        incr reported
    }
}
if {$reported == 0} { error "sram clock: no SRAM port with output registers in $block" }
