# Carried from the compact derivative (flow/compact), whose layouts met each case below.
# GATED BRANCH BALANCE
# The register tree and the trees behind the five clock gates part at the clock pin. In release 1.2 the worst path,
# a register-tree flop into lane 3's multiplier operand register behind the lane clock gate, lost 0.48 ns to them:
# about 0.21 ns of arrival difference and the rest OCV on the two branches. At its tree stage the gated flops' mean
# arrivals were within 0.09 ns of the register tree's, but in its final extraction they came 0.08 to 0.19 ns ahead
# of it (runs/r15_compact.rst). So after the leaf balance each gate gets buffers on its clock input until its flops'
# mean arrival at the tree stage is within half a buffer of clock_gate_lead after the register tree's.
set clock_gate_lead 0.10                ;# ns
set clock_gate_window 0.05              ;# ns, half a buffer
set clock_gate_buffer sg13g2_buf_8

proc gated_flop_pins {gate} {
    set pins {}
    set nets {}
    set start [[$gate findITerm GCLK] getNet]
    if {$start ne "NULL"} { lappend nets $start }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [$inst getName]/CLK
            } elseif {[string match sg13g2_buf_* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_gated_branches {} {
    global clock_gate_lead clock_gate_window clock_gate_buffer
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set gated {}
    foreach gate $gates {
        dict set gated [$gate getName] [gated_flop_pins $gate]
    }
    set added 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set free {}
        set all_gated [concat {*}[dict values $gated]]
        foreach pin [all_registers -clock clk -clock_pins] {
            set name [get_full_name $pin]
            if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
            if {$name ni $all_gated} { lappend free $name }
        }
        set reference [mean_arrival $free]
        set inserted 0
        foreach gate $gates {
            set pins [dict get $gated [$gate getName]]
            if {![llength $pins]} continue
            set mean [mean_arrival $pins]
            puts [format "cts: pass %d, %s flops %d at %.3f ns, register tree %.3f ns" $pass [$gate getName] \
                [llength $pins] $mean $reference]
            if {$mean >= $reference + $clock_gate_lead - $clock_gate_window} continue
            incr added
            incr inserted
            set clock_pin [$gate getName]/CLK
            insert_buffer -buffer_cell $clock_gate_buffer -net [get_nets -of_objects [get_pins $clock_pin]] \
                -load_pins [get_pins $clock_pin] -buffer_name clkgate_$added -net_name clkgate_$added
        }
        if {!$inserted} break
    }
    puts "cts: $added buffers ahead of the clock gates"
}

rename save_stage release_save_stage
proc save_stage {name} {
    if {$name eq "6_1_tree"} {
        balance_gated_branches
        set_placement_padding -global -left 1 -right 1
        detailed_placement -max_displacement {500 100}
    }
    release_save_stage $name
}
