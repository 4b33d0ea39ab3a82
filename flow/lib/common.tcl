set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(BUILD_DIR)/$::env(BLOCK)
set block $::env(BLOCK)

source flow/$block/setup.tcl

# LIBRARY VIEWS
proc read_physical_views {} {
    global platform_dir sram_dir macros extra_lefs
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

# The SRAM views are characterised at -55 C for the fast corner, the cells at -40 C.
proc read_timing_views {corners} {
    global platform_dir sram_dir macros extra_libs
    set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
    set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
        foreach macro $macros {
            read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_suffix $corner].lib
        }
        foreach {lib_corner lib} $extra_libs {
            if {$lib_corner eq $corner} { read_liberty -corner $corner $lib }
        }
    }
}

proc load_stage {name {corners {slow fast}}} {
    global build_dir
    read_physical_views
    read_timing_views $corners
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# Wire parasitics estimate, from the platform's correlation.
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc read_constraints {} {
    global sdc_file
    read_sdc $sdc_file
}

proc report_stage_timing {name} {
    global build_dir
    set report $build_dir/$name.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $report
    report_checks -path_delay min -group_path_count 5 -corner fast >> $report
    with_output_to_variable summary {
        report_wns -digits 3
        report_tns -digits 3
    }
    puts -nonewline $summary
    set stream [open $report a]
    puts -nonewline $stream $summary
    close $stream
}
