source flow/lib/common.tcl

# FINAL DATABASE AND HAND-OFF VIEWS OF THE ECO
# Written as the release's final stage writes them, with the parasitics of each corner beside the nominal ones.
read_physical_views
read_timing_views {slow fast typ}
read_db $::env(ECO_ROUTED)
set ::clock_tree_built 1
read_constraints

set antenna_nets [check_antennas -report_file $build_dir/final.antenna.rpt]
puts "func_eco: $antenna_nets nets over the antenna ratio"
if {$antenna_nets > 0} {
    exit 1
}
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc

# The rules are nominal, and sign-off takes their capacitance times 1.12 at the slow corner and 0.88 at the fast
# one. Each factor applies to the extraction as it came.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $build_dir/final.$corner.spef
}
puts "func_eco: final database, netlists, constraints and parasitics in $build_dir"
