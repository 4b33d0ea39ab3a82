source flow/lib/common.tcl

# One corner a session, as sign-off reads them.
set corner $::env(CORNER)
set stage $::env(STAGE)
source flow/$block/clock.tcl
load_stage $stage [list $corner]
read_constraints
# Routed stages read the extracted parasitics, earlier ones the placement estimate.
if {$stage eq "final"} {
    read_spef $build_dir/final.$corner.spef
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}

set report $build_dir/$stage.$corner.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}
set numbers [regexp -all -inline {[-+]?\d+\.\d+} $summary]
if {[llength $numbers] != 4} {
    error "report_timing: cannot read the slack summary: $summary"
}
set line [format "timing: %s %s at %s: setup worst %s ns, tns %s ns; hold worst %s ns, tns %s ns" $block $stage $corner {*}$numbers]
puts $line
set stream [open $report a]
puts $stream $line
close $stream
