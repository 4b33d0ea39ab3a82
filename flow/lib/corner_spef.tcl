source flow/lib/common.tcl

# PARASITICS OF EACH CORNER
# The rules are nominal, and sign-off takes their capacitance times 1.12 at the slow corner and 0.88 at the fast
# one. adjust_rc scales the extraction as it came, so each factor is absolute.
load_stage final {slow fast typ}
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $build_dir/final.$corner.spef
    puts "corner_spef: $block $corner parasitics, capacitance times $factor"
}
