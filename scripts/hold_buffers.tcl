source flow/lib/common.tcl

set limit 10.0                          ;# percent of the standard-cell area
if {[info exists ::env(HOLD_BUFFER_LIMIT)]} { set limit $::env(HOLD_BUFFER_LIMIT) }

set layout $build_dir/final.odb
if {![file readable $layout]} {
    puts "FAIL: $block hold buffers: $layout is missing"
    exit 1
}
if {[catch {load_stage final {slow}} message]} {
    puts "FAIL: $block hold buffers: cannot read $layout ($message)"
    exit 1
}

# CELL PATTERNS
# repair_timing -hold names every cell that it inserts hold<N>, most of them delay gates and some buffers. A delay
# gate under any other name is counted as well, because only a repair stage puts one in.
set patterns {
    name {hold<N> (repair_timing -hold)} {^hold[0-9]+$}
    master {sg13g2_dlygate* (delay cells)} {^sg13g2_dlygate}
}

# AREAS
# Fillers and decaps (CORE SPACER) and macros are left out of the standard-cell area.
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set counts [dict create]
set areas [dict create]
foreach {kind label expression} $patterns {
    dict set counts $label 0
    dict set areas $label 0.0
}
set cell_area 0.0
set cells 0
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set matched 0
    foreach {kind label expression} $patterns {
        set subject [expr {$kind eq "name" ? [$inst getName] : [$master getName]}]
        if {[regexp $expression $subject]} {
            dict incr counts $label
            dict set areas $label [expr {[dict get $areas $label] + $area}]
            set matched 1
        }
    }
    if {$matched} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {!$cells || $cell_area <= 0.0} {
    puts "FAIL: $block hold buffers: no standard cell in $layout"
    exit 1
}

# RESULT
foreach {kind label expression} $patterns {
    puts [format "hold buffers: %s %s: %d cells, %.0f um2" $block $label [dict get $counts $label] \
        [dict get $areas $label]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%s hold and delay cells %.2f%% of the standard-cell area (%d cells, %.0f um2 of %.0f um2 in %d cells)" \
    $block $share $hold_count $hold_area $cell_area $cells]
if {$share < $limit} {
    puts [format "PASS: %s < %.2f%%" $figure $limit]
    exit 0
}
puts [format "FAIL: %s >= %.2f%%" $figure $limit]
exit 1
