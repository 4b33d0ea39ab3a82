source flow/lib/common.tcl

# HAND-OFF PARASITICS AND CONSTRAINTS
# Both are written from the final database: the parasitics of each corner in one session, the constraints of one
# mode a session.
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

if {$::env(VIEW) eq "spef"} {
    load_stage final {slow fast typ}

    # The rules are nominal, and sign-off takes their capacitance times 1.12 at the slow corner and 0.88 at the
    # fast one. adjust_rc scales the extraction as it came, not the last adjustment, so each factor is absolute.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $handoff_dir/${block}_$corner.spef
        puts "handoff: $block $corner parasitics, capacitance times $factor"
    }
    exit
}

# The constraints place the port budgets at the register nearest the mean clock arrival, measured here with the
# extracted parasitics of every corner. The written file names that register and no longer needs the arrival procs.
set mode $::env(MODE)
load_stage final {slow fast typ}
foreach corner {slow typ fast} {
    read_spef -corner $corner $handoff_dir/${block}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block/$mode.sdc
write_sdc -no_timestamp $handoff_dir/${block}_$mode.sdc
puts "handoff: $block $mode constraints"
