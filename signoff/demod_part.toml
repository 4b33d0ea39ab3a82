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
