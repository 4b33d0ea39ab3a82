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

set sdc_file constraints/neiva_demod/func.sdc

# FLOORPLAN
set west_channel 30.0                   ;# die edge to the west partitions, um
set centre_channel 30.0                 ;# between the partition columns, um
set spine_height 290.0                  ;# top logic and SRAMs between the partition rows, um
set macro_halo 4.0                      ;# partitions and SRAMs; leaves rows of 21.8 um in the central channel

# PLACEMENT
set place_density 0.62

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# SCAN
set scan_chain_count 8
set scan_ring_chain 7
set scan_partitions {u_part0 u_part1 u_part2 u_part3}   ;# chain order after the top segment
