# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_window 0.25             ;# ns, flop groups balanced within it; 0.35 gave 0.44 ns of spread at
                                        ;# the tree stage and 0.51 ns after routing
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf buffer may drive more sinks.
set clock_cluster_size 8
set clock_cluster_diameter 60.0         ;# um
set clock_buffer_distance 100.0         ;# um, between trunk buffers

# REPAIR AFTER THE TREE
set cts_setup_margin 0.05               ;# ns
set cts_hold_margin 0.05                ;# ns
set cts_repair_utilization 75           ;# percent of the core that repair may fill
