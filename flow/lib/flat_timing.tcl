# OpenSTA takes its thread count from its command line.
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
source flow/lib/common.tcl

# Mode shift reads the top's shift constraints and reports under "CORNER shift".
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode ni {func shift}} { error "flat timing: unknown mode $mode" }
set corner $::env(CORNER)
set report_name $corner
set label $corner
if {$mode ne "func"} {
    set label "$corner $mode"
    set sdc_file constraints/$block/$mode.sdc
    set report_name ${corner}_$mode
}
set flat_dir $::env(BUILD_DIR)/flat
if {[info exists ::env(FLAT_DIR)]} {
    set flat_dir $::env(FLAT_DIR)
}
file mkdir $flat_dir
set report $flat_dir/$report_name.rpt
close [open $report w]
set failures {}

proc note {line} {
    global report
    puts $line
    set stream [open $report a]
    puts $stream $line
    close $stream
}

proc fail {what} {
    global label failures
    note "FAIL: $label $what"
    lappend failures $what
}

proc judge {name value limit} {
    global label failures
    if {$value <= $limit} {
        note [format "PASS: %s %s %.3f ns <= %.3f ns" $label $name $value $limit]
    } else {
        note [format "FAIL: %s %s %.3f ns > %.3f ns" $label $name $value $limit]
        lappend failures $name
    }
}

proc finish {} {
    global failures
    exit [expr {[llength $failures] > 0}]
}

# INPUTS
set inputs [dict create \
    FLAT_TOP_NETLIST $build_dir/final.v \
    FLAT_TOP_SPEF $build_dir/final.$corner.spef \
    FLAT_PARTITION_NETLIST $::env(BUILD_DIR)/$partition/final.v \
    FLAT_PARTITION_SPEF $::env(BUILD_DIR)/$partition/final.$corner.spef \
    FLAT_SDC $sdc_file]
dict for {variable path} $inputs {
    if {[info exists ::env($variable)]} {
        set path $::env($variable)
        dict set inputs $variable $path
    }
    if {![file readable $path]} {
        fail "input $path is missing"
    }
    note "flat: $label input $path"
}
if {[llength $failures]} { finish }
set sdc_file [dict get $inputs FLAT_SDC]

# LIMITS
# ns; each can be set from the environment, for example FLAT_LIMIT_TAP_SPREAD. The port slack is a minimum.
set limits [dict create \
    tap_spread 0.150 \
    insertion 5.1 \
    level_skew 0.5 \
    block_skew 0.8 \
    mean_latency 0.15 \
    latency_window 0.65 \
    port_slack 0.0]
dict for {name value} $limits {
    set variable FLAT_LIMIT_[string toupper $name]
    if {[info exists ::env($variable)]} {
        dict set limits $name $::env($variable)
    }
}

# LIBRARIES
# Both levels' SRAMs are read. The partition comes in as its netlist, so its abstract views stay out.
set partition_setup [interp create]
$partition_setup eval [list source flow/$partition/setup.tcl]
set macros [concat $macros [$partition_setup eval {set macros}]]
interp delete $partition_setup
set extra_libs {}
read_timing_views [list $corner]

# NETLISTS AND PARASITICS
# The top's parasitics are read first, because a top-level SPEF replaces the whole network of each net that it
# names, and each partition copy then adds its side of the boundary nets.
read_verilog [dict get $inputs FLAT_PARTITION_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
link_design $block
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {![llength $partitions]} {
    fail "no instance of $partition in $block"
    finish
}
read_spef [dict get $inputs FLAT_TOP_SPEF]
foreach instance $partitions {
    read_spef -path $instance [dict get $inputs FLAT_PARTITION_SPEF]
}

# PARASITIC ANNOTATION
# A driver that reaches no other pin (an unused SRAM output, a clock tree's dummy load) has nothing to annotate.
# Every other driver must be annotated up to all its loads.
proc connected {pin} {
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        $iterator next
        incr count
    }
    $iterator finish
    return [expr {$count > 1}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set floating 0
set section ""
set counts {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
        set section partial
        dict set counts partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] && ![connected $pin]} {
            incr floating
        } else {
            lappend unannotated $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated] + $floating
    || [dict get $counts partial] != [llength $partial]} {
    fail "parasitics: cannot read the annotation report"
}
note [format "flat: %s parasitics: %d unannotated drivers, %d partially annotated, %d drivers without a load" \
    $label [llength $unannotated] [llength $partial] $floating]
set stream [open $report a]
foreach {title names} [list "Unannotated drivers" $unannotated "Partially annotated drivers" $partial] {
    if {[llength $names]} { puts $stream "$title\n  [join $names "\n  "]" }
}
close $stream
if {[llength $unannotated] || [llength $partial]} {
    fail "parasitics: [llength $unannotated] drivers unannotated, [llength $partial] partially (first: [lindex [concat $unannotated $partial] 0])"
}

# CONSTRAINTS
# The top's SDC is read on the flat design. The partition's SDC holds port budgets, which give way here to the
# real paths, and the same clock-crossing exceptions as the top's. Read on the flat design, the top's at_mean_arrival
# averages over the registers of both levels, so the stream port delays are set again below from the top's own
# registers. Any set_max_transition is recorded as it is read.
set ::clock_tree_built 1
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    lappend ::slew_limits $args
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_constraints
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

set partition_sdc constraints/$partition/$mode.sdc
set stream [open $partition_sdc]
set partition_constraints [read $stream]
close $stream
if {[regexp -line {^\s*set_max_transition} $partition_constraints]} {
    fail "$partition_sdc limits slew, and this session does not read it"
}

# CLOCK ARRIVALS
# Arrivals are taken at the rising edge from the clk pin, midway between early and late as the port budgets take
# them. Insertion delay takes the late arrival. The five taps are the outputs of the H-tree's last buffers, one
# beside each partition's clk pin and one for the top's own tree, so both levels' latencies include the wire from
# their tap buffer.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} { return "" }
    return [list [expr {($early + $late) / 2.0}] $late]
}

set taps [dict create]
foreach instance $partitions {
    set tap_pin clktap_$instance/X
    set pin [get_pins -quiet $tap_pin]
    if {![llength $pin] || [set arrival [midway $pin]] eq ""} {
        fail "no clock arrival at the tap $tap_pin of $instance"
        continue
    }
    dict set taps $instance [lindex $arrival 0]
}
set top_tap_pin clktap_top/X
set pin [get_pins -quiet $top_tap_pin]
if {![llength $pin] || [set arrival [midway $pin]] eq ""} {
    fail "no clock arrival at the top's tap $top_tap_pin"
} else {
    dict set taps top [lindex $arrival 0]
}
if {[dict size $taps] != [llength $partitions] + 1} { finish }

# Flops by level, SRAM clock pins apart.
set flops [dict create]
set srams {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set level top
    foreach instance $partitions {
        if {[string match $instance/* $name]} { set level $instance }
    }
    set arrival [midway $pin]
    if {$arrival eq ""} {
        lappend unclocked $name
        continue
    }
    lassign $arrival middle late
    set entry [list $name $middle $late [expr {$middle - [dict get $taps $level]}]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        lappend srams $entry
    } else {
        dict lappend flops $level $entry
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins without a clk arrival (first: [lindex $unclocked 0])"
}
set empty {}
foreach level [concat top $partitions] {
    if {![dict exists $flops $level]} {
        fail "no clk register found in $level"
        lappend empty $level
    }
}
if {[llength $empty]} { finish }

# CLOCK TARGETS
# Skew is the spread (latest minus earliest) of the arrival over a population's register clock pins, which bounds
# the skew of any pair among them. Latency below a tap is the register's arrival less its own tap's.
proc spread {entries index} {
    set values [lmap entry $entries {lindex $entry $index}]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {entries index} {
    set values [lmap entry $entries {lindex $entry $index}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc extreme {entries index order} {
    return [lindex [lsort -real -index $index $order $entries] 0]
}

set tap_values [dict values $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
note "flat: $label taps [join [lmap {name value} $taps {format "%s %.3f ns" $name $value}] {, }]"
note [format "flat: %s tap spread %.3f ns" $label $tap_spread]
judge "tap spread" $tap_spread [dict get $limits tap_spread]

set all_flops [concat {*}[dict values $flops]]
set latest [extreme $all_flops 2 -decreasing]
note [format "flat: %s insertion delay %.3f ns late, at %s" $label [lindex $latest 2] [lindex $latest 0]]
judge "insertion delay" [lindex $latest 2] [dict get $limits insertion]

dict for {level entries} $flops {
    set earliest [extreme $entries 1 -increasing]
    set latest [extreme $entries 1 -decreasing]
    note [format "flat: %s %s %d flops, arrival %.3f to %.3f ns, mean %.3f ns, below the tap %.3f ns mean, skew %.3f ns" \
        $label $level [llength $entries] [lindex $earliest 1] [lindex $latest 1] [mean $entries 1] \
        [mean $entries 3] [spread $entries 1]]
    judge "skew in $level" [spread $entries 1] [dict get $limits level_skew]
}

set block_skew [spread $all_flops 1]
note [format "flat: %s block skew %.3f ns over %d flops" $label $block_skew [llength $all_flops]]
judge "block skew" $block_skew [dict get $limits block_skew]

set partition_flops [concat {*}[lmap instance $partitions {dict get $flops $instance}]]
set top_latency [mean [dict get $flops top] 3]
set partition_latency [mean $partition_flops 3]
set latency_difference [expr {abs($top_latency - $partition_latency)}]
note [format "flat: %s mean latency below the taps: top %.3f ns, partitions %.3f ns, difference %.3f ns" \
    $label $top_latency $partition_latency $latency_difference]
judge "mean latency difference" $latency_difference [dict get $limits mean_latency]

set window [spread $all_flops 3]
note [format "flat: %s latency window %.3f ns, from %s to %s" $label $window \
    [lindex [extreme $all_flops 3 -increasing] 0] [lindex [extreme $all_flops 3 -decreasing] 0]]
judge "latency window" $window [dict get $limits latency_window]

foreach entry [lsort -index 0 $srams] {
    note [format "flat: %s sram %s arrival %.3f ns, %.3f ns below its tap" $label {*}[lrange $entry 0 1] \
        [lindex $entry 3]]
}

# PORT REFERENCE
# The stream budgets are mode func's; in mode shift the SDC's own port delays stand.
# The stream budgets count from the mean clock arrival at the top's own registers, the reference that sign-off takes
# at the top. As sign-off does, the delays are set against the clock pin of the top register nearest that mean, so
# the early and late arrivals at that pin apply, and every slack judged below, the flat setup and hold included,
# sees the ports against that reference.
set top_flops [dict get $flops top]
set port_latency [mean $top_flops 1]
set reference [lindex [lsort -real -index 0 [lmap entry $top_flops {
    list [expr {abs([lindex $entry 1] - $port_latency)}] {*}$entry
}]] 0]
note [format "flat: %s top register mean latency from clk pin %.3f ns (%d flops)" $label $port_latency \
    [llength $top_flops]]
note [format "flat: %s port reference %s, %.3f ns from clk pin" $label [lindex $reference 1] [lindex $reference 2]]

set stream_interfaces {
    s_axis {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*} s_axis_tready 3.5
    m_axis m_axis_tready {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*} 4.3
}

proc set_stream_delays {reference} {
    foreach {interface inputs outputs budget} $::stream_interfaces {
        set_input_delay -clock clk {*}$reference -max $budget [get_ports $inputs]
        set_input_delay -clock clk {*}$reference -min 0.0 [get_ports $inputs]
        set_output_delay -clock clk {*}$reference -max $budget [get_ports $outputs]
        set_output_delay -clock clk {*}$reference -min 0.0 [get_ports $outputs]
    }
}

# {interface direction budget setup hold} for each side of each interface; a side without a path has no entry
proc stream_slacks {} {
    global report
    set found {}
    foreach {interface inputs outputs budget} $::stream_interfaces {
        foreach {direction ports option} [list in $inputs -from out $outputs -to] {
            set slacks {}
            foreach delay {max min} {
                set ends [find_timing_paths $option [get_ports $ports] -path_delay $delay -group_path_count 1 \
                    -sort_by_slack]
                if {![llength $ends]} {
                    fail "no $delay path on the $interface $direction ports"
                    continue
                }
                lappend slacks [get_property [lindex $ends 0] slack]
                report_checks $option [get_ports $ports] -path_delay $delay -format full_clock_expanded -digits 3 \
                    >> $report
            }
            if {[llength $slacks] == 2} {
                lappend found [list $interface $direction $budget {*}$slacks]
            }
        }
    }
    return $found
}

set reference_pin [get_pins -quiet [lindex $reference 1]]
if {[llength $reference_pin] != 1} {
    fail "port reference [lindex $reference 1] not found"
    finish
}
if {$mode eq "func"} {
set_stream_delays [list -reference_pin $reference_pin]
set stream [open $report a]
puts $stream "\nStream ports from the top register mean latency, at [lindex $reference 1]"
close $stream
foreach entry [stream_slacks] {
    lassign $entry interface direction budget setup hold
    set figure [format "%s %s ports from the top register mean latency (%.1f ns): setup %.3f ns, hold %.3f ns" \
        $interface $direction $budget $setup $hold]
    note "flat: $label $figure"
    if {$setup >= [dict get $limits port_slack] && $hold >= [dict get $limits port_slack]} {
        note "PASS: $label $figure"
    } else {
        fail $figure
    }
}
}

# CLOCK SLEW
# A limit on a clock's path, or on the whole design, is checked at every pin of that clock's network: buffers,
# gates and register clock pins. Port and pin limits are left to sign-off.
set limited_clocks [dict create]
foreach call $slew_limits {
    set flags [lsearch -all -inline -glob $call -*]
    set words [lsearch -all -inline -not -glob $call -*]
    if {"-data_path" in $flags && "-clock_path" ni $flags} continue
    lassign $words value objects
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock { set clocks [list $object] }
            Pin - Port { set clocks {} }
            default { set clocks [all_clocks] }
        }
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $limited_clocks $name] || $value < [dict get $limited_clocks $name]} {
                dict set limited_clocks $name $value
            }
        }
    }
}
if {![dict size $limited_clocks]} {
    note "flat: $label clock-path slew is not limited by the SDC"
} else {
    set checked 0
    set over {}
    set worst 0.0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {![finite $slew]} continue
        set limit ""
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $limited_clocks $name] && ($limit eq "" || [dict get $limited_clocks $name] < $limit)} {
                set limit [dict get $limited_clocks $name]
            }
        }
        if {$limit eq ""} continue
        incr checked
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            lappend over [list $slew [format "%s %.3f ns > %.3f ns" [get_full_name $pin] $slew $limit]]
        }
    }
    note [format "flat: %s clock slew at %d pins, worst %.3f ns, %d over the limit" $label $checked $worst \
        [llength $over]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        note "flat: $label clock slew [lindex $entry 1]"
    }
    if {!$checked} {
        fail "clock slew: the SDC sets a limit, and no clock pin is under it"
    } elseif {[llength $over]} {
        fail "clock slew over the limit at [llength $over] pins"
    } else {
        note "PASS: $label clock slew [format %.3f $worst] ns"
    }
}

# FLAT SLACK
set worst_slack [dict create max {} min {}]
foreach group [sta::path_group_names] {
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
        if {[llength $ends]} {
            set slack [get_property [lindex $ends 0] slack]
            dict lappend worst_slack $delay $slack
            lappend slacks [format "%.3f ns" $slack]
        } else {
            lappend slacks none
        }
    }
    note "flat: $label group $group setup [lindex $slacks 0], hold [lindex $slacks 1]"
}
foreach {delay check} {max setup min hold} {
    set slacks [dict get $worst_slack $delay]
    if {![llength $slacks]} {
        fail "no $check path found"
        continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    note [format "flat: %s worst %s slack %.3f ns" $label $check $slack]
    if {$slack >= 0.0} {
        note [format "PASS: %s flat %s slack %.3f ns" $label $check $slack]
    } else {
        fail [format "flat %s slack %.3f ns" $check $slack]
    }
}

proc endpoint_table {delay count} {
    set lines {}
    foreach end [lrange [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack] 0 $count-1] {
        lappend lines [format "%9.3f  %s  from %s" [get_property $end slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    return $lines
}

set stream [open $report a]
foreach {delay check} {max setup min hold} {
    puts $stream "\nWorst 20 $check endpoints (slack ns, endpoint, startpoint)"
    puts $stream [join [endpoint_table $delay 20] \n]
}
close $stream
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 3 >> $report

# PARTITION PORT GROUPS
# For information: the flat setup and hold judgement above already covers these paths. The groups follow the
# partition's SDC, which times every group in both modes. The part_id strap is tied at the top, so it shows no path
# in the flat design.
set port_groups {
    smp_in {smp_in_data* smp_in_valid smp_in_last smp_in_dest*}
    smp_out {smp_out_data* smp_out_valid smp_out_last smp_out_dest*}
    soft {soft_data* soft_valid soft_last soft_sync}
    handshake {soft_ready idle}
    settings_valid settings_valid
    ring {ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
    part_id part_id*
    scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
          scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_ring {scan_in[7] scan_out[7]}
}

# Each search warns again that clk and ring_clk share no period, so the warning is held back here.
suppress_msg 1010
set started [clock milliseconds]
set port_paths {}
foreach instance $partitions {
    foreach {group ports} $port_groups {
        set pins [get_pins -quiet [lmap port $ports {string cat $instance/ $port}]]
        if {![llength $pins]} {
            fail "port group $group has no pin on $instance"
            continue
        }
        set slacks {}
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                lappend slacks "$check no path"
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            lappend slacks [format "%s %.3f ns" $check $slack]
            lappend port_paths [format "%-8s %-15s %-6s %9.3f  %s  %s" $instance $group $check $slack \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        if {[lsearch -not -glob $slacks "* no path"] < 0} {
            note "flat: $label port $instance $group no path"
        } else {
            note "flat: $label port $instance $group [join $slacks {, }]"
        }
    }
}
unsuppress_msg 1010
set stream [open $report a]
puts $stream "\nWorst paths through the partition ports (instance, group, check, slack ns, startpoint, endpoint)"
puts $stream [join $port_paths \n]
puts $stream [format "Searched in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $stream

# STREAM PORTS AGAINST THE CLOCK PIN
# For information only: the same budgets from an ideal clk edge at the port, with no clock latency at all.
if {$mode ne "func"} { finish }
set_stream_delays {}
set stream [open $report a]
puts $stream "\nStream ports against the clk pin (information)"
close $stream
foreach entry [stream_slacks] {
    lassign $entry interface direction budget setup hold
    note [format "flat: %s %s %s ports against the clk pin (%.1f ns): setup %.3f ns, hold %.3f ns (information)" \
        $label $interface $direction $budget $setup $hold]
}

finish
