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

# HAND-OFF VIEWS

# The text views are committed by make views-update and must equal what make
# views builds from the final layout.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"

[[rebuilt]]
committed = "doc/pin_order.txt"
built = "build/views/verdite_csc.pin_order.txt"

# SHIFT-MODE PORT BUDGETS

# The specification gives port delays without a mode. Shift keeps the functional
# budgets on the functional ports. Scan ports get half the period in function and
# a quarter of the 40 ns period in shift.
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
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
optional = true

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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_inbound.read_gray", "u_link.u_inbound.write_gray", "u_link.u_outbound.read_gray", "u_link.u_outbound.write_gray"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_link_core_reset.second"]
reason = "the core side's link reset is passed to the fabric side as a level through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_link.u_fabric_reset.first", "u_link.u_fabric_reset.second", "u_link.u_link_core_reset.first", "u_link.u_link_core_reset.second", "u_link.u_link_fabric_reset.first", "u_link.u_link_fabric_reset.second"]
reason = "the link resets as a unit: either reset pin is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_link.u_link_core_reset.first", "u_link.u_link_core_reset.second", "u_link.u_link_fabric_reset.first", "u_link.u_link_fabric_reset.second"]
reason = "the core reset is released through a synchronizer, and joins the link's release in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_inbound.store"]
to = ["u_link.word_data", "u_link.word_last"]
reason = "inbound FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_outbound.store"]
to = ["u_link.out_data", "u_link.out_last"]
reason = "outbound FIFO words are read only below the synchronized write pointer"

# FAULTS

# Each own check passes on a clean copy and must refuse its fault, which damages
# one built file of the copy or patches one input. The floorplan check's target
# has the placement as a prerequisite, and the register copy check's has the
# final layout, and a copy with new dates would remake them, so their scripts are
# called directly. The other targets have no flow stage among their prerequisites.
# Once the project passes 3 GB, a copy holds only the large built files that this
# file names, so each fault lists under needs those that its check reads.

[[fault]]
name = "floorplan_bank_flipped"
build = "python3 tests/faults/damage_build.py floorplan build/place/placed.def"
command = "CHECK_DEF=build/place/placed.def openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl"
says = "on the north edge is MX, pins not facing south"
needs = ["build/place/placed.def"]

[[fault]]
name = "route_drc_markers"
build = "python3 tests/faults/damage_build.py route build/eco/summary.txt"
command = "make check-route"
says = "FAIL: router DRC markers 3, not listed in signoff/pending"

[[fault]]
name = "capture_hold_uncertainty"
patch = "tests/faults/capture_hold_uncertainty.patch"
command = "make check-capture-hold"
says = "FAIL: hold of verdite_csc.capture at the slow corner"
needs = ["build/finish/final.slow.spef", "build/finish/final.fast.spef"]

[[fault]]
name = "stage_two_loaded"
build = "python3 tests/faults/damage_build.py stage build/eco/eco.spef"
command = "make check-stage-balance"
says = "check_stage_balance: 1 failures"
needs = ["build/eco/eco.def", "build/eco/eco.spef"]

[[fault]]
name = "fanout_loads_merged"
build = "python3 tests/faults/damage_build.py fanout build/eco/eco.def"
command = "make check-fanout"
says = "front-end registers drive more than 16 sinks"
needs = ["build/eco/eco.def"]

[[fault]]
name = "topmetal2_strap"
build = "python3 tests/faults/damage_build.py topmetal2 build/finish/final.gds"
command = "make check-topmetal2"
says = "shapes on TopMetal2"

# The simulator's file list is written into the copy's build, because its default
# folder lies outside the build and other worktrees read it.
[[fault]]
name = "reset_x_out_valid"
patch = "tests/cases/reset_x_fault/csc_link.patch"
command = "make check-reset-x SIM_BUILD=build/checks/sim"
says = "FAIL: a control output is unknown after reset"

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/damage_build.py scan build/stitch/stitch.def build/stitch/scan_chains.txt"
command = "make check-scan-shift"
says = "check_scan_shift: chains fail in"
needs = ["build/stitch/stitch.def", "build/stitch/scan_chains.txt"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/damage_build.py lef build/views/verdite_csc.lef"
command = "make check-lef"
says = "FAIL: pin alarm differs"

# The Liberty check fails on the clean layout while its miss stands in
# signoff/pending, so its fault can't be judged and is left out until then. Its
# fault case runs with the own checks.
# [[fault]]
# name = "liberty_output_early"
# build = "python3 tests/faults/damage_build.py liberty build/views/verdite_csc_slow.lib"
# command = "make check-liberty"
# says = "FAIL: slow link_output late clock-to-output"
# needs = ["build/views/verdite_csc.v", "build/finish/final.slow.spef", "build/finish/final.fast.spef"]

[[fault]]
name = "chain_flops_swapped"
build = "python3 tests/faults/damage_build.py chains build/views/verdite_csc.scan_chains.txt"
command = "make check-chains"
says = "FAIL: chain 1: shift position 1 holds"
needs = ["build/views/verdite_csc.v"]

[[fault]]
name = "lane_tap_late"
patch = "tests/faults/lane_tap_late.patch"
command = "make check-lane-latency SIM_BUILD=build/checks/sim"
says = "FAIL: lane latency differs"

[[fault]]
name = "register_copy_data_moved"
build = "python3 tests/faults/damage_build.py copies build/finish/final.v build/stitch/register_copies.rpt"
command = """mkdir -p build/checks && python3 scripts/fold_register_copies.py \
    --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    build/finish/final.v build/stitch/register_copies.rpt build/checks/register_copies_folded.v"""
says = "pin D is on"
needs = ["build/finish/final.v"]
