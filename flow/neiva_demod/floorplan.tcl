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

# SPINE SRAMS
# The candidate queue hangs from the spine's north side with its pins down, the soft FIFO stands on the south side
# with its pins up, both facing the top logic along the spine's centre line.
set candidates [find_instance u_cand/u_mem]
set soft_fifo [find_instance u_softq/u_mem]
set centre_x [expr {$width / 2}]
set spine_bottom $part_height
set spine_top [expr {$part_height + $spine}]
set candidates_x [snap [expr {$centre_x - 60.0 - [width_of $candidates]}] $site_width]
set candidates_y [snap_down [expr {$spine_top - $macro_halo - [height_of $candidates]}] $row_height]
place_fixed $candidates $candidates_x $candidates_y R0
place_fixed $soft_fifo [snap [expr {$centre_x + 60.0}] $site_width] [snap [expr {$spine_bottom + $macro_halo}] $row_height] MX

# PINS
# Clock at the southwest corner in the west channel, stream in on the west and stream out on the east edge of
# the spine, the ring on the north and the test ports on the south edge at the central channel.
proc ports_matching {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
        }
    }
    return $names
}
set channel_start [expr {$west + $part_width}]
set channel_end $east_x
place_pin -pin_name clk -layer Metal4 -location [list [snap [expr {$west / 2}] 0.48] 0] -pin_size {0.4 2.0}
set_io_pin_constraint -pin_names [ports_matching {rst_n}] -region bottom:2-[expr {$west - 2}]
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] -region left:[expr {$spine_bottom + 5}]-[expr {$spine_top - 5}]
set_io_pin_constraint -pin_names [ports_matching {m_axis_*}] -region right:[expr {$spine_bottom + 5}]-[expr {$spine_top - 5}]
set_io_pin_constraint -pin_names [ports_matching {ring_*}] -region top:[expr {$channel_start + 1}]-[expr {$channel_end - 1}]
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode}] -region bottom:[expr {$channel_start + 1}]-[expr {$channel_end - 1}]
# The ring and test groups share 29 um of the central channel, so their pins sit two tracks apart.
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96
