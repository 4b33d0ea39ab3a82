yosys -import

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top $::env(BLOCK)
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# READ
read_liberty -lib $cell_lib
foreach macro $::env(MACROS) {
    read_liberty -lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
# Assertions serve simulation and formal runs only.
set slang_args [list --top $top --ignore-assertions]
foreach module $::env(BLACK_BOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# A hardened block is linked by its abstract, which has no parameters, so its instances drop theirs.
foreach module $::env(BLACK_BOXES) {
    set dump [file join $::env(BUILD_DIR) $top black_box.il]
    tee -q -o $dump dump t:$module
    set stream [open $dump]
    set text [read $stream]
    close $stream
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# GENERIC
# Memories are the SRAM macros, instantiated by name, so every array that the front end reads as a memory is a
# register file: it becomes registers, one word each, before any pass can widen or merge its words. State machines
# keep their encoding (-nofsm). Both keep every register in step with its RTL name: with two words widened into
# one and the states recoded, 1,195 registers of the partition could not be compared with the RTL.
yosys proc
# A register whose output the RTL marks keep stays one register: Yosys merges registers with equal inputs (opt_merge)
# unless the cell itself is kept, and the attribute stays on the signal only.
select -set kept_registers w:* a:keep %i %ci1:+\$dff,\$adff,\$dffe,\$adffe,\$sdff,\$sdffe\[Q\] t:\$*dff* %i
setattr -set keep 1 @kept_registers
flatten
memory_map
synth -top $top -flatten -nofsm -run :fine
memory_map
opt -purge
techmap
opt -fast -purge

# MAP
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFFE_PN0P_} 01 -cell {$_DFFE_PN1P_} 01
if {[info exists ::env(ENABLE_MUXES)] && $::env(ENABLE_MUXES) eq "1"} {
    techmap -map flow/lib/enable_mux.v
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
abc -liberty $cell_lib -D $::env(ABC_PERIOD_PS) {*}$dont_use_args
opt_clean -purge

# FINISH
# Registers take the names of their outputs, so that reports and the scan chains read by name.
autoname
setundef -zero
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert
tee -o $::env(BUILD_DIR)/$top/1_synth.stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/$top/1_synth.v
