include = "signoff/demod_part.limits.toml"
design = "designs/demod_part.json"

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

# The top's memories, which the bench of the top around this partition needs.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
