source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
source flow/$block/eco.tcl

# TIMING ECO ON THE ROUTED DATABASE
# The routed layout is extracted, and any setup or hold miss left gets repaired with the cells that were there
# held in place. The changed layout is then routed afresh from a new global route. The incremental global route
# of this OpenROAD left diagonal guides on a routed database (DRT-1010), so it is not used here.
load_stage 8_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_trunk_layers]} {
    set_routing_layers -clock $clock_trunk_layers
}
set_thread_count $detailed_route_threads
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
define_process_corner -ext_model_index 0 X

source flow/lib/eco_procs.tcl

extract_corners 8_route
# The timer gives seconds.
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "eco: routed worst setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]

set has_tap [expr {[info procs build_clock_trunk] ne ""}]

# REPAIR
set block [ord::get_db_block]
set old_instances [instance_masters]

# TAP LATENCY
# A level with its own tap (the top) trims the delay chain below it against the partitions' latency.
if {$has_tap} {
    source flow/lib/tap_latency.tcl
    set stream [open $::env(PARTITION_VIEWS)/latency_slow.txt]
    set partition_latency [string trim [read $stream]]
    close $stream
    set_propagated_clock [all_clocks]
    if {[catch {trim_tap_latency [[[[[ord::get_db_block] findInst clktap_top] findITerm X] getNet] getName] $partition_latency} message]} {
        puts $::errorInfo
        error $message
    }
}
remove_fillers

# REBUFFER CHAINS
# Setup repair can string rebuffer cells one after another on a side path and then fail on it (13 in a row on a
# lane product in this pass's global route). Every rebuffer that feeds or is fed by another goes before the repair,
# which buffers those nets again where they need it.
set chain_names {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    set chained 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
    }
    if {$chained} { lappend chain_names [$inst getName] }
}
# remove_buffers with no instance strips every buffer, the clock tree's too.
if {[llength $chain_names]} {
    set count [llength [$block getInsts]]
    remove_buffers {*}[get_cells $chain_names]
    if {$count - [llength [$block getInsts]] != [llength $chain_names]} {
        error "eco: removing [llength $chain_names] chained rebuffer cells removed [expr {$count - [llength [$block getInsts]]}]"
    }
}
puts "eco: [llength $chain_names] chained rebuffer cells removed"

# PORT BUFFERS AND DESIGN RULES
# Every switching port gets a buffer of its own, so that the level above sees one known load and driver. The scan
# controls are held by case analysis in both modes, so they stay as they are.
buffer_ports -inputs -outputs -buffer_cell $eco_port_buffer
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# SRAM OUTPUTS
# An SRAM output may drive 64 fF. repair_design buffers such a net next to its loads, so a register placed far
# from the pin still leaves the whole wire on the SRAM, and the fresh reroute below can lengthen it further. Each
# SRAM output whose farthest load lies more than macro_output_reach um from the pin gets a buffer just outside
# the macro beside the pin; detailed placement then legalizes it.
if {[info exists macro_output_reach]} {
    set dbu [$block getDbUnitsPerMicron]
    set sram_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} { continue }
        set outline [$inst getBBox]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "output"} { continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} { continue }
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set far 0
            set loads {}
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] ne "input"} { continue }
                set lbox [[[sta::sta_to_db_pin $load] getInst] getBBox]
                set distance [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2 - $px) + abs(([$lbox yMin] + [$lbox yMax]) / 2 - $py)}]
                if {$distance > $far} { set far $distance }
                lappend loads $load
            }
            if {$far <= $macro_output_reach * $dbu || [llength $loads] == 0} { continue }
            # Just outside the macro's edge nearest the pin.
            set gap [expr {3.0 * $dbu}]
            set edges [list \
                [list [expr {$py - [$outline yMin]}] $px [expr {[$outline yMin] - $gap}]] \
                [list [expr {[$outline yMax] - $py}] $px [expr {[$outline yMax] + $gap}]] \
                [list [expr {$px - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $py] \
                [list [expr {[$outline xMax] - $px}] [expr {[$outline xMax] + $gap}] $py]]
            set nearest [lindex [lsort -real -index 0 $edges] 0]
            set x [expr {[lindex $nearest 1] / double($dbu)}]
            set y [expr {[lindex $nearest 2] / double($dbu)}]
            incr sram_buffers
            insert_buffer -buffer_cell $macro_output_buffer -net $net -load_pins $loads -location [list $x $y] \
                -buffer_name sramout_$sram_buffers -net_name sramout_$sram_buffers
        }
    }
    puts "eco: $sram_buffers SRAM outputs buffered at the pin"
}

repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 100
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 100
set added [expr {[llength [$block getInsts]] - [dict size $old_instances]}]
if {$added == 0 && !$has_tap} {
    puts "eco: nothing to repair, database unchanged"
    filler_placement $fill_cells
    global_connect
    save_stage 9_eco
    exit
}
legalize_changes $old_instances
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_instances]}] cells added"

reroute 9_eco
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 9_eco

# The rerouted layout is extracted once more for the record; the sizing stage that follows repairs what is left.
extract_corners 9_eco
puts [format "eco: rerouted worst setup slack %.3f ns, hold slack %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
