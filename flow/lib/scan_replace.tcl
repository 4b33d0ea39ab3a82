source flow/lib/common.tcl

load_stage 1_synth {slow}

# Each flop master and its scan twin. SCE joins scan_en here, SCD is wired when the chains are stitched.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The twins have two more pins, so swapMaster refuses them: each flop is rebuilt under its own name.
proc replace_with_twin {inst twin} {
    set chip_block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $chip_block $twin $name]
    foreach {pin_name net} $connections {
        [$replacement findITerm $pin_name] connect $net
    }
}

set db [ord::get_db]
set chip_block [ord::get_db_block]
set swapped 0
set plain {}
foreach inst [$chip_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name]} {
        replace_with_twin $inst [$db findMaster [dict get $scan_twins $master_name]]
        incr swapped
    } elseif {[string match sg13g2_d*fr* $master_name] || [string match sg13g2_dl* $master_name]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: storage cells without a scan twin: [lrange $plain 0 9]"
}

# SCAN ENABLE
set enable [$chip_block findNet scan_en]
if {$enable eq "NULL"} {
    error "scan: the netlist has no scan_en net"
}
foreach inst [$chip_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $enable
    }
}
puts "scan: $swapped flops replaced by their scan twins"
save_stage 2_scan
