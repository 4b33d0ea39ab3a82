include = "signoff/demod_part.limits.toml"
design = "designs/demod_part.json"
# The rtl check's proof over the release 1.2 netlist took 540 s alone and over 2,400 s with other runs beside it
# (runs/r14_settings_eco.rst), and make signoff runs this configuration beside three others; every tool time-out
# is doubled, as in release 1.2. No bar changes.
patience = 2

[files]
synth = "build/demod_part/1_synth.v"
odb = "build/demod_part/final.odb"
gds = "build/demod_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_part/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after global placement"

# PORT BUDGETS
# Every signal port is registered at the boundary, so the register and its wire to the pin need little of the
# period, and 5.5 ns of it is left to the top's wiring and the neighbour. The ring and shift ports run on 40 ns
# clocks and take half of it outside.
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# CLOCK DOMAIN CROSSINGS
# Settings move from ring_clk to clk and status from clk to ring_clk by request and acknowledge handshakes.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_settings.acknowledge_q_sg13g2_dfrbpq_1_Q", "u_ring.u_settings.loaded_q_sg13g2_dfrbpq_1_Q", "u_ring.u_settings.request_q_sg13g2_dfrbpq_1_Q", "u_ring.u_settings.ring_loaded_q_sg13g2_dfrbpq_1_Q", "u_ring.u_status.acknowledge_q_sg13g2_dfrbpq_1_Q", "u_ring.u_status.request_q_sg13g2_dfrbpq_1_Q"]
reason = "request, acknowledge and loaded flags of the settings and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_settings.hold_q_sg*g*_dfrbpq_*_Q_*", "u_ring.u_settings.hold_q_sg13g2_dfrbpq_1_Q", "u_search.thr_hi_eq_q_sg13g2_dfrbpq_1_Q_D_sg13g2_nor4_1_Y_A_sg13g2_or2_1_X_B_sg13g2_o21ai_1_Y_A2_sg13g2_dfrbpq_1_Q_D_sg13g2_mux2_1_X_A0_sg13g2_dfrbpq_1_Q_D_sg13g2_mux2_1_X_A0_sg13g2_dfrbpq_1_Q", "u_ring.u_access.read_shift_q_sg13g2_dfrbpq_1_Q_22_D_sg13g2_o21ai_1_Y_A2_sg13g2_a221oi_1_Y_B2_sg13g2_o21ai_1_A1_Y_sg13g2_dfrbpq_1_D"]
reason = "settings held in ring_clk while the request is up; the clk copy loads on the synchronized request (two of the held bits, whose output nets synthesis leaves unnamed, take their names from the logic around them, so the names change with the netlist)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.hold_q_sg*g*_dfrbpq_*_Q_*", "u_ring.u_status.hold_q_sg13g2_dfrbpq_1_Q"]
reason = "status held in clk while the request is up; the ring_clk copy loads on the synchronized request"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "partition number strap, tied to a constant at the top"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer u_rst_core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through the two-flop reset synchronizer u_rst_ring"
