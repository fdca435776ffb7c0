BUILD_DIR ?= build
export BUILD_DIR

# build may be a link to a cache folder that a new machine lacks.
$(shell if [ -L $(BUILD_DIR) ]; then mkdir -p "$$(readlink $(BUILD_DIR))"; fi)
DESIGN := verdite_csc
RTL_FILES := $(sort $(wildcard rtl/*.sv))
STAMPS := $(BUILD_DIR)/stamps

.PHONY: all synth floorplan pdn scan place stitch cts route eco finish hold-fast early check-floorplan check-floorplan-fault FORCE
all: finish check-floorplan views

include tools/tools.mk
-include tools/sim.mk
include ci.mk
include checks.mk

# CONTENT STAMPS

# A stamp holds one hash over the names and contents of a stage's inputs, and is
# rewritten only when that hash changes, so a stage reruns on new content, not on
# new dates.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FLOW_COMMON := flow/settings.tcl flow/parasitics.tcl scripts/extract_rc.tcl constraints/$(DESIGN).func.sdc

$(STAMPS)/synth.sum: $(RTL_FILES) tools/synth.tcl constraints/$(DESIGN).func.sdc FORCE
	$(content_stamp)
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/synth/$(DESIGN).v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/pdn.sum: $(BUILD_DIR)/floorplan/floorplan.def flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/scan.sum: $(BUILD_DIR)/pdn/pdn.def flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/place.sum: $(BUILD_DIR)/scan/scan.def flow/place.tcl flow/regions.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)
LATE_COMMON := $(FLOW_COMMON) flow/stage_report.tcl flow/scenes.tcl constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).capture.sdc $(wildcard tools/layout_hooks.tcl)
$(STAMPS)/stitch.sum: $(BUILD_DIR)/place/placed.def flow/scan_stitch.tcl $(LATE_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/cts.sum: $(BUILD_DIR)/stitch/stitch.def flow/cts.tcl flow/sram_clocks.tcl constraints/$(DESIGN).shift.sdc $(LATE_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/route.sum: $(BUILD_DIR)/cts/cts.def flow/route.tcl $(LATE_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/eco.sum: $(BUILD_DIR)/route/route.def flow/eco.tcl $(LATE_COMMON) FORCE
	$(content_stamp)
$(STAMPS)/finish.sum: $(BUILD_DIR)/eco/eco.def flow/finish.tcl scripts/def_to_gds.py scripts/layout_png.py $(LATE_COMMON) FORCE
	$(content_stamp)

# STAGES

synth: $(BUILD_DIR)/synth/$(DESIGN).v
$(BUILD_DIR)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(dir $@)
	$(call synthesize,$(BUILD_DIR)/synth,$(RTL_FILES))

floorplan: $(BUILD_DIR)/floorplan/floorplan.def
$(BUILD_DIR)/floorplan/floorplan.def: $(STAMPS)/floorplan.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

pdn: $(BUILD_DIR)/pdn/pdn.def
$(BUILD_DIR)/pdn/pdn.def: $(STAMPS)/pdn.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/pdn.tcl,$(BUILD_DIR)/pdn/pdn.log)

scan: $(BUILD_DIR)/scan/scan.def
$(BUILD_DIR)/scan/scan.def: $(STAMPS)/scan.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/scan_swap.tcl,$(BUILD_DIR)/scan/scan_swap.log)

place: $(BUILD_DIR)/place/placed.def
$(BUILD_DIR)/place/placed.def: $(STAMPS)/place.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/place.tcl,$(BUILD_DIR)/place/place.log)
	@cat $(BUILD_DIR)/place/timing.rpt | sed -n '1,16p'

stitch: $(BUILD_DIR)/stitch/stitch.def
$(BUILD_DIR)/stitch/stitch.def: $(STAMPS)/stitch.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD_DIR)/stitch/stitch.log)
	@cat $(BUILD_DIR)/stitch/summary.txt

cts: $(BUILD_DIR)/cts/cts.def
$(BUILD_DIR)/cts/cts.def: $(STAMPS)/cts.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/cts.tcl,$(BUILD_DIR)/cts/cts.log)
	@cat $(BUILD_DIR)/cts/summary.txt

# Global routing and its repair alone, to judge a layout before detailed routing.
.PHONY: global-route
global-route: $(BUILD_DIR)/cts/cts.def
	@mkdir -p $(BUILD_DIR)/route
	ROUTE_GLOBAL_ONLY=1 $(call run_layout,flow/route.tcl,$(BUILD_DIR)/route/global.log)
	@grep -E '^global route|^after repair' $(BUILD_DIR)/route/global.log

route: $(BUILD_DIR)/route/route.def
$(BUILD_DIR)/route/route.def: $(STAMPS)/route.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/route.tcl,$(BUILD_DIR)/route/route.log)
	@cat $(BUILD_DIR)/route/summary.txt

# The scripted ECO on the routed database: the last fixes, each cell and net listed
# in build/eco/changes.rpt. Later metal fixes start from here.
eco: $(BUILD_DIR)/eco/eco.def
$(BUILD_DIR)/eco/eco.def: $(STAMPS)/eco.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/eco.tcl,$(BUILD_DIR)/eco/eco.log)
	@cat $(BUILD_DIR)/eco/summary.txt

# GDS AND PICTURE

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT = klayout -zz

finish: $(BUILD_DIR)/finish/final.gds $(BUILD_DIR)/finish/layout.png
$(BUILD_DIR)/finish/final.def: $(STAMPS)/finish.sum
	@mkdir -p $(dir $@)
	$(call run_layout,flow/finish.tcl,$(BUILD_DIR)/finish/finish.log)
	@cat $(BUILD_DIR)/finish/summary.txt
$(BUILD_DIR)/finish/final.gds: $(BUILD_DIR)/finish/final.def scripts/def_to_gds.py
	$(KLAYOUT) -rd def_file=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref \
	    -r scripts/def_to_gds.py > $(BUILD_DIR)/finish/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/finish/gds.log; exit 1; }
	@tail -1 $(BUILD_DIR)/finish/gds.log

# The picture is drawn from the placement, with cell sizes from the same LEFs as
# the layout.
MACRO_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACRO_MASTERS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))
$(BUILD_DIR)/finish/layout.png: $(BUILD_DIR)/finish/final.def $(PICTURE_LEFS) scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --png $@ --width 1800 \
	    > $(BUILD_DIR)/finish/png.log 2>&1 || { tail -20 $(BUILD_DIR)/finish/png.log; exit 1; }
	@tail -1 $(BUILD_DIR)/finish/png.log

# The clock tree stage's placement with global routing's overflowed gcell edges.
.PHONY: congestion-picture
congestion-picture: $(BUILD_DIR)/cts/cts.def
	$(PYTHON_EXE) scripts/layout_png.py --def $< $(addprefix --lef ,$(PICTURE_LEFS)) --png $(BUILD_DIR)/route/congestion.png \
	    --width 1800 --congestion $(BUILD_DIR)/route/congestion_repair.rpt

# Hold at the fast corner, in a session of its own with only the fast libraries.
hold-fast: $(BUILD_DIR)/finish/final.def
	for mode in func shift; do \
	    HOLD_MODE=$$mode BUILD_DIR=$(BUILD_DIR) openroad -exit -no_init -no_splash -threads 8 scripts/hold_fast.tcl \
	        > $(BUILD_DIR)/finish/hold_fast_$$mode.log 2>&1 || { tail -20 $(BUILD_DIR)/finish/hold_fast_$$mode.log; exit 1; }; \
	    tail -2 $(BUILD_DIR)/finish/hold_fast_$$mode.log; \
	done

# SIGN-OFF, EARLY

early: $(BUILD_DIR)/place/placed.def
	signoff run signoff/$(DESIGN).toml --early $<

# FLOORPLAN CHECKS

CHECK_FLOORPLAN = openroad -exit -no_init -no_splash -threads 8 scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place/placed.def
	CHECK_DEF=$< $(CHECK_FLOORPLAN)

# The fault case breaks the outline, the aspect, the utilization, a halo, a macro's
# facing, pin sides and layers, the south order, TopMetal2, the scan swap and a gated
# group's region. The check must exit with 1 and name every one of those faults.
FAULT_CASE := tests/cases/floorplan_fault
check-floorplan-fault: $(BUILD_DIR)/place/placed.def
	@mkdir -p $(BUILD_DIR)
	@CHECK_DEF=$(FAULT_CASE)/placed.def CHECK_NETLIST=$(FAULT_CASE)/synth.v $(CHECK_FLOORPLAN) > $(BUILD_DIR)/check_floorplan_fault.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_floorplan ended with $$status on the fault case, not 1"; exit 1; fi; \
	missing=$$(grep -F -x -v -f $(BUILD_DIR)/check_floorplan_fault.log $(FAULT_CASE)/expected.txt); \
	if [ -n "$$missing" ]; then echo "check_floorplan missed:"; echo "$$missing"; exit 1; fi; \
	echo "check_floorplan refused the fault case as expected"
	@awk '/^    - g_lane\\\[0\\\]\.u_lane\.u_line_buffer\.u_macro RM_/ { $$8 = $$8 - 7560 } { print }' \
	    $(BUILD_DIR)/place/placed.def > $(BUILD_DIR)/check_floorplan_stack_fault.def
	@CHECK_DEF=$(BUILD_DIR)/check_floorplan_stack_fault.def scripts/expect_failure.sh check_floorplan_stack \
	    $(FAULT_CASE)/stack_expected.txt $(BUILD_DIR)/check_floorplan_stack_fault.log $(CHECK_FLOORPLAN)

# SUPPLY FEED POINTS

# Sign-off feeds each rail where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps (integration notes, Power grid). The generated file is committed.
.PHONY: power-sources
power-sources: $(BUILD_DIR)/finish/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< signoff/$(DESIGN).power.toml
