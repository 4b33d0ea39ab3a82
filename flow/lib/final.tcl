source flow/lib/common.tcl

# FINAL DATABASE AND HAND-OFF VIEWS
# The routed database is written with its DEF and netlist before extraction. Parasitics are extracted with the
# platform's rules.
load_stage 10_size {slow fast typ}
set ::clock_tree_built 1
read_constraints

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
