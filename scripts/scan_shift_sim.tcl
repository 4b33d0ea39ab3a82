source flow/lib/common.tcl

load_stage 5_place typ
write_verilog $::env(NETLIST)
