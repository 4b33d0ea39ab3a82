source flow/lib/common.tcl

read_physical_views
read_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# The picture reads the same LEF files as the flow.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    lappend lefs $sram_dir/lef/$macro.lef
}
lappend lefs {*}$extra_lefs
set stream [open $build_dir/5_place.lefs w]
puts $stream [join $lefs "\n"]
close $stream
