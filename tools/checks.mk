# OWN CHECKS IN THE SIMULATOR

RESET_X_RUN := resets
RESET_X_FAULT := $(CHECKS_DIR)/reset_x_fault

check-reset-x: $(POPPY_LIST)
	tools/reset_x.sh $(POPPY_LIST) $(CHECKS_DIR)/reset_x.log $(RUN_ARGS_$(RESET_X_RUN)) +period_ns=$(CORE_PERIOD_NS)

# The fault case is the same run on a copy of the RTL with the patch applied.
check-reset-x-fault: $(POPPY_LIST)
	@rm -rf $(RESET_X_FAULT) && mkdir -p $(RESET_X_FAULT)
	@cp -r rtl $(RESET_X_FAULT)/rtl
	@patch -s -p1 -d $(RESET_X_FAULT) < tests/cases/reset_x_fault/csc_link.patch
	@sed 's|$(abspath rtl)/|$(abspath $(RESET_X_FAULT))/rtl/|' $(POPPY_LIST) > $(RESET_X_FAULT)/files.f
	@grep -q '$(abspath $(RESET_X_FAULT))/rtl/csc_link.sv' $(RESET_X_FAULT)/files.f
	@scripts/expect_failure.sh check_reset_x tests/cases/reset_x_fault/expected.txt $(RESET_X_FAULT)/run.log \
	    tools/reset_x.sh $(RESET_X_FAULT)/files.f $(RESET_X_FAULT)/sim.log $(RUN_ARGS_$(RESET_X_RUN)) +period_ns=$(CORE_PERIOD_NS)

check-scan-shift: $(if $(filter $(CHECKS_DIR)/scan_shift/stitched.v,$(SCAN_NETLIST)),$(SCAN_NETLIST))
	tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

check-scan-shift-fault:
	@scripts/expect_failure.sh check_scan_shift tests/cases/scan_shift_fault/expected.txt $(CHECKS_DIR)/scan_shift_fault.log \
	    tools/scan_shift.sh tests/cases/scan_shift_fault/netlist.v tests/cases/scan_shift_fault/scan_chains.txt \
	    $(CHECKS_DIR)/scan_shift_fault

# Chain order of the views against their netlist, traced and then shifted.
CHAINS_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v
CHAINS_ORDER ?= $(VIEW_DIR)/$(DESIGN).scan_chains.txt
CHAINS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

check-chains:
	@mkdir -p $(CHECKS_DIR)
	@tools/check_chains.sh $(CHAINS_NETLIST) $(CHAINS_ORDER) $(CHAINS_LIBERTY) $(CHECKS_DIR)/chains \
	    > $(CHECKS_DIR)/chains.log 2>&1; status=$$?; grep -v '^ok:   chain ' $(CHECKS_DIR)/chains.log; exit $$status

check-chains-fault:
	@scripts/expect_failure.sh check_chains tests/cases/chains_fault/expected.txt $(CHECKS_DIR)/chains_fault.log \
	    tools/check_chains.sh tests/cases/chains_fault/netlist.v tests/cases/chains_fault/scan_chains.txt \
	    $(CHAINS_LIBERTY) $(CHECKS_DIR)/chains_fault
