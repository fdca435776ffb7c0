# OWN CHECKS

# Limits that the sign-off command does not measure. Each check reads what the
# build holds now and never starts a flow stage. A missing input fails.
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_TOOL ?= openroad
CHECK_THREADS := 4
CHECK_RUN = $(CHECK_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS)
PYTHON_EXE ?= python3

PLACED_DEF := $(BUILD_DIR)/place/placed.def
STITCHED_DEF := $(BUILD_DIR)/stitch/stitch.def
ROUTED_DEF := $(BUILD_DIR)/eco/eco.def
ROUTED_SPEF := $(BUILD_DIR)/eco/eco.slow.spef
routed = $(and $(wildcard $(ROUTED_DEF)),$(wildcard $(ROUTED_SPEF)))

OWN_CHECKS := check-floorplan check-route check-capture-hold check-stage-balance check-fanout check-topmetal2 check-reset-x check-scan-shift \
    check-lef check-lef-pins check-liberty check-chains check-lane-latency check-register-copies check-clock-gating \
    check-regions check-sram-clocks check-reset-delays
# The strict antenna deck takes over half an hour, so it runs as its own target and
# only its fault case joins the others.
OWN_FAULTS := $(addsuffix -fault,$(OWN_CHECKS)) run-record-fault power-table-fault check-antenna-strict-fault hold-gap-fault hold-causes-fault check-regions-good
# Runs of the top-level testbench kept outside sign-off's twelve, in both simulators.
FUNCTION_CHECKS := check-end-burst check-bursts check-bursts-fault check-repairs check-repairs-fault check-reset-crossing check-reset-crossing-fault \
    check-reset-window check-reset-window-fault

.PHONY: own-checks $(OWN_CHECKS) $(OWN_FAULTS)

# Every check and fault case runs, and the target fails if any of them does. A
# check whose miss stands in tb/pending under its target's name is open.
own-checks:
	@failed=""; open=""; \
	for target in $(OWN_CHECKS) $(OWN_FAULTS) $(FUNCTION_CHECKS); do \
	    echo "== $$target"; \
	    if ! $(MAKE) --no-print-directory $$target; then \
	        if grep -q "^$$target[[:space:]]" tb/pending; then open="$$open $$target"; else failed="$$failed $$target"; fi; \
	    fi; \
	done; \
	if [ -n "$$open" ]; then echo "own checks open, listed in tb/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# STAGE BALANCE

# The routed layout with its parasitics once both exist, the placed one before.
STAGE_DEF ?= $(if $(routed),$(ROUTED_DEF),$(PLACED_DEF))
STAGE_SPEF ?= $(if $(routed),$(ROUTED_SPEF))
STAGE_SDC ?= constraints/$(DESIGN).func.sdc

check-stage-balance:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(STAGE_DEF) CHECK_SPEF=$(STAGE_SPEF) CHECK_SDC=$(STAGE_SDC) $(CHECK_RUN) scripts/check_stage_balance.tcl \
	    > $(CHECKS_DIR)/stage_balance.log 2>&1; status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/stage_balance.log; exit $$status

check-stage-balance-fault:
	@CHECK_DEF=tests/cases/stage_balance_fault/placed.def CHECK_SDC=tests/cases/stage_balance_fault/constraints.sdc \
	    scripts/expect_failure.sh check_stage_balance tests/cases/stage_balance_fault/expected.txt \
	    $(CHECKS_DIR)/stage_balance_fault.log $(CHECK_RUN) scripts/check_stage_balance.tcl

# REGISTER FANOUT

FANOUT_DEF ?= $(firstword $(wildcard $(ROUTED_DEF) $(BUILD_DIR)/cts/cts.def $(STITCHED_DEF)) $(PLACED_DEF))

check-fanout:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(FANOUT_DEF) $(CHECK_RUN) scripts/check_fanout.tcl > $(CHECKS_DIR)/fanout.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/fanout.log; exit $$status

check-fanout-fault:
	@CHECK_DEF=tests/cases/fanout_fault/placed.def \
	    scripts/expect_failure.sh check_fanout tests/cases/fanout_fault/expected.txt \
	    $(CHECKS_DIR)/fanout_fault.log $(CHECK_RUN) scripts/check_fanout.tcl

# REGISTER COPIES

# The stitch stage copies lane registers with many sinks. For the equivalence
# proof each copy is checked against its original (the same cell apart from drive
# strength, and D, clock, reset and scan enable from the same sources through
# buffers and inverters) and folded into it, so that the final netlist pairs one
# to one with the synthesized one. The fault case moves a copy's D and inverts a
# copy's clock, among others, and must be refused.
FINAL_NETLIST := $(BUILD_DIR)/finish/final.v
REGISTER_COPIES := $(BUILD_DIR)/stitch/register_copies.rpt
FOLDED_NETLIST := $(BUILD_DIR)/folded/final.v
STDCELL_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FOLD_COPIES = $(PYTHON_EXE) scripts/fold_register_copies.py --liberty $(STDCELL_SLOW_LIB)

$(FOLDED_NETLIST): $(BUILD_DIR)/finish/final.def $(REGISTER_COPIES) scripts/fold_register_copies.py
	@mkdir -p $(dir $@)
	@rm -f $@
	$(FOLD_COPIES) $(FINAL_NETLIST) $(REGISTER_COPIES) $@ > $(@D)/fold.log 2>&1; \
	    status=$$?; tail -3 $(@D)/fold.log; exit $$status

check-register-copies: $(FOLDED_NETLIST)
	@tail -1 $(<D)/fold.log

check-register-copies-fault:
	@scripts/expect_failure.sh fold_register_copies tests/cases/register_copies_fault/expected.txt \
	    $(CHECKS_DIR)/register_copies_fault.log $(FOLD_COPIES) tests/cases/register_copies_fault/final.v \
	    tests/cases/register_copies_fault/register_copies.rpt $(CHECKS_DIR)/register_copies_fault.v

# TOPMETAL2

TOPMETAL2_GDS ?= $(BUILD_DIR)/finish/final.gds

check-topmetal2:
	CHECK_GDS=$(TOPMETAL2_GDS) $(PYTHON_EXE) scripts/check_topmetal2.py

check-topmetal2-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) tests/cases/topmetal2_fault/make_gds.py $(CHECKS_DIR)/topmetal2_fault.gds
	@CHECK_GDS=$(CHECKS_DIR)/topmetal2_fault.gds \
	    scripts/expect_failure.sh check_topmetal2 tests/cases/topmetal2_fault/expected.txt \
	    $(CHECKS_DIR)/topmetal2_fault.log $(PYTHON_EXE) scripts/check_topmetal2.py

# STRICT ANTENNA DECK

# The kit's antenna deck takes a driver that only a higher metal joins as a diode
# for the whole net. The copy built here zeroes a layer's ratio only where a
# diffusion is joined up to that layer, and a ratio up to 1.1 times the rule's
# limit may stand (220 against 200). A run on the final GDS takes over half an
# hour, so a report newer than the GDS and the deck is read again, not rerun.
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR := $(CHECKS_DIR)/antenna
ANTENNA_DECK := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_GDS ?= $(BUILD_DIR)/finish/final.gds
ANTENNA_DEF ?= $(BUILD_DIR)/finish/final.def
ANTENNA_REPORT ?= $(ANTENNA_DIR)/final.lyrdb
ANTENNA_ALLOWED := 1.1
ANTENNA_TIMEOUT := 7200
ANTENNA_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
ANTENNA_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(ANTENNA_MACROS),$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)))
ANTENNA_RUN = timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd topcell=$(DESIGN) -rd threads=$(CHECK_THREADS)

# A kit deck that no longer takes every edit fails here, rather than passing as
# the lenient deck.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECK)
	@mkdir -p $(dir $@)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(<D)'|" $< > $@.next
	@grep -q "put('has_diode', 0)" $@.next && grep -q '{ "d" => diode, var =>' $@.next \
	    && grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.next && grep -q "^script_dir = '/" $@.next \
	    || { echo "FAIL: $< no longer takes the strict edits"; rm -f $@.next; exit 1; }
	@mv $@.next $@

check-antenna-strict: $(ANTENNA_DECK)
	@test -r $(ANTENNA_GDS) || { echo "FAIL: no GDS at $(ANTENNA_GDS)"; exit 2; }
	@if [ $(ANTENNA_REPORT) -nt $(ANTENNA_GDS) ] && [ $(ANTENNA_REPORT) -nt $(ANTENNA_DECK) ]; then \
	    echo "reading $(ANTENNA_REPORT) again, as it is newer than the GDS and the deck"; \
	else \
	    rm -f $(ANTENNA_REPORT); \
	    echo "strict antenna deck on $(ANTENNA_GDS), log $(ANTENNA_REPORT:.lyrdb=.log)"; \
	    $(ANTENNA_RUN) -rd input=$(ANTENNA_GDS) -rd report=$(abspath $(ANTENNA_REPORT)) > $(ANTENNA_REPORT:.lyrdb=.log) 2>&1 \
	        || { status=$$?; tail -5 $(ANTENNA_REPORT:.lyrdb=.log); echo "FAIL: the antenna deck ended with $$status"; exit 2; }; \
	fi
	@$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_REPORT) --summary $(ANTENNA_REPORT:.lyrdb=_summary.txt) \
	    --allowed $(ANTENNA_ALLOWED) --def $(ANTENNA_DEF) --lef $(ANTENNA_LEFS)

# Two gates on 300 um of Metal1 each. The deck must flag the one whose driver is
# joined on Metal2 alone, and pass the one joined on Metal1.
check-antenna-strict-fault: $(ANTENNA_DECK)
	@$(PYTHON_EXE) tests/cases/antenna_fault/make_gds.py $(ANTENNA_DIR)/fault.gds > /dev/null
	@$(ANTENNA_RUN) -rd input=$(ANTENNA_DIR)/fault.gds -rd report=$(abspath $(ANTENNA_DIR)/fault.lyrdb) \
	    > $(ANTENNA_DIR)/fault_deck.log 2>&1 || { tail -5 $(ANTENNA_DIR)/fault_deck.log; exit 1; }
	@scripts/expect_failure.sh check_antenna_strict tests/cases/antenna_fault/expected.txt $(ANTENNA_DIR)/fault.log \
	    $(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_DIR)/fault.lyrdb --summary $(ANTENNA_DIR)/fault_summary.txt \
	    --allowed $(ANTENNA_ALLOWED)

# PLACEMENT REGIONS

# Placement holds each unit to a region found from the placed macros and then
# releases it, so the layouts carry no regions. The check finds them again from
# the macros, rows and the settings in flow/settings.tcl, must find placement's
# logged regions, and fails a unit with over 5% of its cell area outside its
# region. The finalizer's region starts at the west edge in placement's log, which
# must lie within 5% of the area that the check bisects from the DEF's finalizer
# cells, since cells are resized after placement. A region whose cells, the
# flow's own included, fill more than region_ceiling of it fails on the placed and
# the final layout. A tap net is each net from a tap port through its buffers into
# the lane, and one longer than the lane region's depth plus the tap's pin span
# fails. Release 2.0's tap and line buffer nets and release 2.1's back-end nets
# are printed beside this layout's.
REGIONS_LEFS = $(ANTENNA_LEFS)
REGIONS_FIGURES := tests/cases/regions/release_2_0.txt
REGIONS_BACK_END_FIGURES := tests/cases/regions/release_2_1.txt
CHECK_REGIONS = python3 scripts/check_regions.py --lef $(REGIONS_LEFS) --figures $(REGIONS_FIGURES) \
    --back-end-figures $(REGIONS_BACK_END_FIGURES)

.PHONY: check-regions check-regions-fault check-regions-good regions-reference regions-back-end-reference regions-fault-case
check-regions:
	@status=0; for layout in $(PLACED_DEF) $(FINAL_DEF); do \
	    $(CHECK_REGIONS) --place-log $(BUILD_DIR)/place/place.log $$layout || status=1; echo; done; exit $$status

# Sampled cells of every unit with the tap and line buffer nets and some back-end
# nets, unmoved in the good case and with lane 4's cells in the north band over
# its column in the fault. Both keep every finalizer cell, since its region is
# bisected from them without a placement log, and the fault fills the finalizer's
# region past the ceiling with buffers.
check-regions-fault:
	@scripts/expect_failure.sh check_regions tests/cases/regions_fault/expected.txt $(CHECKS_DIR)/regions_fault.log \
	    $(CHECK_REGIONS) tests/cases/regions_fault/fault.def

check-regions-good:
	@$(CHECK_REGIONS) tests/cases/regions_fault/sample.def

regions-fault-case:
	python3 tests/cases/regions_fault/make_def.py $(PLACED_DEF) --lef $(REGIONS_LEFS)

# Release 2.0's tap and line buffer nets, from its final DEF (REFERENCE_DEF=).
regions-reference:
	@test -n "$(REFERENCE_DEF)" || { echo "name release 2.0's final DEF, as in make regions-reference REFERENCE_DEF=path/final.def"; exit 1; }
	python3 scripts/check_regions.py $(REFERENCE_DEF) --lef $(REGIONS_LEFS) --reference $(REGIONS_FIGURES) \
	    --label "release 2.0's final DEF (route-19, tag v2.0)"

# Release 2.1's back-end nets, from its final DEF (REFERENCE_DEF=).
regions-back-end-reference:
	@test -n "$(REFERENCE_DEF)" || { echo "name release 2.1's final DEF, as in make regions-back-end-reference REFERENCE_DEF=path/final.def"; exit 1; }
	python3 scripts/check_regions.py $(REFERENCE_DEF) --lef $(REGIONS_LEFS) --back-end-reference $(REGIONS_BACK_END_FIGURES) \
	    --label "release 2.1's final DEF (route-20, tag v2.1)"

# SCAN SHIFT NETLIST

SCAN_DEF ?= $(STITCHED_DEF)
SCAN_CHAINS ?= $(BUILD_DIR)/stitch/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/scan_shift/stitched.v

$(CHECKS_DIR)/scan_shift/stitched.v: FORCE
	@mkdir -p $(dir $@)
	CHECK_DEF=$(SCAN_DEF) CHECK_NETLIST=$@ $(CHECK_RUN) scripts/write_netlist.tcl > $(dir $@)/write_netlist.log 2>&1 \
	    || { tail -5 $(dir $@)/write_netlist.log; exit 1; }

include tools/checks.mk

# ROUTED DATABASE

# Overflow, router DRC markers, wiring faults, unrouted nets and negative slack of
# the route and the ECO fail unless tb/pending lists them.
check-route:
	@python3 scripts/check_route.py $(BUILD_DIR)/route/summary.txt $(BUILD_DIR)/eco/summary.txt tb/pending

check-route-fault:
	@scripts/expect_failure.sh check_route tests/cases/route_fault/expected.txt $(CHECKS_DIR)/route_fault.log \
	    python3 scripts/check_route.py tests/cases/route_fault/summary.txt tests/cases/route_fault/eco_summary.txt \
	    tests/cases/route_fault/pending

# HAND-OFF PIN ORDER

pin-order: $(BUILD_DIR)/finish/final.def
	python3 scripts/pin_order.py $< doc/pin_order.txt

# SIGN-OFF

# Every stage from a clean checkout to GDS and the views, the sign-off command in
# full, then the checks it does not make. SIGNOFF_ARGS passes options such as
# --record or --release. The own checks run whatever the verdict, and the target
# fails if any part fails.
.PHONY: signoff pin-order
signoff: finish views
	@{ signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(DESIGN); \
	    echo $$? > $(BUILD_DIR)/signoff.status; } | tee $(BUILD_DIR)/signoff.log
	@$(MAKE) --no-print-directory own-checks; checks=$$?; \
	    status=$$(cat $(BUILD_DIR)/signoff.status); \
	    echo "sign-off command exit $$status, own checks exit $$checks"; \
	    [ $$status -eq 0 ] && [ $$checks -eq 0 ]

# HAND-OFF VIEWS

# LEF, Liberty at the slow and fast corners and the SDC of each mode come from
# sessions of the place-and-route tool, the pin and chain order from scripts.
# GDS, netlist and parasitics are copied. The text views are committed under
# views/ (make views-update) and sign-off compares them with these.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_MODES := func shift capture
VIEW_TEXT := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(addprefix $(DESIGN).,$(addsuffix .sdc,$(VIEW_MODES))) \
    $(DESIGN).pin_order.txt $(DESIGN).scan_chains.txt

.PHONY: views views-update
# Four threads a session, for the views alone and not the stages they wait on.
views: private LAYOUT_THREADS := 4
views: $(BUILD_DIR)/finish/final.gds scripts/abstract_lef.py scripts/chain_order.py scripts/pin_order.py
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)/work
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(call run_layout,flow/views.tcl,$(VIEW_DIR)/work/views_$$corner.log) || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode $(call run_layout,flow/view_sdc.tcl,$(VIEW_DIR)/work/sdc_$$mode.log) || exit 1; \
	done
	python3 scripts/pin_order.py $(BUILD_DIR)/finish/final.def $(VIEW_DIR)/$(DESIGN).pin_order.txt
	python3 scripts/chain_order.py $(BUILD_DIR)/stitch/scan_chains.txt $(VIEW_DIR)/$(DESIGN).scan_chains.txt
	cp $(BUILD_DIR)/finish/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/finish/final.v $(VIEW_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/finish/final.slow.spef $(VIEW_DIR)/$(DESIGN).slow.spef
	cp $(BUILD_DIR)/finish/final.fast.spef $(VIEW_DIR)/$(DESIGN).fast.spef
	@ls -l $(VIEW_DIR) | grep -v ' work$$'

views-update: views
	mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_TEXT)) views/
	cp $(VIEW_DIR)/$(DESIGN).pin_order.txt doc/pin_order.txt

# VIEWS AGAINST THE BLOCK

# The views are checked as built by make views, against the final layout.
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SITE_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef

check-lef:
	@python3 scripts/check_lef.py --lef $(VIEW_DIR)/$(DESIGN).lef --def $(BUILD_DIR)/finish/final.def --sites $(SITE_LEFS)

check-lef-fault:
	@scripts/expect_failure.sh check_lef tests/cases/lef_fault/expected.txt $(CHECKS_DIR)/lef_fault.log \
	    python3 scripts/check_lef.py --lef tests/cases/lef_fault/block.lef --def tests/cases/lef_fault/block.def --sites $(SITE_LEFS)

# Release 3.1 has a larger die than 3.0, so its pins move, but every pin keeps its
# name, direction, layers, die edge and order along that edge as in release 3.0.
# Supply pins keep their names, directions and layers, and their shapes are not
# compared. The fault case is 2.1's LEF with two taps swapped, a pin on another
# layer and another on another edge, a direction changed, a pin renamed and VSS an
# input, against 2.1's own LEF.
PINS_LEF := f54fefd:views/$(DESIGN).lef
PINS_FAULT_LEF := 072fafa:views/$(DESIGN).lef
check-lef-pins:
	@python3 scripts/compare_pins.py $(PINS_LEF) $(VIEW_DIR)/$(DESIGN).lef

check-lef-pins-fault:
	@mkdir -p $(CHECKS_DIR)
	@git show $(PINS_FAULT_LEF) | sed -f tests/cases/lef_pins_fault/faults.sed > $(CHECKS_DIR)/lef_pins_fault.lef
	@scripts/expect_failure.sh check_lef_pins tests/cases/lef_pins_fault/expected.txt $(CHECKS_DIR)/lef_pins_fault.log \
	    python3 scripts/compare_pins.py $(PINS_FAULT_LEF) $(CHECKS_DIR)/lef_pins_fault.lef

# Every signal pin's move from 3.0's LEF to the built one, for the release notes.
# The table is refused unless the pin check passes. PIN_MOVES_LEF names another LEF.
.PHONY: pin-moves
PIN_MOVES_LEF ?= $(VIEW_DIR)/$(DESIGN).lef
pin-moves:
	python3 scripts/pin_moves.py $(PINS_LEF) $(PIN_MOVES_LEF) doc/pin_moves.rst

# Release 2.0 is a drop-in for 1.1, so its LEF keeps 1.1's size, pins and
# obstructions. Only the pins' antenna figures follow the new layout's wires. The
# fault case moves the alarm pin by one site. Both targets are kept to rebuild 2.1
# and are not among the own checks.
RELEASED_LEF := c03c6e9:views/$(DESIGN).lef
.PHONY: check-lef-released check-lef-released-fault
check-lef-released:
	@python3 scripts/compare_lef.py $(RELEASED_LEF) $(VIEW_DIR)/$(DESIGN).lef

check-lef-released-fault:
	@mkdir -p $(CHECKS_DIR)
	@git show $(RELEASED_LEF) | sed 's/RECT  3903.26 0 3903.46 0.72 ;/RECT  3903.74 0 3903.94 0.72 ;/' > $(CHECKS_DIR)/lef_released_fault.lef
	@scripts/expect_failure.sh check_lef_released tests/cases/lef_released_fault/expected.txt $(CHECKS_DIR)/lef_released_fault.log \
	    python3 scripts/compare_lef.py $(RELEASED_LEF) $(CHECKS_DIR)/lef_released_fault.lef

# Each corner's model is timed in a wrapper and the routed block flat, each in a
# session of its own, under the functional constraints less their driving cells.
# The log lists every port, the output the worst of each kind.
LIBERTY_CORNERS = $(foreach corner,slow fast,$(corner):$(VIEW_DIR)/$(DESIGN)_$(corner).lib:$(BUILD_DIR)/finish/final.$(corner).spef)

check-liberty:
	@mkdir -p $(CHECKS_DIR)
	@scripts/check_liberty.sh $(CHECKS_DIR)/liberty $(BUILD_DIR)/finish/final.def $(VIEW_DIR)/$(DESIGN).v $(LIBERTY_CORNERS) \
	    > $(CHECKS_DIR)/liberty.log 2>&1; status=$$?; grep -v '^FAIL: .* ps$$' $(CHECKS_DIR)/liberty.log; exit $$status

# The fault case is the slow model with a late alarm arc and a cam_pixels[0]
# setup each 100 ps short, and msg_in_ready stripped of its arcs.
check-liberty-fault:
	@mkdir -p $(CHECKS_DIR)/liberty_fault
	@python3 tests/cases/liberty_fault/make_lib.py $(VIEW_DIR)/$(DESIGN)_slow.lib $(CHECKS_DIR)/liberty_fault/$(DESIGN)_slow.lib
	@scripts/expect_failure.sh check_liberty tests/cases/liberty_fault/expected.txt $(CHECKS_DIR)/liberty_fault.log \
	    scripts/check_liberty.sh $(CHECKS_DIR)/liberty_fault $(BUILD_DIR)/finish/final.def $(VIEW_DIR)/$(DESIGN).v \
	    slow:$(CHECKS_DIR)/liberty_fault/$(DESIGN)_slow.lib:$(BUILD_DIR)/finish/final.slow.spef

# CAPTURE-MODE HOLD

# In capture (test_mode 1, scan_en 0) the link's crossings are paths inside
# core_clk, which neither func nor shift times. Hold is checked at both corners.
FINAL_DIR ?= $(BUILD_DIR)/finish
FINAL_DEF := $(FINAL_DIR)/final.def
FINAL_SPEF = $(FINAL_DIR)/final.$(1).spef

check-capture-hold:
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
	    HOLD_CORNER=$$corner HOLD_SDC=constraints/$(DESIGN).capture.sdc CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_DIR)/final.$$corner.spef \
	        $(CHECK_RUN) scripts/check_hold.tcl > $(CHECKS_DIR)/capture_hold_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(ok|FAIL)' $(CHECKS_DIR)/capture_hold_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

check-capture-hold-fault:
	@HOLD_CORNER=fast HOLD_SDC=tests/cases/hold_fault/capture_tight.sdc CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(call FINAL_SPEF,fast) \
	    scripts/expect_failure.sh check_hold tests/cases/hold_fault/expected.txt \
	    $(CHECKS_DIR)/capture_hold_fault.log $(CHECK_RUN) scripts/check_hold.tcl

# CLOCK GATING

# Registers whose clock passes a clock gate, by unit and group, on the synthesized
# and the final netlist. Below 95% of all registers fails. The full reports, with
# every ungated group, are kept under the checks folder.
GATING_NETLISTS := synth:$(BUILD_DIR)/synth/$(DESIGN).v final:$(BUILD_DIR)/finish/final.v

check-clock-gating:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for pair in $(GATING_NETLISTS); do \
	    stage=$${pair%%:*}; report=$(CHECKS_DIR)/clock_gating_$$stage.txt; \
	    $(PYTHON_EXE) scripts/clock_gating.py $${pair#*:} > $$report 2>&1 || status=1; \
	    echo "$$stage netlist (report $$report)"; \
	    sed -n '/^unit /,/^all /p; /^behind a clock gate/p; /^FAIL/p; /^ok/p' $$report; \
	done; exit $$status

# Seven registers of which four are gated, with a clock mux, a register copy and
# one of each fault that the reader must refuse.
check-clock-gating-fault:
	@scripts/expect_failure.sh clock_gating tests/cases/clock_gating_fault/expected.txt \
	    $(CHECKS_DIR)/clock_gating_fault.log $(PYTHON_EXE) scripts/clock_gating.py tests/cases/clock_gating_fault/netlist.v

# RUN RECORD

# Timing excerpts of a sign-off run: its own reports, our sessions on its layout and
# parasitics, and a copy of the layout picture beside the record.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN)
RUN_PICTURE ?= $(BUILD_DIR)/finish/layout.png

.PHONY: run-record
run-record:
	@test -n "$(RUN)" || { echo "name the run, as in make run-record RUN=signoff-6"; exit 1; }
	$(PYTHON_EXE) scripts/run_record.py $(SIGNOFF_OUT) $(RUN) --picture $(RUN_PICTURE) --sta "$(CHECK_RUN)" \
	    --work $(BUILD_DIR)/record/$(RUN) --output runs/$(RUN).timing.rst

# The fault case has a cut setup report, a missing figure and missing reports.
run-record-fault:
	@scripts/expect_failure.sh run_record tests/cases/run_record_fault/expected.txt $(CHECKS_DIR)/run_record_fault.log \
	    $(PYTHON_EXE) scripts/run_record.py tests/cases/run_record_fault/signoff fault \
	    --picture tests/cases/run_record_fault/layout.png --work $(CHECKS_DIR)/run_record_fault \
	    --output $(CHECKS_DIR)/run_record_fault/fault.timing.rst

# POWER BY GROUP AND UNIT

# The power of a sign-off run by group and by unit, from its instance list and the
# final netlist of the layout that it signed off. Both tables must sum to the
# report's total.
POWER_NETLIST ?= $(BUILD_DIR)/finish/final.v
POWER_RUN ?= $(notdir $(SIGNOFF_OUT))

.PHONY: power-table
power-table:
	$(PYTHON_EXE) scripts/power_groups.py $(SIGNOFF_OUT) $(POWER_NETLIST) --run "$(POWER_RUN)" \
	    --output $(BUILD_DIR)/record/power_groups.rst

# An instance list with an unparsed line and rows that do not sum to the report,
# and a cell whose name gives no unit or kind.
power-table-fault:
	@scripts/expect_failure.sh power_groups tests/cases/power_table_fault/expected.txt $(CHECKS_DIR)/power_table_fault.log \
	    $(PYTHON_EXE) scripts/power_groups.py tests/cases/power_table_fault/signoff tests/cases/power_table_fault/final.v \
	    --output $(CHECKS_DIR)/power_table_fault.rst

# HOLD BUFFERS BY CAUSE

# Every hold<N> buffer of a final layout is counted under the first cause that it
# serves, at the fast corner on the minimum-RC parasitics. The func session writes
# its paths, and the shift session adds its own and writes the table. HOLD_DEF,
# HOLD_SPEF and HOLD_RUN name another layout, such as a release's.
HOLD_DEF ?= $(BUILD_DIR)/finish/final.def
HOLD_SPEF ?= $(BUILD_DIR)/finish/final.fast.spef
HOLD_RUN ?= build
HOLD_OUTPUT ?= $(BUILD_DIR)/record/hold_causes.rst
HOLD_WORK ?= $(BUILD_DIR)/record/hold_causes
HOLD_CAUSES = HOLD_DEF=$(HOLD_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_RUN="$(HOLD_RUN)" HOLD_OUTPUT=$(HOLD_OUTPUT) \
    HOLD_WORK=$(HOLD_WORK) $(CHECK_RUN) scripts/hold_causes.tcl

.PHONY: hold-causes hold-causes-fault
hold-causes:
	@mkdir -p $(HOLD_WORK)
	@for mode in func shift; do \
	    HOLD_MODE=$$mode $(HOLD_CAUSES) > $(HOLD_WORK)/$$mode.log 2>&1; status=$$?; \
	    grep -v '^\[INFO' $(HOLD_WORK)/$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# Four buffers of known causes and two that fit none: one fed by a tie cell and
# reaching only a gate with no load, and a NAND named hold6. The shift session
# must name both and write no table.
HOLD_FAULT_CASE := tests/cases/hold_causes_fault
HOLD_FAULT = HOLD_DEF=$(HOLD_FAULT_CASE)/placed.def HOLD_SPEF=$(HOLD_FAULT_CASE)/placed.spef \
    HOLD_WORK=$(CHECKS_DIR)/hold_causes_fault HOLD_OUTPUT=$(CHECKS_DIR)/hold_causes_fault/hold_causes.rst

hold-causes-fault:
	@mkdir -p $(CHECKS_DIR)/hold_causes_fault
	@rm -f $(CHECKS_DIR)/hold_causes_fault/hold_causes.rst
	@HOLD_MODE=func HOLD_SDC=$(HOLD_FAULT_CASE)/func.sdc $(HOLD_FAULT) $(CHECK_RUN) scripts/hold_causes.tcl \
	    > $(CHECKS_DIR)/hold_causes_fault/func.log 2>&1 || { tail -5 $(CHECKS_DIR)/hold_causes_fault/func.log; exit 1; }
	@HOLD_MODE=shift HOLD_SDC=$(HOLD_FAULT_CASE)/shift.sdc $(HOLD_FAULT) \
	    scripts/expect_failure.sh hold_causes $(HOLD_FAULT_CASE)/expected.txt \
	    $(CHECKS_DIR)/hold_causes_fault/shift.log $(CHECK_RUN) scripts/hold_causes.tcl
	@test ! -e $(CHECKS_DIR)/hold_causes_fault/hold_causes.rst || { echo "hold_causes wrote a table for its fault case"; exit 1; }

# HOLD, FLOW AGAINST SIGN-OFF

# The ECO stage's view of hold at the fast corner against sign-off's on the same
# layout, endpoint by endpoint. The ECO stage's hold margin comes from this gap.
HOLD_GAP_FLOW ?= $(BUILD_DIR)/eco/hold_fast_func.txt
HOLD_GAP_SIGNOFF ?= $(SIGNOFF_OUT)/timing/func/fast_1p32V_m40C/sta.tsv

.PHONY: hold-gap hold-gap-fault
hold-gap:
	@mkdir -p $(BUILD_DIR)/record
	python3 scripts/hold_gap.py $(HOLD_GAP_FLOW) $(HOLD_GAP_SIGNOFF) --run "$(POWER_RUN)" \
	    --output $(BUILD_DIR)/record/hold_gap.rst

# A flow report with a line that the script can't read.
hold-gap-fault:
	@scripts/expect_failure.sh hold_gap tests/cases/hold_gap_fault/expected.txt $(CHECKS_DIR)/hold_gap_fault.log \
	    python3 scripts/hold_gap.py tests/cases/hold_gap_fault/flow.txt tests/cases/hold_gap_fault/sta.tsv --run fault

# SRAM CLOCKS

# Every SRAM read path of the final layout keeps a clock skew at or below zero
# as the setup check takes it (CRPR removed), at the slow corner on maximum RC.
# The fault case moves lane 2's line buffer clock pin behind a new buffer on the
# leaf of its worst capture register in the same layout. SRAM_CLOCKS_DEF and
# SRAM_CLOCKS_SPEF name another layout, such as a release's.
SRAM_CLOCKS_DEF ?= $(FINAL_DEF)
SRAM_CLOCKS_SPEF ?= $(call FINAL_SPEF,slow)
SRAM_CLOCKS_SDC ?= constraints/$(DESIGN).func.sdc
SRAM_CLOCKS_INPUTS = CHECK_DEF=$(SRAM_CLOCKS_DEF) CHECK_SPEF=$(SRAM_CLOCKS_SPEF) CHECK_SDC=$(SRAM_CLOCKS_SDC)

check-sram-clocks:
	@mkdir -p $(CHECKS_DIR)
	@$(SRAM_CLOCKS_INPUTS) $(CHECK_RUN) scripts/check_sram_clocks.tcl > $(CHECKS_DIR)/sram_clocks.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/sram_clocks.log; exit $$status

check-sram-clocks-fault:
	@$(SRAM_CLOCKS_INPUTS) CHECK_FAULT=tests/cases/sram_clock_fault/below_leaf.tcl \
	    scripts/expect_failure.sh check_sram_clocks tests/cases/sram_clock_fault/expected.txt \
	    $(CHECKS_DIR)/sram_clocks_fault.log $(CHECK_RUN) scripts/check_sram_clocks.tcl

# RESET CROSSINGS

# The link's reset crossing bench. The fault case runs it on a copy of the RTL in
# which either reset pin clears both sides of the link at once, between the
# edges of the other side's clock.
RESET_CROSSING_FAULT := $(CHECKS_DIR)/reset_crossing_fault
.PHONY: check-reset-crossing-fault
check-reset-crossing-fault:
	@rm -rf $(RESET_CROSSING_FAULT) && mkdir -p $(RESET_CROSSING_FAULT)
	@cp -r rtl $(RESET_CROSSING_FAULT)/rtl
	@sed -i 's/negedge local_rst_n)/negedge local_rst_n or negedge remote_rst_n)/; s/if (!local_rst_n)/if (!local_rst_n || !remote_rst_n)/' \
	    $(RESET_CROSSING_FAULT)/rtl/csc_shared_reset_sync.sv
	@grep -q 'negedge remote_rst_n' $(RESET_CROSSING_FAULT)/rtl/csc_shared_reset_sync.sv
	@scripts/expect_failure.sh check_reset_crossing tests/cases/reset_crossing_fault/expected.txt \
	    $(RESET_CROSSING_FAULT)/run.log bash -c '$(MAKE) --no-print-directory check-reset-crossing \
	    SRC_ROOT=$(RESET_CROSSING_FAULT) RESET_CROSSING_DIR=$(RESET_CROSSING_FAULT)/sim || exit 1'

# RESET DELAYS

# The latest edges of the link's reset windows on the final layout: each chain
# of synchronizers ends, with its periods and its delays at the slow corner,
# before the edge after the latest that the specification gives. The fault case
# makes every data path delay five times as long.
RESET_DELAYS_INPUTS = CHECK_DEF=$(BUILD_DIR)/finish/final.def CHECK_SPEF=$(BUILD_DIR)/finish/final.slow.spef
.PHONY: check-reset-delays check-reset-delays-fault
check-reset-delays: $(BUILD_DIR)/finish/final.def
	@mkdir -p $(CHECKS_DIR)
	@$(RESET_DELAYS_INPUTS) $(CHECK_RUN) scripts/check_reset_delays.tcl > $(CHECKS_DIR)/reset_delays.log 2>&1; \
	    status=$$?; grep -v '^\[INFO\|^read \|^wrote ' $(CHECKS_DIR)/reset_delays.log; exit $$status

check-reset-delays-fault: $(BUILD_DIR)/finish/final.def
	@$(RESET_DELAYS_INPUTS) CHECK_FAULT=tests/cases/reset_delays_fault/slow_layout.tcl \
	    scripts/expect_failure.sh check_reset_delays tests/cases/reset_delays_fault/expected.txt \
	    $(CHECKS_DIR)/reset_delays_fault.log $(CHECK_RUN) scripts/check_reset_delays.tcl

# RESET WINDOWS

# The edges of the link's reset windows in zero delay. The fault case runs the
# bench on a copy of the RTL whose core side leaves reset without waiting for
# the outbound pointer's clear.
RESET_WINDOW_FAULT := $(CHECKS_DIR)/reset_window_fault
.PHONY: check-reset-window-fault
check-reset-window-fault:
	@rm -rf $(RESET_WINDOW_FAULT) && mkdir -p $(RESET_WINDOW_FAULT)
	@cp -r rtl $(RESET_WINDOW_FAULT)/rtl
	@sed -i 's/^    assign link_core_rst_n = core_side_rst_n && outbound_clear_n;/    assign link_core_rst_n = core_side_rst_n;/' \
	    $(RESET_WINDOW_FAULT)/rtl/csc_link.sv
	@grep -q '^    assign link_core_rst_n = core_side_rst_n;' $(RESET_WINDOW_FAULT)/rtl/csc_link.sv
	@scripts/expect_failure.sh check_reset_window tests/cases/reset_window_fault/expected.txt \
	    $(RESET_WINDOW_FAULT)/run.log bash -c '$(MAKE) --no-print-directory check-reset-window \
	    SRC_ROOT=$(RESET_WINDOW_FAULT) RESET_WINDOW_DIR=$(RESET_WINDOW_FAULT)/sim || exit 1'
