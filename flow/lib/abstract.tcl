source flow/lib/common.tcl

# The views are written from the routed partition with the extracted parasitics of their corner. CI writes them
# from the placed partition, for the top's constraint checks only.
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_physical_views
read_timing_views [list $corner]
read_db $build_dir/$stage.odb

# The view must hold the block's own delays. A driving cell on a port, the clock's above all, would enter every
# arc, so the constraints are read without one.
set views $build_dir/views
file mkdir $views
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set view_sdc $views/view_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream
set sdc_file $view_sdc
read_constraints
if {$stage eq "final"} {
    read_spef $build_dir/final.$corner.spef
} else {
    # Before the tree each clock is one unbuffered net over the whole block, whose wire delay would enter the view
    # as clock latency, so the clock wires are taken as ideal.
    set_wire_parasitics
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/${block}_abstract.lef
} else {
    write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib

    # Mean late clock arrival at the flops, from the clock pin, for the top's tree.
    set pin_arrival 0.0
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
        set total [expr {$total + [get_property $pin arrival_max_rise] - $pin_arrival}]
        incr count
    }
    set stream [open $views/latency_$corner.txt w]
    puts $stream [format %.4f [expr {$total / $count}]]
    close $stream
    puts [format "views: %s flop clock latency at %s %.3f ns over %d flops" $block $corner [expr {$total / $count}] $count]
}
