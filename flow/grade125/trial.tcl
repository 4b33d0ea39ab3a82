source flow/lib/common.tcl

# Placed timing at the slow corner by path group: the worst path of each group, the endpoints that fail and the
# endpoints within 0.7 ns of the worst, and for the partition the ACS recursion and each phase-loop stage alone.
set stage $::env(STAGE)
source flow/$block/clock.tcl
load_stage $stage {slow}
# A routed stage may be read with its extracted parasitics (TRIAL_SPEF), after which the SDC is read, since the
# port budgets' reference register is picked as it is read.
if {[info exists ::env(TRIAL_SPEF)]} {
    set ::clock_tree_built 1
    read_spef $::env(TRIAL_SPEF)
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}
read_constraints

# GROUPS
# A path belongs to the first group whose rule matches its start or end pin; a name without a slash is a port.
set group_rules {
    part_id        {start {part_id*}}
    stream_ports   {start {s_axis_* m_axis_*} end {s_axis_* m_axis_*}}
    ports          {start {[a-z]*} end {[a-z]*} port_only 1}
    partition_hops {start {u_part*/*} end {u_part*/*}}
    sram_read      {start {u_*.u_mem/*}}
    acs_phase_loop {end {u_acs.*}}
    lanes_cmul     {end {u_search.* u_cmul.*}}
    datapath       {end {u_mf.* u_freq.* u_nco.* u_derotate.* u_tb.*}}
    control        {end {*}}
}

proc is_port {name} { return [expr {[string first / $name] < 0}] }

proc path_group {start end} {
    foreach {group rule} $::group_rules {
        set port_only [expr {[dict exists $rule port_only] && [dict get $rule port_only]}]
        foreach side {start end} {
            if {![dict exists $rule $side]} continue
            set name [set $side]
            if {$port_only && ![is_port $name]} continue
            foreach pattern [dict get $rule $side] {
                if {[string match $pattern $name]} { return $group }
            }
        }
    }
    error "trial: no group for $start -> $end"
}

# ENDPOINTS
# One path an endpoint, every endpoint below 1.5 ns of slack.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.5]
if {[llength $paths] == 0} {
    error "trial: no path below 1.5 ns of slack"
}
set worst_slack [get_property [lindex $paths 0] slack]
foreach path $paths {
    set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
}
set groups [dict create]
foreach {group rule} $group_rules {
    dict set groups $group {worst {} count_failing 0 count_near 0 start {} end {}}
}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set group [path_group $start $end]
    set entry [dict get $groups $group]
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry start $start
        dict set entry end $end
    }
    if {$slack < 0} { dict incr entry count_failing }
    if {$slack < $worst_slack + 0.7} { dict incr entry count_near }
    dict set groups $group $entry
}

puts [format "trial: %s %s slow: worst setup %.3f ns, %d endpoints below 1.5 ns" $block $stage $worst_slack [llength $paths]]
foreach {group rule} $group_rules {
    set entry [dict get $groups $group]
    if {[dict get $entry worst] eq ""} {
        puts [format "trial: group %-15s no endpoint below 1.5 ns" $group]
        continue
    }
    puts [format "trial: group %-15s worst %7.3f ns, %5d failing, %5d within 0.7 ns of worst; %s -> %s" $group \
        [dict get $entry worst] [dict get $entry count_failing] [dict get $entry count_near] \
        [dict get $entry start] [dict get $entry end]]
}

# ACS RECURSION AND PHASE LOOP
# Each register stage alone: the worst path into its registers from any start, and the recursion's own loop.
proc worst_into {label from_pattern to_pattern} {
    set to [get_cells -quiet $to_pattern]
    if {[llength $to] == 0} {
        error "trial: no registers match $to_pattern"
    }
    if {$from_pattern eq ""} {
        set found [find_timing_paths -path_delay max -to $to -group_path_count 1]
    } else {
        set from [get_cells -quiet $from_pattern]
        if {[llength $from] == 0} {
            error "trial: no registers match $from_pattern"
        }
        set found [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    }
    if {[llength $found] == 0} {
        puts [format "trial: stage %-28s no path" $label]
        return
    }
    set path [lindex $found 0]
    puts [format "trial: stage %-28s worst %7.3f ns; %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$block eq "demod_part"} {
    set metrics {u_acs.path_metric_q* u_acs.difference_q*}
    worst_into "ACS recursion" $metrics $metrics
    worst_into "ACS, any start" "" $metrics
    worst_into "decision hold and best state" "" {u_acs.decision_hold_q* u_acs.best_q* u_acs.best_difference_q*}
    worst_into "phase loop rotation" "" {u_acs.metric* u_acs.rotated_real* u_acs.rotated_imag*}
    worst_into "phase loop held metrics" "" {u_acs.u_phase_loop.held_real_q* u_acs.u_phase_loop.held_imag_q*}
    worst_into "phase loop error" "" {u_acs.u_phase_loop.error_q* u_acs.u_phase_loop.error_valid_q*}
    worst_into "phase loop filter" "" {u_acs.u_phase_loop.integral_q* u_acs.u_phase_loop.phase_q*}
    worst_into "phase loop table" "" {u_acs.u_phase_loop.cosine_digit_q* u_acs.u_phase_loop.sine_digit_q*}
}

set report $build_dir/trial.paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded > $report
