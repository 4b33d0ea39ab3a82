# SRAM CLOCK ARRIVAL
# The plan clocks each SRAM pin no later than the registers that take its outputs, since the read paths keep only
# about 0.26 ns at 8.0 ns. The tree builder meets the registers' latency at an SRAM clock pin with a chain of delay
# buffers that feeds SRAM clock pins only. In the first full grade partition (release 1.4, runs/r16_grade125.rst)
# u_bm's A_CLK came 0.199 ns and u_surv's 0.066 ns after the earliest of their output registers at final, both on
# one chain of nine sg13g2_buf_16 (delaybuf_0_clk to delaybuf_8_clk, about 0.10 ns each). The tree stage's
# placement estimate read those pins 0.088 and 0.096 ns late, and u_smp_a and u_smp_b late by 0.190 and 0.271 ns
# where routed they were early, so the tree stage cannot steer this. Here, on the routed extraction that the ECO
# stage reads, each SRAM port whose clock pin comes later than its earliest output register less
# sram_clock_margin loses whole buffers from the chain above it: as many as bring the latest pin on that chain
# sram_clock_margin ahead. The chain's last buffer, next to the pins, stays. The ECO's reroute then routes the
# shortened chain. The margin covers the change between this extraction and the final one: on the first full grade
# partition this stage read u_bm 0.143 ns late where the final extraction read 0.199 ns (its earliest output
# register 0.094 ns earlier at final), u_surv 0.071 (0.066), u_smp_a -0.056 (-0.093) and u_smp_b -0.014 (-0.034).
# A margin of 0.05 ns would have left u_bm at about 0 ns at final, so the margin is one buffer's delay.
set sram_clock_margin 0.10              ;# ns

source flow/grade125/sram_registers.tcl

# The buffers above a clock pin whose output nets feed SRAM clock pins or the next buffer of the chain only,
# nearest the pin first.
proc sram_clock_chain {clock_pin_name} {
    set chain {}
    set pin [sta::sta_to_db_pin [get_pins $clock_pin_name]]
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        set only_chain 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} { continue }
            if {[llength $chain] && [$inst getName] eq [lindex $chain end]} { continue }
            set only_chain 0
        }
        if {$driver eq "" || !$only_chain} { break }
        set inst [$driver getInst]
        if {![string match delaybuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

proc trim_sram_clock_chains {} {
    global sram_clock_margin
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    # Chains by their top buffer, with the lateness of each of their pins.
    set chains [dict create]
    foreach port [sram_clock_ports] {
        lassign $port clock_pin arrival earliest latest count
        set late [expr {$arrival - $earliest}]
        set chain [sram_clock_chain $clock_pin]
        puts [format "eco: SRAM clock %s %.3f ns, output registers %.3f to %.3f ns (%d), pin minus earliest %+.3f ns, %d delay buffers above it" \
            $clock_pin $arrival $earliest $latest $count $late [llength $chain]]
        if {![llength $chain]} { continue }
        dict lappend chains [lindex $chain end] [list $clock_pin $late $chain]
    }
    set removed_total 0
    dict for {top pins} $chains {
        set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
        if {$worst <= -$sram_clock_margin} { continue }
        # The longest chain of the group reaches every pin below its top.
        set chain [lindex [lsort -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $pins] end 2]
        set step 0.0
        foreach name $chain {
            set step [expr {$step + [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
        set step [expr {$step / [llength $chain]}]
        set count [expr {int(ceil(($worst + $sram_clock_margin) / $step))}]
        if {$count > [llength $chain] - 1} {
            error [format "sram clock: %s needs %d of its %d delay buffers removed" $top $count [llength $chain]]
        }
        set names [lrange $chain 1 $count]
        set before [llength [$block getInsts]]
        remove_buffers {*}[get_cells $names]
        if {$before - [llength [$block getInsts]] != $count} {
            error "sram clock: removing $count delay buffers removed [expr {$before - [llength [$block getInsts]]}] cells"
        }
        incr removed_total $count
        puts [format "eco: SRAM clock chain %s to %s (%d buffers, %.3f ns each) for %s: %+.3f ns at the latest pin, %d removed (%s)" \
            [lindex $chain 0] $top [llength $chain] $step [join [lmap entry $pins {lindex $entry 0}] ", "] $worst $count \
            [join $names ", "]]
    }
    puts "eco: $removed_total SRAM clock delay buffers removed"
}

# Once, on the routed extraction, before the fillers go and the repairs start (flow/lib/eco.tcl).
rename remove_fillers grade_release_remove_fillers
proc remove_fillers {args} {
    if {![info exists ::sram_clock_trimmed]} {
        set ::sram_clock_trimmed 1
        trim_sram_clock_chains
    }
    grade_release_remove_fillers {*}$args
}
