source flow/lib/common.tcl
source flow/$block/route.tcl
source flow/$block/eco.tcl
source flow/$block/func_eco.tcl
source flow/lib/eco_procs.tcl
source flow/lib/func_eco_procs.tcl

# HOLD REPAIR ON THE CHANGED NETS, ONE MODE
# The routed ECO is extracted, and every flop input on a net that the ECO changed is given delay cells in front of
# it until its hold slack clears the level's ECO hold margin; the cells' own nets are timed without wires here.
# Extraction rewrites the wires that it reads (the router's patches go), so this session writes no layout: it
# leaves the number of delay cells each flop input needs in hold_MODE.plan, and func_eco_hold_apply.tcl adds
# them to the routed ECO as it was.
set mode $::env(MODE)
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
read_physical_views
read_timing_views {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/$::env(BLOCK)/$mode.sdc
define_process_corner -ext_model_index 0 X
set build_dir $work_dir
extract_corners hold_$mode

# Flop inputs on the changed nets.
set endpoints {}
foreach name [read_names $::env(ECO_CHANGED_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {D SCD} && [is_sequential [[[$iterm getInst] getMaster] getName]]} {
            lappend endpoints $iterm
        }
    }
}

proc hold_slack {iterm} {
    set slack [get_property [sta_pin $iterm] slack_min]
    if {$slack eq "INF" || $slack eq ""} { return 1e9 }
    return $slack
}

set plan [open $work_dir/hold_$mode.plan w]
set total 0
foreach iterm $endpoints {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [hold_slack $iterm]
    set start $slack
    set count 0
    while {$slack < $eco_hold_margin} {
        if {$count == $eco_hold_cells} {
            error [format "func_eco: %s %s still %.3f ns short of the hold margin after %d delay cells" $mode $pin_name \
                [expr {$eco_hold_margin - $slack}] $count]
        }
        incr count
        lassign [centre $inst] x y
        # Without names insert_buffer stops this OpenROAD with signal 11.
        incr total
        insert_buffer -buffer_cell $eco_hold_cell -load_pins [list [sta_pin $iterm]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold_plan_$total -net_name eco_hold_plan_net_$total
        set slack [hold_slack $iterm]
    }
    if {$count} {
        puts $plan "$pin_name $count"
    }
    puts [format "func_eco: %s hold at %s: %.4f ns, %d delay cells, %.4f ns with them unrouted" $mode $pin_name $start $count $slack]
}
close $plan
puts "func_eco: $mode hold repair, [llength $endpoints] flop inputs on changed nets, $total delay cells planned"
