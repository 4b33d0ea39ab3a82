source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift selects the scan inputs of every flop, opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY CELLS
set core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set core_inputs [get_ports [list part_id* smp_in_* soft_ready {*}$core_scan_inputs]]
set core_outputs [get_ports [list smp_out_* soft_data* soft_valid soft_last soft_sync idle settings_valid {*}$core_scan_outputs]]
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CORE CLOCK INTERFACES
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 20.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 20.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# RING CLOCK INTERFACE
# Scan chain 7 holds the ring_clk flops, so its scan ports are timed with the ring.
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 20.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 20.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# CLOCK CROSSINGS
# Chain 7 holds every ring_clk flop and chains 0 to 6 the clk flops, so shift never crosses clocks. The functional
# crossings through the synchronizers keep the same bound of one core period as in mode func.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The part_id strap is a constant in every mode, as in mode func, and starts no path into the core clock's registers.
set_false_path -from [get_ports part_id*] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports part_id*] -to [get_clocks ring_clk]

# RESETS
# The tester releases both resets before the first shift cycle and holds them released. They are bound by one
# shift period from the port, and the release is left to the recovery check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
