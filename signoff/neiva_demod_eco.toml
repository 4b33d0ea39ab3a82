include = "signoff/neiva_demod.limits.toml"
design = "designs/neiva_demod_eco.json"
# The top's DRC (11.7 mm2 of die, the partitions as black boxes) took 3,260 s on this machine, and its
# equivalence and mutant runs half an hour each; every tool time-out is multiplied by this factor.
patience = 4

# Release 1.2: the release RTL with the patches of eco/ (build/eco/src), synthesized and laid out in build/eco with
# the release's stage rules and settings, on the views of the partition laid out there.
[files]
synth = "build/eco/neiva_demod/1_synth.v"
odb = "build/eco/neiva_demod/final.odb"
gds = "build/eco/neiva_demod/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neiva_demod/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neiva_demod/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "demod_part"
lef = "build/eco/demod_part/views/demod_part.lef"
gds = "build/eco/demod_part/final.gds"
lib = { slow = "build/eco/demod_part/views/demod_part_slow.lib", typical = "build/eco/demod_part/views/demod_part_typ.lib", fast = "build/eco/demod_part/views/demod_part_fast.lib" }
report = "build/signoff/demod_part_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after global placement"

# CLOCK DOMAIN CROSSINGS
# Settings move from ring_clk to clk and status from clk to ring_clk by request and acknowledge handshakes.
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs, which the func SDC leaves untimed for setup; in mode func scan_en is 0 and the partitions' first scan flops take their D inputs, so scan_in is read only in mode shift, where it is timed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_settings.acknowledge_q_sg13g2_dfrbpq_1_Q", "u_ring_node.u_settings.loaded_q_sg13g2_dfrbpq_1_Q", "u_ring_node.u_settings.request_q_sg13g2_dfrbpq_1_Q", "u_ring_node.u_settings.ring_loaded_q_sg13g2_dfrbpq_1_Q", "u_ring_node.u_status.acknowledge_q_sg13g2_dfrbpq_1_Q", "u_ring_node.u_status.request_q_sg13g2_dfrbpq_1_Q"]
reason = "request, acknowledge and loaded flags of the settings and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_settings.hold_q*"]
reason = "settings held in ring_clk while the request is up; the clk copies (part_enable among them) load on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status.hold_q*"]
reason = "status held in clk while the request is up; the ring_clk copy loads on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
to = ["u_core_reset.stage1_q_sg13g2_dfrbpq_1_Q", "u_core_reset.stage2_q_sg13g2_dfrbpq_1_Q"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
to = ["u_ring_reset.stage1_q_sg13g2_dfrbpq_1_Q", "u_ring_reset.stage2_q_sg13g2_dfrbpq_1_Q"]
reason = "ring reset, asserted asynchronously and released through the two-flop reset synchronizer u_ring_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
modes = ["func"]
reason = "both raw resets go to every partition, which releases them through its own two-flop synchronizers (u_rst_core, u_rst_ring), checked at the partition level"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q_sg13g2_dfrbpq_1_Q", "u_ring_reset.stage2_q_sg13g2_dfrbpq_1_Q"]
modes = ["func"]
reason = "each domain's synchronized reset also clears the other side of the top node's settings handshake, and the ring reset the clk side of its status handshake, asserted asynchronously and released through the two-flop reset synchronizers u_ring_node.u_settings.u_ring_handshake_reset, u_ring_node.u_settings.u_core_handshake_reset and u_ring_node.u_status.u_core_handshake_reset"
