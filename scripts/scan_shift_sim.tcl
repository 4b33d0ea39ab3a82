source flow/lib/common.tcl

load_stage $::env(SCAN_STAGE) typ
write_verilog $::env(NETLIST)

# CHAIN PATHS
# Loads on the chain: a scan flop's SCD, a partition's scan_in pin of the chain or the chain's scan_out port. The
# search goes on through buffers, delay cells and inverters. A chain net that reaches two loads or none is an error.
proc chain_loads {net index} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { lappend loads [list port ""] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && $pin eq "scan_in\[$index\]"} {
                lappend loads [list partition $inst]
            } elseif {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $loads
}

# Each chain is printed as the partitions that it passes and the flop counts between them.
set chip_block [ord::get_db_block]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$chip_block findBTerm "scan_in\[$index\]"] getNet]
    set path {}
    set flops 0
    while 1 {
        set loads [chain_loads $net $index]
        if {[llength $loads] != 1} {
            puts "scan path: chain $index, [llength $loads] chain loads on net [$net getName]"
            exit 1
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "port"} break
        if {$kind eq "partition"} {
            if {$flops} { lappend path $flops }
            set flops 0
            lappend path [$inst getName]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        } else {
            incr flops
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL" || $flops > 100000} {
            puts "scan path: chain $index breaks after [$inst getName]"
            exit 1
        }
    }
    if {$flops} { lappend path $flops }
    puts "scan path: chain $index, [join $path { }]"
}
