source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl

# SCAN CHAINS OF THE PATCHED LAYOUT
# The level's own segment of each chain is traced on the final database, from the scan_in port or the last
# partition's scan_out pin to the scan_out port, and reported in the lines that placement writes when it stitches
# the chains. A segment that forks, breaks or mixes clocks fails, and so does a scan flop on no chain.
read_physical_views
read_db $build_dir/final.odb
set chip_block [ord::get_db_block]

# Loads on a chain net: a scan flop's SCD or the chain's scan_out port, looked for through buffers, inverters and
# delay cells.
proc chain_loads {net index} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { lappend loads [list port ""] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $loads
}

set on_chains 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {[llength $scan_partitions]} {
        set partition [$chip_block findInst [lindex $scan_partitions end]]
        set net [[$partition findITerm "scan_out\[$index\]"] getNet]
    } else {
        set net [[$chip_block findBTerm "scan_in\[$index\]"] getNet]
    }
    set flops 0
    set clocks {}
    set last ""
    while 1 {
        if {$net eq "NULL"} {
            error "chain $index breaks after $last"
        }
        set loads [chain_loads $net $index]
        if {[llength $loads] != 1} {
            error "chain $index has [llength $loads] chain loads on net [$net getName]"
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "port"} { break }
        incr flops
        if {$flops > [llength [$chip_block getInsts]]} {
            error "chain $index runs in a loop through [$inst getName]"
        }
        dict set clocks [clock_root $inst] 1
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    if {[dict size $clocks] != 1} {
        error "chain $index holds $flops flops on clocks [dict keys $clocks]"
    }
    puts "scan: chain $index, $flops flops, clock [dict keys $clocks]"
    incr on_chains $flops
}

set scan_flops 0
foreach inst [$chip_block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_flops }
}
if {$scan_flops != $on_chains} {
    error "$scan_flops scan flops in $block, $on_chains on its chains"
}
