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

# SHIFT-MODE PORT BUDGETS

# The specification gives port delays without a mode. Shift keeps the functional
# budgets on the functional ports, and scan ports get a quarter of the 40 ns period.
[[timing.port]]
name = "cam_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "msg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "alarm"
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
optional = true

# DECKS

# Over 10,000 cells a release runs the main rules alone, and so does every run here.
[decks]
extra_rules = false
