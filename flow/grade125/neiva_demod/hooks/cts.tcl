# Carried from the compact derivative (flow/compact), whose layouts met each case below.
# REGISTERS ON BRANCH NETS
# The tree builder hangs some registers straight on a branch net, beside the clock buffers that the net drives. In
# the compact top one such net (clknet_4_5_0_clktap_top_net_regs, a buf_8 with 218 fF of wire over 1.3 mm) reached
# its register cand_wdata_sg13g2_dfrbpq_1_Q_6 with a 171 ps slew at the typical corner, over the 150 ps limit, and
# sign-off's clocks check failed on it (runs/r15_compact.rst). Before the tree stage is saved, every register clock
# pin on a net that also feeds two clock buffers or more gets a leaf buffer of its own beside it, as its neighbours
# have. The leaf balance of flow/lib/cts.tcl left these registers alone, since it moves only groups that arrive
# early, and at the top they did not.
proc branch_register_groups {} {
    set groups {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                incr buffers
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$inst getName]/CLK
            }
        }
        if {$buffers >= 2 && [llength $registers]} {
            dict set groups [$net getName] $registers
        }
    }
    return $groups
}

rename save_stage release_save_stage
proc save_stage {name} {
    global clock_leaf_buffer
    if {$name eq "6_1_tree"} {
        set count 0
        dict for {net pins} [branch_register_groups] {
            incr count
            puts "cts: [llength $pins] registers on the branch net $net get a leaf buffer: $pins"
            insert_buffer -buffer_cell $clock_leaf_buffer -net $net -load_pins [get_pins $pins] \
                -buffer_name clkbranchleaf_$count -net_name clkbranchleaf_$count
        }
        set left [dict size [branch_register_groups]]
        puts "cts: $count branch nets with registers given leaf buffers, $left left"
        if {$left} {
            error "cts: registers still on branch nets"
        }
        set_placement_padding -global -left 1 -right 1
        detailed_placement -max_displacement {500 100}
    }
    release_save_stage $name
}
