# SRAM OUTPUT REGISTERS
# The clock pins of the registers that take an SRAM port's outputs: a register counts when it loads a DOUT pin
# straight or through at most two cells. Read by flow/grade125/sram_clock.tcl and by the partition's ECO stage
# (flow/grade125/demod_part/hooks/eco.tcl).
proc sram_output_registers {pin depth} {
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
                lappend registers {*}[sram_output_registers $output [expr {$depth + 1}]]
            }
        }
    }
    return $registers
}

# Each SRAM port that has output registers, as a list of {clock_pin_name arrival earliest latest count}: late rise
# arrivals of the timer as it stands.
proc sram_clock_ports {} {
    set ports {}
    foreach sram [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*"] {
        set name [get_full_name $sram]
        foreach port {A B} {
            set clock_pin [get_pins -quiet $name/${port}_CLK]
            set outputs [get_pins -quiet $name/${port}_DOUT*]
            if {![llength $clock_pin] || ![llength $outputs]} { continue }
            set arrivals {}
            foreach output $outputs {
                foreach register [sram_output_registers $output 0] {
                    lappend arrivals [get_property $register arrival_max_rise]
                }
            }
            if {![llength $arrivals]} { continue }
            lappend ports [list [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        }
    }
    return $ports
}
