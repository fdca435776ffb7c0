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
