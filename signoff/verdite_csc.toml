include = "signoff/verdite_csc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/verdite_csc.v"
def = "build/finish/final.def"
gds = "build/finish/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/verdite_csc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verdite_csc.shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
