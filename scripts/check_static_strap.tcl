# OpenSTA takes its thread count from its command line.
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
source flow/lib/common.tcl

# The partition constraints drop every path from part_id to the core clock, since the top ties the strap to a
# constant. On the flat netlist of both levels each partition's part_id pin must be driven by a tie cell, and no
# timed path may pass through it, in either mode.
set failures 0
proc fail {message} {
    puts "FAIL: static strap: $message"
    incr ::failures
}

set top_netlist $build_dir/final.v
set partition_netlist $::env(BUILD_DIR)/$partition/final.v
if {[info exists ::env(STRAP_TOP_NETLIST)]} { set top_netlist $::env(STRAP_TOP_NETLIST) }
foreach path [list $top_netlist $partition_netlist] {
    if {![file readable $path]} {
        fail "$path is missing"
        exit 1
    }
}

set partition_setup [interp create]
$partition_setup eval [list source flow/$partition/setup.tcl]
set macros [concat $macros [$partition_setup eval {set macros}]]
interp delete $partition_setup
set extra_libs {}
read_timing_views {slow}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $block

# DRIVERS
set strap_pins [lmap pin [get_pins -quiet u_part*/part_id*] {get_full_name $pin}]
if {[llength $strap_pins] != 8} {
    fail "[llength $strap_pins] part_id pins found, 8 expected"
}
foreach name $strap_pins {
    set net [get_nets -of_objects [get_pins $name]]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    if {[llength $drivers] != 1 || ![string match sg13g2_tie* [lindex $drivers 0]]} {
        fail "$name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {no cell}}]"
    }
}

# PATHS
# One mode a session, since the second mode's constraints would add to the first's.
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode eq "func"} {
    read_sdc $sdc_file
} else {
    read_sdc constraints/$block/$mode.sdc
}
set paths [find_timing_paths -through [get_pins $strap_pins] -path_delay min_max -group_path_count 10]
if {[llength $paths]} {
    set path [lindex $paths 0]
    fail "$mode: [llength $paths] paths through part_id, first [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

if {$failures} { exit 1 }
puts "PASS: static strap: $mode: [llength $strap_pins] part_id pins tied, no timed path through them"
