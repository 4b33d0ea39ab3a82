proc fail {message} {
    puts "correlate: FAIL $message"
    exit 1
}

foreach name {BLOCK BUILD_DIR FLOW_HOME PDK_ROOT CORRELATE_CORNER} {
    if {![info exists ::env($name)]} { fail "environment variable $name is not set" }
}
if {[catch {source flow/lib/common.tcl} message]} { fail $message }
if {[file exists flow/$block/eco.tcl]} { source flow/$block/eco.tcl }

set corner $::env(CORRELATE_CORNER)
if {$corner ni {slow fast typ}} { fail "corner '$corner' is not slow, fast or typ" }
set stage [expr {[info exists ::env(CORRELATE_STAGE)] ? $::env(CORRELATE_STAGE) : "final"}]
set rules $platform_dir/rcx_patterns.rules
foreach path [list $build_dir/$stage.odb $rules $sdc_file] {
    if {![file exists $path]} { fail "$path is missing" }
}

# ONE CORNER
if {[catch {
    load_stage $stage [list $corner]
    set ::clock_tree_built 1

    # EXTRACTION
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set cap_factor 1.0
    if {[info exists eco_corner_cap_factors] && [dict exists $eco_corner_cap_factors $corner]} {
        set cap_factor [dict get $eco_corner_cap_factors $corner]
    }
    adjust_rc -cc_factor $cap_factor -gndc_factor $cap_factor
    set spef $build_dir/$stage.correlate.$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef

    # CONSTRAINTS
    # The SDC places the port budgets at the register nearest the mean clock arrival (at_mean_arrival) and picks
    # that register as it is read. It is read after the SPEF and with this corner alone, so the pick is the one
    # sign-off makes. Read before the SPEF, it picked a register 0.146 ns later on the compact partition.
    read_constraints
} message]} {
    fail $message
}

# WORST PATHS
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {![string is double -strict $slack] || abs($slack) > 1e-6 || $end eq ""} {
        fail "no $check slack at $corner on $stage"
    }
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts [format "correlate: %s %s %s %s %+.3f ns, %s to %s" $block $stage $corner $check [expr {$slack * 1e9}] $from $to]
}
