source flow/lib/common.tcl

set corner $::env(CORNER)
load_stage 5_place [list $corner]
read_constraints
set_wire_parasitics
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
} else {
    # The view must hold the block's own delays: a driving cell on the clock port would enter every arc.
    set_drive 0 [all_inputs]
    write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
}
