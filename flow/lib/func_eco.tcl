source flow/lib/common.tcl
source flow/$block/route.tcl
source flow/$block/func_eco.tcl
source flow/lib/func_eco_procs.tcl

# FUNCTIONAL ECO ON THE RELEASE DATABASE
# The fan-in cones of the changed register pins are copied from the patched netlist into the release database,
# registers that the database lacks are added as scan flops, gates left without loads are swept, and the new cells
# are placed in free sites beside the node. The changed nets lose their wires; func_eco_route.tcl routes them next.
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
read_physical_views
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set netlist [read_netlist $::env(ECO_NETLIST)]
set drivers [dict create]
set loads [dict create]
dict for {name cell} $netlist {
    lassign $cell master pins
    set outputs [output_pins $master]
    dict for {pin net} $pins {
        if {$pin in $outputs} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}
puts "func_eco: [dict size $netlist] cells in the patched netlist"

# CHANGED PINS AND ADDED REGISTERS
set changed_pins {}
foreach net $eco_changed_nets {
    if {![dict exists $loads $net]} {
        error "func_eco: the patched netlist has no net $net"
    }
    foreach load [dict get $loads $net] {
        lassign $load name pin
        if {![is_sequential [lindex [dict get $netlist $name] 0]]} { continue }
        if {[$block findInst [database_name $name]] ne "NULL"} {
            lappend changed_pins $name $pin $net
        }
    }
}
set added_registers {}
dict for {name cell} $netlist {
    if {[string match $eco_node.* $name] && [is_sequential [lindex $cell 0]] && [$block findInst [database_name $name]] eq "NULL"} {
        lappend added_registers $name
    }
}
puts "func_eco: [expr {[llength $changed_pins] / 3}] register pins change, [llength $added_registers] registers added"

# CHANGE RECORD
set changed_nets [dict create]
set added_cells {}
proc connect_pin {iterm net} {
    global changed_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
}

# A new cell or net takes its name from the patched netlist, unless the database uses that name already.
proc free_name {name kind} {
    set block [ord::get_db_block]
    set name [database_name $name]
    set candidate $name
    set index 0
    while {[expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}] ne "NULL"} {
        incr index
        set candidate ${name}_eco$index
    }
    return $candidate
}

proc new_cell {master name} {
    global added_cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [free_name $name inst]]
    lappend added_cells $inst
    return $inst
}

# ADDED REGISTERS
# Created first as the flow's scan flops, so that the cones can reach their outputs.
foreach name $added_registers {
    lassign [dict get $netlist $name] master pins
    if {![dict exists $eco_scan_twins $master]} {
        error "func_eco: $name is a $master, which has no scan twin"
    }
    set inst [new_cell [dict get $eco_scan_twins $master] $name]
    set q [dict get $pins Q]
    connect_pin [$inst findITerm Q] [odb::dbNet_create $block [free_name $q net]]
}

# CONE COPY
# Each netlist net maps to a database net: a register's output to its twin's output net, a gate's output to the
# output of a copy of that gate. A gate of the same function on the same database nets is reused rather than
# built twice. A port or a net of more loads than the fanout limit was buffered into a tree in the database, so
# its pins are connected once the cells are placed, each to the nearest leaf of that tree with a load to spare.
set mapped [dict create]
set reused 0
set tree_pins {}
proc is_tree_net {net} {
    global loads eco_max_fanout block
    if {[$block findBTerm [database_name $net]] ne "NULL"} { return 1 }
    return [expr {[dict exists $loads $net] && [llength [dict get $loads $net]] > $eco_max_fanout}]
}

proc map_net {net} {
    global netlist drivers mapped block reused
    if {[dict exists $mapped $net]} {
        return [dict get $mapped $net]
    }
    if {![dict exists $drivers $net]} {
        error "func_eco: net $net of the patched netlist has no driver"
    }
    lassign [dict get $drivers $net] name pin
    lassign [dict get $netlist $name] master pins
    if {[is_sequential $master]} {
        set inst [$block findInst [database_name $name]]
        if {$inst eq "NULL"} {
            error "func_eco: the database has no register $name"
        }
        set result [[$inst findITerm $pin] getNet]
        if {$result eq "NULL"} {
            error "func_eco: $name $pin drives no net"
        }
        dict set mapped $net $result
        return $result
    }

    set inputs {}
    dict for {input input_net} $pins {
        if {$input in [output_pins $master]} { continue }
        if {[is_tree_net $input_net]} {
            lappend inputs $input tree:$input_net
        } else {
            lappend inputs $input [map_net $input_net]
        }
    }
    set function [regsub {_[0-9]+$} $master ""]
    set first [lindex $inputs 1]
    if {[llength $inputs] && ![string match tree:* $first]} {
        foreach iterm [$first getITerms] {
            set candidate [$iterm getInst]
            if {[regsub {_[0-9]+$} [[$candidate getMaster] getName] ""] ne $function} { continue }
            set same 1
            foreach {input input_net} $inputs {
                if {[string match tree:* $input_net] || [[$candidate findITerm $input] getNet] ne $input_net} { set same 0 }
            }
            set output [[$candidate findITerm $pin] getNet]
            if {$same && $output ne "NULL"} {
                incr reused
                dict set mapped $net $output
                return $output
            }
        }
    }

    set inst [new_cell $master $name]
    foreach {input input_net} $inputs {
        connect_to [$inst findITerm $input] $input_net
    }
    set output [odb::dbNet_create $block [free_name $net net]]
    connect_pin [$inst findITerm $pin] $output
    dict set mapped $net $output
    return $output
}

proc connect_to {iterm net} {
    global tree_pins
    if {[string match tree:* $net]} {
        lappend tree_pins $iterm [string range $net 5 end]
    } else {
        connect_pin $iterm $net
    }
}

proc map_pin {iterm net} {
    if {[is_tree_net $net]} {
        connect_to $iterm tree:$net
    } else {
        connect_to $iterm [map_net $net]
    }
}

# NEW CONNECTIONS
set old_nets {}
foreach {name pin net} $changed_pins {
    set iterm [[$block findInst [database_name $name]] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    map_pin $iterm $net
}
foreach name $added_registers {
    set inst [$block findInst [database_name $name]]
    dict for {pin net} [lindex [dict get $netlist $name] 1] {
        if {$pin ne "Q"} { map_pin [$inst findITerm $pin] $net }
    }
}
puts "func_eco: [llength $added_cells] cells added from the patched netlist, $reused release gates reused"

# SWEEP
# Cells whose outputs drive nothing go, and so on back along their inputs. Registers and ports stay.
set removed_cells {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]] || [input_loads $net] > 0} { continue }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_sequential $master]} { continue }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                dict set changed_nets [[$input getNet] getName] 1
                lappend queue [$input getNet]
            }
        }
        lappend removed_cells "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "func_eco: [llength $removed_cells] cells swept: $removed_cells"

# PLACEMENT
# Around the changed registers; each new cell goes beside the placed cells that it connects.
set node_x 0
set node_y 0
set count 0
foreach {name pin net} $changed_pins {
    lassign [centre [$block findInst [database_name $name]]] x y
    incr node_x $x
    incr node_y $y
    incr count
}
set node_x [expr {$node_x / $count}]
set node_y [expr {$node_y / $count}]
set reach [expr {int($eco_placement_window * $dbu)}]
free_sites_window [expr {$node_x - $reach}] [expr {$node_y - $reach}] [expr {$node_x + $reach}] [expr {$node_y + $reach}]
proc report_placement {inst conflicts x y} {
    global dbu
    lassign [centre $inst] at_x at_y
    puts [format "func_eco: %s placed %.1f um from its target, %d wires over its pins" [$inst getName] \
        [expr {(abs($at_x - $x) + abs($at_y - $y)) / double($dbu)}] $conflicts]
}
set unplaced $added_cells
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                    lappend points [centre $neighbour]
                }
            }
        }
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        report_placement $inst [place_in_free_sites $inst $x $y] $x $y
    }
    if {[llength $waiting] == [llength $unplaced]} {
        # Cells that reach only other unplaced cells start from the node's centre.
        set inst [lindex $waiting 0]
        report_placement $inst [place_in_free_sites $inst $node_x $node_y] $node_x $node_y
        set waiting [lrange $waiting 1 end]
    }
    set unplaced $waiting
}

# TREE CONNECTIONS
# The leaves of a tree net are the database nets on the pins that the patched netlist puts on that net.
proc nearest_leaf {inst net} {
    global netlist loads block eco_max_fanout
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    set candidates {}
    foreach load [dict get $loads $net] {
        lassign $load name pin
        set twin [$block findInst [database_name $name]]
        if {$twin eq "NULL" || $twin eq $inst} { continue }
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        lappend candidates [$iterm getNet] $twin
    }
    # A port's own net serves only where no cell of the release takes the signal (a clock port's net feeds the
    # root of its tree).
    set bterm [$block findBTerm [database_name $net]]
    if {![llength $candidates] && $bterm ne "NULL"} {
        lappend candidates [$bterm getNet] ""
    }
    foreach {leaf twin} $candidates {
        if {[input_loads $leaf] >= $eco_max_fanout} { continue }
        if {$twin eq ""} {
            set distance 0
        } else {
            lassign [centre $twin] twin_x twin_y
            set distance [expr {abs($twin_x - $x) + abs($twin_y - $y)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "func_eco: no leaf of $net with a load to spare for [$inst getName]"
    }
    return $best
}
foreach {iterm net} $tree_pins {
    set leaf [nearest_leaf [$iterm getInst] $net]
    connect_pin $iterm $leaf
    puts "func_eco: [[$iterm getInst] getName] [[$iterm getMTerm] getName] on [$leaf getName], a leaf of $net ([input_loads $leaf] loads)"
}

# SCAN
# Scan enable comes from the nearest flop's scan enable net with a load to spare. Each added register joins the
# chain of its clock behind the nearest flop of the node on that clock whose chain goes on to another flop: it
# takes that flop's place on the next flop's scan input, buffers included, and drives the next flop.
proc scan_successor {inst} {
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
                lappend queue [[$load findITerm X] getNet]
            }
        }
    }
    return ""
}

proc nearest_flops {inst} {
    global block eco_node
    lassign [centre $inst] x y
    set flops {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other findITerm SCE] eq "NULL" || [$other getPlacementStatus] in {NONE UNPLACED}} { continue }
        if {[[$other findITerm SCE] getNet] eq "NULL"} { continue }
        lassign [centre $other] other_x other_y
        lappend flops [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
    return [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
}

foreach name $added_registers {
    set inst [$block findInst [database_name $name]]
    set root [net_root [[$inst findITerm CLK] getNet]]
    set flops [nearest_flops $inst]
    foreach other $flops {
        set enable [[$other findITerm SCE] getNet]
        if {[input_loads $enable] < $eco_max_fanout} { break }
    }
    connect_pin [$inst findITerm SCE] $enable
    set stitched 0
    foreach other $flops {
        if {![string match $eco_node.* [$other getName]] || [net_root [[$other findITerm CLK] getNet]] ne $root} { continue }
        set next_scan [scan_successor $other]
        if {$next_scan eq "" || [$next_scan getInst] eq $inst} { continue }
        connect_pin [$inst findITerm SCD] [$next_scan getNet]
        connect_pin $next_scan [[$inst findITerm Q] getNet]
        puts "func_eco: scan [$other getName] -> [$inst getName] -> [[$next_scan getInst] getName], scan enable on [$enable getName]"
        set stitched 1
        break
    }
    if {!$stitched} {
        error "func_eco: no flop of $eco_node on [lindex $root 1] to stitch [$inst getName] behind"
    }
}

# FILL AND SUPPLIES
set fillers_removed [remove_covered_fillers $added_cells]
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $fill_cells
set fillers_added [expr {[llength [$block getInsts]] - $before}]
global_connect
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            error "func_eco: [$inst getName] [[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_placement -verbose

# NETS TO ROUTE
set route_names {}
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend route_names $name
    }
}
write_names $work_dir/route.nets $route_names
write_def $work_dir/patched.def
write_db $work_dir/patched.odb

# Outlines of the new cells in um, for the layout picture.
set stream [open $work_dir/cells.boxes w]
foreach inst $added_cells {
    set box [$inst getBBox]
    puts $stream [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stream

set stream [open $work_dir/eco.rpt w]
puts $stream "cells added: [llength $added_cells]"
foreach inst $added_cells {
    set box [$inst getBBox]
    puts $stream [format "  %-70s %-18s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $stream "cells removed: [llength $removed_cells]"
foreach item $removed_cells {
    puts $stream "  $item"
}
puts $stream "fillers removed: $fillers_removed, added: $fillers_added"
puts $stream "nets to route: [llength $route_names]"
foreach name $route_names {
    puts $stream "  $name"
}
close $stream
puts "func_eco: [llength $added_cells] cells added, [llength $removed_cells] removed, $fillers_removed fillers removed and $fillers_added added, [llength $route_names] nets to route"
