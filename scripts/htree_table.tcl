source flow/lib/common.tcl

read_db $build_dir/final.odb
set db_block [ord::get_db_block]
set micron [$db_block getDbUnitsPerMicron]

# TREE WALK
# From the clk pin through every buffer of the scripted tree: the trunk, the arms, the five taps and the delay
# chain below the top's tap. The walk ends at the partitions' clock pins and at the top's own tree.
set tree_names {clktrunk_* clkarm_* clktap_* clktapdelay_* clktaptrim_*}
set stage 0
set nets [list [[$db_block findBTerm clk] getNet]]
set buffers {}
set partition_pins {}
while {[llength $nets]} {
    incr stage
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                lappend partition_pins $name/[[$iterm getMTerm] getName]
                continue
            }
            set in_tree 0
            foreach pattern $tree_names {
                if {[string match $pattern $name]} { set in_tree 1 }
            }
            if {!$in_tree} { continue }
            set output [[$inst findITerm X] getNet]
            dict set buffers $name [list $stage $inst [$output getName] [$net getName]]
            lappend next $output
        }
    }
    set nets $next
}

set tap_count [llength [lsearch -all [dict keys $buffers] clktap_*]]
if {$tap_count != 5 || [llength $partition_pins] != 4} {
    error "htree: found $tap_count taps and [llength $partition_pins] partition clock pins, expected 5 and 4"
}

# TAPS OF EACH BUFFER
# A tap buffer serves its own tap, a delay buffer the top's, and every other buffer the taps below it.
proc taps_below {name} {
    global buffers
    if {[string match clktap_* $name]} { return [list [string range $name 7 end]] }
    if {[string match clktapdelay_* $name] || [string match clktaptrim_* $name]} { return {top} }
    set output [lindex [dict get $buffers $name] 2]
    set taps {}
    dict for {other entry} $buffers {
        if {[lindex $entry 3] eq $output} { lappend taps {*}[taps_below $other] }
    }
    return [lsort -unique $taps]
}

# TABLE
set rows [list [list Stage Buffer Cell "x (um)" "y (um)" Orientation "Drives net" Taps]]
set delay_count 0
set order [lsort -integer -index 0 [lsort -dictionary -index 1 [lmap name [dict keys $buffers] {
    list [lindex [dict get $buffers $name] 0] $name
}]]]
foreach name [lmap entry $order {lindex $entry 1}] {
    lassign [dict get $buffers $name] stage inst output
    set box [$inst getBBox]
    set taps [taps_below $name]
    if {[llength $taps] == 5} { set taps all }
    if {[string match clktapdelay_* $name] || [string match clktaptrim_* $name]} { incr delay_count }
    lappend rows [list $stage $name [[$inst getMaster] getName] \
        [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
        [$inst getOrient] $output [join $taps ", "]]
}

set widths {}
foreach column [lindex $rows 0] { lappend widths 0 }
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set stream [open $::env(TABLE) w]
puts $stream ".. Written by scripts/htree_table.tcl (make doc/htree_buffers.rst) from $build_dir/final.odb."
puts $stream ".. Edits are lost when the table is written again.\n"
puts $stream "H-tree buffers\n==============\n"
puts $stream "The final top database holds [dict size $buffers] buffers on the paths from the ``clk`` pin to the five taps"
puts $stream "and below the top's tap, $delay_count of them in the delay chain. The centre of each buffer is given, and a"
puts $stream "buffer's stage counts the buffers from the pin, its own included.\n"
set lines [lmap row $rows {string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]}]
puts $stream [join [list $rule [lindex $lines 0] $rule {*}[lrange $lines 1 end] $rule] \n]
close $stream
puts "htree: [dict size $buffers] buffers, $delay_count in the top's delay chain, written to $::env(TABLE)"
