include = "signoff/twb.limits.toml"
design = "design.json"

[files]
synth = "build/twb/synth.v"
def = "build/twb/final.def"
gds = "build/twb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
