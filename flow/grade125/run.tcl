# Runs one flow script for the 125 MHz speed grade. Flow scripts named flow/LEVEL/NAME.tcl are read from
# flow/grade125/LEVEL/NAME.tcl where that file exists, and flow/grade125/LEVEL/hooks/SCRIPT after
# flow/lib/common.tcl, as for the compact derivative (flow/compact/run.tcl). Constraints named
# constraints/LEVEL/MODE.sdc are read from constraints/grade125/LEVEL/MODE.sdc, so that the shared scripts time
# the grade at its own period.
set flow_variant $::env(FLOW_VARIANT)
set flow_script $::env(FLOW_SCRIPT)
if {![file isdirectory flow/$flow_variant]} {
    error "flow variant: no folder flow/$flow_variant"
}

rename source variant_release_source
proc source {args} {
    set path [lindex $args end]
    if {[regexp {^flow/([A-Za-z0-9_]+)/([A-Za-z0-9_]+\.tcl)$} $path -> level name] && $level ne "lib"
        && [file exists flow/$::flow_variant/$level/$name]} {
        set path flow/$::flow_variant/$level/$name
        puts "flow variant: $::flow_variant reads $path"
    }
    set result [uplevel 1 [list variant_release_source {*}[lrange $args 0 end-1] $path]]
    set hooks flow/$::flow_variant/$::env(BLOCK)/hooks/[file tail $::flow_script]
    if {$path eq "flow/lib/common.tcl" && [file exists $hooks]} {
        puts "flow variant: $::flow_variant reads $hooks"
        uplevel #0 [list variant_release_source $hooks]
    }
    return $result
}

# CONSTRAINTS
rename read_sdc variant_release_read_sdc
proc read_sdc {args} {
    set path [lindex $args end]
    if {[regexp {^constraints/([A-Za-z0-9_]+)/([A-Za-z0-9_]+\.sdc)$} $path -> level name]} {
        set variant_path constraints/$::flow_variant/$level/$name
        if {![file exists $variant_path]} {
            error "flow variant: no $variant_path for $path"
        }
        set path $variant_path
        puts "flow variant: $::flow_variant reads $path"
    }
    return [uplevel 1 [list variant_release_read_sdc {*}[lrange $args 0 end-1] $path]]
}

uplevel #0 [list variant_release_source $flow_script]
