source flow/lib/common.tcl

read_physical_views
read_timing_views {slow}
read_verilog $build_dir/1_synth.v
link_design $block
save_stage 1_synth
