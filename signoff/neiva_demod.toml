include = "signoff/neiva_demod.limits.toml"
design = "design.json"

[files]
synth = "build/neiva_demod/1_synth.v"
odb = "build/neiva_demod/final.odb"
gds = "build/neiva_demod/final.gds"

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
lef = "build/demod_part/views/demod_part.lef"
gds = "build/demod_part/final.gds"
lib = { slow = "build/demod_part/views/demod_part_slow.lib", typical = "build/demod_part/views/demod_part_typ.lib", fast = "build/demod_part/views/demod_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched after global placement"
