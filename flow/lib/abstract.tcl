source flow/lib/common.tcl

set corner $::env(CORNER)
load_stage 5_place [list $corner]

# The view must hold the block's own delays. A driving cell on a port, the clock's above all, would enter every
# arc, so the constraints are read without one.
set views $build_dir/views
file mkdir $views
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set view_sdc $views/view_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream
set sdc_file $view_sdc
read_constraints

set_wire_parasitics
# Before the tree each clock is one unbuffered net over the whole block, whose wire delay would enter the view as
# clock latency. The view is then written with ideal clock wires, as the top is placed.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_wire_rc -clock -resistance 0 -capacitance 0
}
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
} else {
    write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
}
