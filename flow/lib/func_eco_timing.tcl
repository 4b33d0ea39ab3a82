source flow/lib/common.tcl
source flow/$block/eco.tcl
source flow/$block/func_eco.tcl
source flow/lib/eco_procs.tcl
source flow/lib/func_eco_procs.tcl

# EXTRACTED SLACK OF ONE MODE
# A routed database is extracted as the release's ECO stages extract it (extract_corners with the level's
# capacitance factors), and the worst setup and hold slack of each corner is written to a file of its own.
set mode $::env(MODE)
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
read_physical_views
read_timing_views {slow fast}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc constraints/$block/$mode.sdc
define_process_corner -ext_model_index 0 X

# extract_corners writes its SPEF files into build_dir, which here is the work folder.
set build_dir $work_dir
extract_corners $mode

set stream [open $work_dir/$mode.slack w]
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts $stream [format "%s %s %.6f %.6f" $mode $corner $setup $hold]
    puts [format "func_eco: %s %s at %s: setup worst %.4f ns, hold worst %.4f ns" $::env(ECO_ODB) $mode $corner $setup $hold]
}
close $stream

# Design rule violations of the mode, all corners. The timer's fanout count stops this OpenROAD with signal 11,
# so the loads of every net are counted here against the Liberty limit.
set fanout_violations 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [input_loads $net] > $eco_max_fanout} { incr fanout_violations }
}
set stream [open $work_dir/$mode.drv w]
set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout_violations]
puts $stream "$mode $counts"
close $stream
puts "func_eco: $::env(ECO_ODB) $mode: [lindex $counts 0] slew, [lindex $counts 1] capacitance and [lindex $counts 2] fanout violations"
report_check_types -max_slew -max_capacitance -violators > $work_dir/$mode.drv.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $work_dir/$mode.setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $work_dir/$mode.hold.rpt
