source flow/lib/common.tcl

load_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ROUTING RESOURCES
# Metal2 and Metal3 carry the pin access under the cell rows, so they keep the most room for detailed routing.
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The database is written even with overflow, so that the congestion can be judged.
set congestion_report $build_dir/7_groute.congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_timing 7_groute
save_stage 7_groute
