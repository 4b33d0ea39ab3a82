source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds the scan controls low, so the scan multiplexers and the reset bypass select the mission path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY CELLS
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [get_ports {part_id* smp_in_* soft_ready}]
set data_outputs [get_ports {smp_out_* soft_data* soft_valid soft_last soft_sync idle settings_valid}]
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CORE CLOCK INTERFACES
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 5.5 $data_inputs
set_input_delay {*}$core_reference -min 0.0 $data_inputs
set_output_delay {*}$core_reference -max 5.5 $data_outputs
set_output_delay {*}$core_reference -min 0.0 $data_outputs
set_input_delay {*}$core_reference -max 5.5 $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max 5.5 $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs

# STRAP
# The top ties part_id to a constant, so it starts no path into the core clock's registers. Timed as a live input 5.5 ns
# after the clock, it set the compact partition's worst path, which the block does not have. make
# grade125-static-strap shows every part_id pin tied and no timed path through it on the flat netlist of both levels.
set_false_path -from [get_ports part_id*] -to [get_clocks clk]

# RING CLOCK INTERFACE
# Scan chain 7 holds the ring_clk flops, so its scan ports are timed with the ring.
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 20.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 20.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in their own domain. The bound keeps the
# assertion within one core period of the synchronizer and leaves hold to the synchronizer's two stages.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Settings and status cross between clk and ring_clk through request and acknowledge handshakes with two-flop
# synchronizers. The bound of one core period keeps every bit of a held register ahead of its synchronized request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The part_id strap is tied to a constant at the top and never changes in operation. Its paths into the ring
# domain (node address match and ID register) are static, so they are bound by one ring_clk period instead of
# the clk period of the other crossings.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports part_id*] -to [get_clocks ring_clk]
