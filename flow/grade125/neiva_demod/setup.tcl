set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# The partition abstract is written from the partition's own run.
set partition demod_part
set partition_views $::env(PARTITION_VIEWS)
set extra_lefs [list $partition_views/$partition.lef]
set extra_libs {}
foreach corner {slow fast typ} {
    lappend extra_libs $corner $partition_views/${partition}_$corner.lib
}

set sdc_file constraints/grade125/neiva_demod/func.sdc

# Speed grade (release 1.4): the release's settings (flow/neiva_demod/setup.tcl) around four grade partitions,
# timed at 8.0 ns. Only the grade's stages read this file.

# FLOORPLAN
set west_channel 30.0                   ;# die edge to the west partitions, um
set centre_channel 30.0                 ;# between the partition columns, um
set spine_height 290.0                  ;# top logic and SRAMs between the partition rows, um
set macro_halo 4.0                      ;# partitions and SRAMs; leaves rows of 21.8 um in the central channel
set pin_field_keepout 14.0              ;# um, empty rows beside the partitions' pin edges
set sram_end_gap 60.0                   ;# spine ends to the SRAMs, um, room for the stream port logic

# PLACEMENT
# The spine has about seven times the free area that the top's cells need. At a density of 0.62 the placer spread
# them far enough that the stream-in decisions missed the period by 0.47 ns, at 0.7 to 0.9 they met it.
set place_density 0.80
set setup_margin 0.05                   ;# ns
set setup_tns_percent 100               ;# share of failing endpoints that setup repair works on
set repair_utilization 98               ;# percent of the core, partitions included, that setup repair may fill

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# SCAN
set scan_chain_count 8
set scan_ring_chain 7
set scan_partitions {u_part0 u_part1 u_part2 u_part3}   ;# linked in the RTL, ahead of the top segment
