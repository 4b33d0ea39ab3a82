source flow/lib/common.tcl
source flow/$block/func_eco.tcl
source flow/lib/func_eco_procs.tcl

# TREE PINS AGAINST THEIR SOURCES
# func_eco.tcl finds the leaf for a clock, reset, test or constant pin through the release cells that the patched
# netlist puts on the same net, by pin name. Timing repair in the release can swap the inputs of such a cell, and
# the leaf then belongs to another net. Every input of an added cell whose netlist net is a port or has more loads
# than the fanout limit is therefore traced to its source, and one that reaches another source moves to the nearest
# net of its own tree with a load to spare. A net that it leaves, where its pins are again those of the release, is
# listed in restore.nets and given its release wiring back from the release DEF by func_eco_splice.py; any other
# is routed.
set work_dir $::env(ECO_WORK)
read_physical_views
read_db $work_dir/patched.odb
set block [ord::get_db_block]

set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO_START)
set release_block [[$release_db getChip] getBlock]

set netlist [read_netlist $::env(ECO_NETLIST)]
set drivers [dict create]
set load_count [dict create]
dict for {name cell} $netlist {
    lassign $cell master pins
    set outputs [output_pins $master]
    dict for {pin net} $pins {
        if {$pin in $outputs} {
            dict set drivers $net [list $name $pin]
        } else {
            dict incr load_count $net
        }
    }
}

# SOURCES
# The source of a netlist net as net_root names it in the database. The database has a tie cell of its own for
# each load of a constant, so a constant is known by its tie cell's master alone.
proc netlist_source {net} {
    global block drivers netlist
    if {[$block findBTerm [database_name $net]] ne "NULL"} {
        return [list port [database_name $net]]
    }
    lassign [dict get $drivers $net] name pin
    set master [lindex [dict get $netlist $name] 0]
    if {[string match sg13g2_tie* $master]} {
        return [list tie $master]
    }
    return [list pin [database_name $name] $pin]
}

proc same_source {db_net source} {
    set root [net_root $db_net]
    if {[lindex $source 0] ne "tie"} {
        return [expr {$root eq $source}]
    }
    if {[lindex $root 0] ne "pin"} { return 0 }
    set inst [[ord::get_db_block] findInst [lindex $root 1]]
    return [expr {[[$inst getMaster] getName] eq [lindex $source 1]}]
}

proc distance_to_net {inst net} {
    lassign [centre $inst] x y
    set best -1
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        lassign [centre [$iterm getInst]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# CHECK AND MOVE
set moved {}
set left_nets [dict create]
set joined_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set netlist_name [string map {\\ ""} $name]
    if {[$release_block findInst $name] ne "NULL" || ![dict exists $netlist $netlist_name]} { continue }
    dict for {pin net} [lindex [dict get $netlist $netlist_name] 1] {
        set iterm [$inst findITerm $pin]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[$block findBTerm [database_name $net]] eq "NULL"
                && (![dict exists $load_count $net] || [dict get $load_count $net] <= $eco_max_fanout)} {
            continue
        }
        set source [netlist_source $net]
        set old [$iterm getNet]
        if {[same_source $old $source]} { continue }

        set best ""
        set best_distance -1
        foreach candidate [$block getNets] {
            if {[$candidate isSpecial] || [input_loads $candidate] >= $eco_max_fanout} { continue }
            if {![same_source $candidate $source]} { continue }
            set distance [distance_to_net $inst $candidate]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "func_eco: no net from [join $source] with a load to spare for $name $pin"
        }
        $iterm disconnect
        $iterm connect $best
        dict set left_nets [$old getName] 1
        dict set joined_nets [$best getName] 1
        lappend moved "$name $pin: [$old getName] to [$best getName]"
        puts [format "func_eco: %s %s moved from %s (from %s) to %s (from %s, %d loads, %.1f um away)" $name $pin \
            [$old getName] [join [net_root $old]] [$best getName] [join $source] [input_loads $best] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# NETS TO ROUTE
proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

set route_names [read_names $work_dir/route.nets]
set restored {}
foreach name [dict keys $left_nets] {
    set release_net [$release_block findNet $name]
    if {$release_net ne "NULL" && [pin_names [$block findNet $name]] eq [pin_names $release_net]} {
        lappend restored $name
        set route_names [lsearch -all -inline -exact -not $route_names $name]
    }
}
foreach name [dict keys $joined_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend route_names $name
}
set route_names [lsort -unique $route_names]
write_names $work_dir/route.nets $route_names
write_names $work_dir/restore.nets $restored
write_def $work_dir/patched.def
write_db $work_dir/patched.odb

set stream [open $work_dir/eco.rpt a]
puts $stream "tree pins moved: [llength $moved]"
foreach item $moved {
    puts $stream "  $item"
}
puts $stream "nets back to their release wiring: $restored"
puts $stream "nets to route after the tree check: [llength $route_names]"
foreach name $route_names {
    puts $stream "  $name"
}
close $stream
puts "func_eco: [llength $moved] tree pins moved to their own source, [llength $restored] nets back to their release\
    wiring ($restored), [llength $route_names] nets to route"
