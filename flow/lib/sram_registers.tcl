source flow/lib/common.tcl

# SRAM OUTPUT REGISTERS
# Writes the outline of every register that takes an SRAM output, for the layout picture, and the window around
# the SRAM given by SRAM (an instance name) with its registers.
set stage $::env(STAGE)
read_physical_views
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro [$block findInst $::env(SRAM)]
if {$macro eq "NULL"} { error "sram registers: no instance $::env(SRAM)" }

set stream [open $build_dir/sram_registers.boxes w]
set window [$macro getBBox]
set x0 [$window xMin]; set y0 [$window yMin]; set x1 [$window xMax]; set y1 [$window yMax]
set count 0
foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        puts $stream [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        incr count
    }
}
close $stream
set margin [expr {20.0 * $dbu}]
set stream [open $build_dir/sram_registers.window w]
puts $stream [format "%.3f %.3f %.3f %.3f" [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
    [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
close $stream
puts "sram registers: $::env(SRAM), $count registers"
write_def $build_dir/$stage.picture.def
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach name $macros {
    lappend lefs $sram_dir/lef/$name.lef
}
lappend lefs {*}$extra_lefs
set stream [open $build_dir/$stage.lefs w]
puts $stream [join $lefs "\n"]
close $stream
