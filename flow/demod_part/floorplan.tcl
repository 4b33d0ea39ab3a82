# MACROS
set branch_metrics [find_instance u_bm/u_mem]
set survivors [find_instance u_surv/u_mem]
set samples_a [find_instance u_smp_a/u_mem]
set samples_b [find_instance u_smp_b/u_mem]

proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# OUTLINE
# The outline holds the cells and SRAMs at the target utilization, and its aspect makes the die of four copies
# 1.25:1. With the die (channels + 2 W) wide and (2 H + spine) high, H = k W + c; the core, one margin in on each
# side, then solves k W^2 + (c - my - k mx) W - mx (c - my) - area = 0 with mx and my the two margins together.
# The rows stop four sites and one row short of the outline, so the rails and straps stay inside it.
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
lassign [netlist_area] cell_area macro_area
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set slope [expr {1.0 / $die_aspect}]
set offset [expr {$die_channels / (2.0 * $die_aspect) - $die_spine / 2.0}]
set margins_x [expr {2 * $core_margin_x}]
set margins_y [expr {2 * $core_margin_y}]
set linear [expr {$offset - $margins_y - $slope * $margins_x}]
set constant [expr {-$margins_x * ($offset - $margins_y) - $core_needed}]
set width [expr {(-$linear + sqrt($linear * $linear - 4.0 * $slope * $constant)) / (2.0 * $slope)}]

# The sample strip along the south edge is the widest row of macros and sets the least width.
set sample_strip [expr {$edge_gap + [width_of $samples_a] + $strip_gap + [width_of $samples_b] + $edge_gap}]
set width [snap [expr {max($width, $sample_strip)}] $site_width]
set core_height [expr {$core_needed / ($width - $margins_x)}]
set height [snap [expr {$core_height + $margins_y}] $row_height]
initialize_floorplan -die_area [list 0 0 $width $height] -site CoreSite \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
make_routing_tracks

# North strip: branch metrics at the west corner, survivors east of it, pins (south edge in R0) facing the core.
set strip_y [expr {floor(($height - $edge_gap - [height_of $branch_metrics]) / $row_height) * $row_height}]
place_fixed $branch_metrics [snap $edge_gap $site_width] $strip_y R0
set survivors_x [snap [expr {$edge_gap + [width_of $branch_metrics] + $strip_gap}] $site_width]
place_fixed $survivors $survivors_x $strip_y R0

# South strip: both sample buffers mirrored so that their pins face north into the core.
set bottom_y [snap $edge_gap $row_height]
place_fixed $samples_a [snap $edge_gap $site_width] $bottom_y MX
place_fixed $samples_b [snap [expr {$edge_gap + [width_of $samples_a] + $strip_gap}] $site_width] $bottom_y MX

# PINS
# Every signal and clock pin sits on the north edge in the gap east of the survivor SRAM, which faces the spine.
set pin_gap_start [expr {$survivors_x + [width_of $survivors] + $macro_halo + 20.0}]
set pin_gap_end [expr {$width - 20.0}]
set pin_names {}
foreach term [$chip_block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getName] ne "clk"} { lappend pin_names [$term getName] }
}
place_pin -pin_name clk -layer Metal4 -location [list [snap [expr {($pin_gap_start + $pin_gap_end) / 2}] 0.48] $height] \
    -pin_size {0.4 2.0}
set_io_pin_constraint -pin_names $pin_names -region top:$pin_gap_start-$pin_gap_end
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2
