source flow/lib/common.tcl
source flow/lib/func_eco_procs.tcl

# SPLICED LAYOUT READ BACK
# The spliced DEF becomes the database. Every rerouted net must join all its pins, and every other net with two
# or more pins must still have its wire.
set work_dir $::env(ECO_WORK)
read_physical_views
read_def $work_dir/final.def
set block [ord::get_db_block]

set route_names [read_names $work_dir/routed.nets]
set open_nets {}
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "func_eco: no net $name in the spliced DEF"
    }
    set opens [net_opens $net]
    if {$opens > 0} {
        lappend open_nets "$name ($opens)"
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "func_eco: [llength $route_names] rerouted nets checked, [llength $open_nets] open, [llength $unrouted] nets without a wire"
if {[llength $open_nets] || [llength $unrouted]} {
    puts "func_eco: open [lrange $open_nets 0 19]"
    puts "func_eco: without a wire [lrange $unrouted 0 19]"
    exit 1
}

write_db $work_dir/final.odb
write_def $work_dir/final.check.def
