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
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# STREAM IN
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 3.5 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$core_reference -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_axis_tready]

# STREAM OUT
set_output_delay {*}$core_reference -max 4.3 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core_reference -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_tready]

# CORE SCAN CHAINS
set_input_delay {*}$core_reference -max 10.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 10.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
# The scan budget of 10 ns is set for the 40 ns shift clock and exceeds the core period. With scan_en held low the
# flops capture D, but the kit's scan flop keeps its SCD setup check whatever SCE is, so the case analysis above
# leaves scan_in timed to the first flop of each chain. The last flop of a chain drives scan_out with functional
# data, which the tester reads only in shift. Setup is not checked on either in this mode, and hold stays.
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -to $core_scan_outputs

# RING
# Scan chain 7 holds the ring_clk flops, so its scan ports are timed with the ring.
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 18.0 [get_ports {ring_in_* scan_in[7]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {ring_in_* scan_in[7]}]
set_output_delay {*}$ring_reference -max 18.0 [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {ring_out_* scan_out[7]}]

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
