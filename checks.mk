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
ROUTED_DEF := $(BUILD_DIR)/route/route.def
ROUTED_SPEF := $(BUILD_DIR)/route/route.spef
routed = $(and $(wildcard $(ROUTED_DEF)),$(wildcard $(ROUTED_SPEF)))

OWN_CHECKS := check-floorplan check-route check-capture-hold check-stage-balance check-fanout check-topmetal2 check-reset-x check-scan-shift \
    check-register-copies
OWN_FAULTS := $(addsuffix -fault,$(OWN_CHECKS))

.PHONY: own-checks $(OWN_CHECKS) $(OWN_FAULTS)

# Every check and fault case runs, and the target fails if any of them does.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS) $(OWN_FAULTS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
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

# Router DRC markers, wiring faults, unrouted nets and negative slack fail unless
# signoff/pending lists them.
check-route:
	@python3 scripts/check_route.py $(BUILD_DIR)/route/summary.txt signoff/pending

check-route-fault:
	@scripts/expect_failure.sh check_route tests/cases/route_fault/expected.txt $(CHECKS_DIR)/route_fault.log \
	    python3 scripts/check_route.py tests/cases/route_fault/summary.txt tests/cases/route_fault/pending

# HAND-OFF PIN ORDER

pin-order: $(BUILD_DIR)/finish/final.def
	python3 scripts/pin_order.py $< doc/pin_order.txt

# SIGN-OFF

# Every stage from a clean checkout to GDS, the sign-off command in full, then the
# checks it does not make. Its verdict is its last line.
.PHONY: signoff pin-order
signoff: finish
	signoff run signoff/$(DESIGN).toml --out $(BUILD_DIR)/signoff/$(DESIGN) | tee $(BUILD_DIR)/signoff.log
	$(MAKE) --no-print-directory own-checks

# HAND-OFF VIEWS

# LEF, Liberty at the slow and fast corners, GDS, the scan-stitched netlist with
# its chain order, parasitics, constraints and the pin order.
.PHONY: views
views: $(BUILD_DIR)/finish/final.gds
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(call run_layout,flow/views.tcl,$(BUILD_DIR)/views/views_$$corner.log) || exit 1; \
	done
	cp $(BUILD_DIR)/finish/final.gds $(BUILD_DIR)/views/$(DESIGN).gds
	cp $(BUILD_DIR)/finish/final.v $(BUILD_DIR)/views/$(DESIGN).v
	cp $(BUILD_DIR)/finish/final.spef $(BUILD_DIR)/views/$(DESIGN).spef
	cp $(BUILD_DIR)/stitch/scan_chains.txt $(BUILD_DIR)/views/$(DESIGN).scan_chains.txt
	python3 scripts/pin_order.py $(BUILD_DIR)/finish/final.def $(BUILD_DIR)/views/$(DESIGN).pin_order.txt
	ls -l $(BUILD_DIR)/views

# CAPTURE-MODE HOLD

# In capture (test_mode 1, scan_en 0) the link's crossings are paths inside
# core_clk, which neither func nor shift times. Hold is checked at both corners.
FINAL_DEF := $(BUILD_DIR)/finish/final.def
FINAL_SPEF := $(BUILD_DIR)/finish/final.spef

check-capture-hold:
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
	    HOLD_CORNER=$$corner HOLD_SDC=constraints/$(DESIGN).capture.sdc CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	        $(CHECK_RUN) scripts/check_hold.tcl > $(CHECKS_DIR)/capture_hold_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(ok|FAIL)' $(CHECKS_DIR)/capture_hold_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

check-capture-hold-fault:
	@HOLD_CORNER=fast HOLD_SDC=tests/cases/hold_fault/capture_tight.sdc CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	    scripts/expect_failure.sh check_hold tests/cases/hold_fault/expected.txt \
	    $(CHECKS_DIR)/capture_hold_fault.log $(CHECK_RUN) scripts/check_hold.tcl
