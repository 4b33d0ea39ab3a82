source flow/lib/common.tcl
source flow/lib/func_eco_procs.tcl

# NO-OP ECO
# The routing method is proved on the release partition unchanged: the signal nets on the control cells of the
# settings node (every cell of u_ring.u_settings but the hold and copy registers and their multiplexers) lose
# their wires and are routed again by func_eco_route.tcl. Clock nets are left out: a rerouted leaf net moves the
# mean clock arrival that the port budgets are set against, and with it the slack of the port paths (2.4 ps on
# the ring inputs when the node's five clock nets were rerouted too).
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
read_physical_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

set names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_ring.u_settings.* $name] || [string match *hold_q* $name] || [string match *copy_q* $name]
            || [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        dict set names [$net getName] 1
    }
}
set names [lsort [dict keys $names]]
foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
write_names $work_dir/route.nets $names
write_def $work_dir/patched.def
puts "func_eco: [llength $names] nets of the settings node without their wires"
