# MACROS
set branch_metrics [find_instance u_bm/u_mem]
set survivors [find_instance u_surv/u_mem]
set samples_a [find_instance u_smp_a/u_mem]
set samples_b [find_instance u_smp_b/u_mem]

proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# OUTLINE
# Release 1.2's outline, so that the grade is a drop-in replacement for its footprint. The rows stop four sites and
# one row short of the outline, so the rails and straps stay inside it.
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
set width 1885.44
set height 1387.26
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
# Release 1.2's pins, each at its place (scripts/footprint.py, from release 1.2's final DEF).
source flow/grade125/demod_part/pins.tcl
