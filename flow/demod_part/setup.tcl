set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}
set extra_lefs {}
set extra_libs {}

set sdc_file constraints/demod_part/func.sdc

# FLOORPLAN
set target_utilization 0.52
set macro_halo 12.0                     ;# keep-out around every SRAM, um
set edge_gap 6.0                        ;# SRAM to outline, um
set strip_gap 24.0                      ;# between SRAMs of one strip, um
# Four copies behind a west and a central channel, in two rows around the spine, make the die.
set die_aspect 1.25                     ;# die width to height
set die_channels 60.0                   ;# west and central channels together, um
set die_spine 290.0                     ;# top logic between the partition rows, um

# PLACEMENT
# The padded cells, after the timing-driven buffering, give a uniform density of 0.64 at this outline. Below it the
# global placer ends fighting its last overflow, and on release 1.2's netlist it spread the cells until the
# wirelength grew by half. The target stands just above it.
set place_density 0.65
set setup_margin 0.05                   ;# ns
set setup_tns_percent 100               ;# share of failing endpoints that setup repair works on
set repair_utilization 75               ;# percent of the core that setup repair may fill

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5

# SCAN
set scan_chain_count 8
set scan_ring_chain 7
set scan_partitions {}
