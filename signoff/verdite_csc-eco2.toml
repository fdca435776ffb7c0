# Release 3.1: release 3.0 with the three-deep frame-end queue, lost-end counting
# and four pairing records, by a functional ECO on route-21. The limits are the
# block's, and the frozen table holds the layout to 3.0's.
include = ["signoff/verdite_csc.limits.toml", "signoff/verdite_csc.power.toml", "signoff/verdite_csc.common.toml",
           "signoff/verdite_csc-eco2.frozen.toml"]
name = "verdite_csc-eco2"
design = "eco/design.json"

[files]
synth = "build/eco2/synth/verdite_csc.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# RESET CROSSINGS

# Route-21's layout keeps release 3.0's link resets: the two pins are joined
# ahead of the link's reset synchronizer in each domain.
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

# ECO SIZE

# No released cell may move. The ECO adds 5,542 cells, removes 700 and reroutes
# 7,261 nets (the ECO 2 note, Size). The cell bounds leave a fifth over those.
# Sign-off counts every net whose wiring changed, neighbours that the router
# shifted included, which came to 1.57 times the rerouted nets in ECO 1, so the
# net bound leaves that much.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 6650

[[goal]]
figure = "cells_removed"
max = 840

[[goal]]
figure = "nets_rerouted"
max = 11400

# HAND-OFF VIEWS

# 3.1's Liberty, chain order and constraints are committed under views/eco2; LEF
# and pin order stay 3.0's.
[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/eco2/views/*.lib"

[[rebuilt]]
committed = "views/eco2/verdite_csc.scan_chains.txt"
built = "build/eco2/views/verdite_csc.scan_chains.txt"

[[rebuilt]]
committed = "views/verdite_csc.lef"
built = "build/eco2/views/verdite_csc.lef"

[[rebuilt]]
committed = "views/verdite_csc.pin_order.txt"
built = "build/eco2/views/verdite_csc.pin_order.txt"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built = "build/eco2/views/*.sdc"

[[rebuilt]]
committed = "signoff/verdite_csc-eco2.frozen.toml"
built = "build/eco2/frozen.toml"

# FAULTS

# Release 3.0's fault cases, since its checks stand for 3.1 too, and 3.1's own.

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
build = "python3 tests/faults/damage_build.py stage build/eco/eco.slow.spef"
command = "make check-stage-balance"
says = "check_stage_balance: 1 failures"
needs = ["build/eco/eco.def", "build/eco/eco.slow.spef"]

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

[[fault]]
name = "liberty_output_early"
build = "python3 tests/faults/damage_build.py liberty build/views/verdite_csc_slow.lib"
command = "make check-liberty"
says = "FAIL: slow link_output late clock-to-output"
needs = ["build/views/verdite_csc.v", "build/finish/final.slow.spef", "build/finish/final.fast.spef"]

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

[[fault]]
name = "gating_lane_ungated"
build = "python3 tests/faults/damage_build.py gating build/synth/verdite_csc.v"
command = "make check-clock-gating"
says = "of registers behind a clock gate, below 95%"
needs = ["build/synth/verdite_csc.v", "build/finish/final.v"]

[[fault]]
name = "regions_lane_lifted"
build = "python3 tests/faults/damage_build.py regions build/finish/final.def"
command = "make check-regions"
says = "of its cell area outside lanes_2"
needs = ["build/place/placed.def", "build/place/place.log", "build/finish/final.def"]

# The queue back at two deep in the patched copy: the bursts run must fail. The
# simulator's makefile is called directly, since a copy with new dates would
# remake the patched copy.
[[fault]]
name = "bursts_queue_two_deep"
build = "sed -i 's/QUEUE_DEPTH = 3;/QUEUE_DEPTH = 2;/' build/eco2/src/rtl/csc_sum_memory.sv"
command = """bash -c 'make --no-print-directory -f tools/sim.mk SRC_ROOT=build/eco2/src SIM_BUILD=build/checks/bursts_depth \
    RUN_NAMES=bursts bench-bursts || { grep "BENCH FAIL" build/checks/bursts_depth/logs/bursts.log; exit 1; }'"""
says = "missing verdict: channel 1 frame 6"
needs = ["build/eco2/src/rtl/csc_sum_memory.sv"]

[[fault]]
name = "release_def_byte_changed"
build = "sed -i '1s/^VERSION/version/' build/finish/final.def"
command = "make check-release-def"
says = "not the released 02434e4364c4b8bd7f377adae62a6a8e4e9f4c9ef9a094960c11b9f7a55e64cb"
needs = ["build/finish/final.def"]

[[fault]]
name = "eco2_lef_pin_moved"
build = "sed -i 's/RECT  3828.38 0 3828.58 0.72 ;/RECT  3828.86 0 3829.06 0.72 ;/' build/eco2/views/verdite_csc.lef"
command = "make eco2-check-lef"
says = "of the shapes differs (pin alarm)"
needs = ["build/eco2/views/verdite_csc.lef"]
