source flow/lib/common.tcl
source flow/$block/route.tcl
source flow/$block/func_eco.tcl
source flow/lib/func_eco_procs.tcl

# ROUTING OF THE CHANGED NETS ALONE
# The router moves neighbouring nets and clock trunks on a routed database whatever their wire type, so it runs in
# a scratch session where every other net is special and keeps its shapes as special wires. The session starts
# from the DEF, as the conversion is known to crash on a database read from a file. Only the changed nets' wiring
# leaves this session, spliced into the DEF by func_eco_splice.py. Antennas are counted here and checked again on
# the final database.
set work_dir $::env(ECO_WORK)
read_physical_views
read_def $work_dir/patched.def
set block [ord::get_db_block]

# A net named in route.extra is a neighbour that an earlier round could not route around; it is routed afresh too.
set route_names [read_names $work_dir/route.nets]
if {[file exists $work_dir/route.extra]} {
    lappend route_names {*}[read_names $work_dir/route.extra]
}
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "func_eco: no net $name in the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
lassign [hold_nets $route_names] held shapes
puts "func_eco: $held nets held as special with $shapes shapes, [llength $route_names] nets to route"

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $work_dir/congestion.rpt

# DETAILED ROUTE
# A pin's access point is chosen without regard to wires, and a held wire cannot move out of its way, so a few
# violations can stay whatever the number of iterations. The router stops after eco_route_iterations, and each
# held net that a violation names is written to route.extra for the next round.
set_thread_count $detailed_route_threads
detailed_route -output_drc $work_dir/route.drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations

set stream [open $work_dir/route.drc.rpt]
set report [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type} $report]
set routed [dict create]
foreach name $route_names {
    dict set routed $name 1
}
set neighbours [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    if {![dict exists $routed $name]} { dict set neighbours $name 1 }
}
set antenna_nets [check_antennas -report_file $work_dir/antenna.rpt]
set unrouted {}
foreach name $route_names {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
puts "func_eco: routed [llength $route_names] nets, $violations routing violations, $antenna_nets nets over the antenna ratio, [llength $unrouted] without a wire"

write_names $work_dir/routed.nets $route_names
if {$violations > 0 || [llength $unrouted]} {
    write_names $work_dir/route.extra [concat [read_names_if_any $work_dir/route.extra] [dict keys $neighbours]]
    puts "func_eco: [dict size $neighbours] held nets in violations: [dict keys $neighbours]"
    exit 2
}
write_def $work_dir/routed.def
