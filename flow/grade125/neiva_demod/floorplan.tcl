proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_down {value pitch} { return [expr {floor($value / $pitch + 1e-9) * $pitch}] }

# OUTLINE
# Two partition columns behind a west channel and a central channel, two rows around the spine.
set south_west [find_instance u_part0]
set north_west [find_instance u_part1]
set north_east [find_instance u_part2]
set south_east [find_instance u_part3]
set part_width [width_of $south_west]
set part_height [height_of $south_west]
set west [snap_down $west_channel $site_width]
set centre_gap [snap_down $centre_channel $site_width]
set spine [snap $spine_height $row_height]
set width [expr {$west + $part_width + $centre_gap + $part_width}]
set height [expr {2 * $part_height + $spine}]
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
initialize_floorplan -die_area [list 0 0 $width $height] -site CoreSite \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
make_routing_tracks

# PARTITIONS
# Each copy turns its north edge, and so its pins, towards the spine and the die centre.
set east_x [expr {$west + $part_width + $centre_gap}]
set north_y [expr {$part_height + $spine}]
place_fixed $south_west $west 0 R0
place_fixed $north_west $west $north_y MX
place_fixed $north_east $east_x $north_y R180
place_fixed $south_east $east_x 0 MY

# PIN FIELDS
# The grid's via stacks on the first rails beside a partition's pin edge stand in line with its Metal4 pins and
# leave the router no access to them, so these rows stay empty and their stacks are taken out before routing.
foreach inst [list $south_west $north_west $north_east $south_east] {
    set box [$inst getBBox]
    set keepout [expr {round($pin_field_keepout * $dbu)}]
    if {[$box yMin] == 0} {
        odb::dbBlockage_create $chip_block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
    } else {
        odb::dbBlockage_create $chip_block [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
    }
}

# SPINE SRAMS
# The partitions' pin fields face each other across the middle of the spine, so the SRAMs stand at its ends: the
# candidate queue at the west end beside the stream input, hanging from the north side with its pins down, the
# soft FIFO at the east end beside the stream output, on the south side with its pins up.
set candidates [find_instance u_cand/u_mem]
set soft_fifo [find_instance u_softq/u_mem]
set spine_bottom $part_height
set spine_top [expr {$part_height + $spine}]
set candidates_x [snap [expr {$west + $sram_end_gap}] $site_width]
set candidates_y [snap_down [expr {$spine_top - $macro_halo - [height_of $candidates]}] $row_height]
place_fixed $candidates $candidates_x $candidates_y R0
set soft_fifo_x [snap_down [expr {$width - $sram_end_gap - [width_of $soft_fifo]}] $site_width]
place_fixed $soft_fifo $soft_fifo_x [snap [expr {$spine_bottom + $macro_halo}] $row_height] MX

# PINS
# Release 1.2's pins, each at its place (scripts/footprint.py, from release 1.2's final DEF).
source flow/grade125/neiva_demod/pins.tcl
