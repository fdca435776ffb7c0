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

# Stage 0 to stage 8 of each of the six lanes, in a bench of their own.
LANE_LATENCY_DIR := $(SIM_BUILD)/lane_latency
LANE_LATENCY_FAULT := $(CHECKS_DIR)/lane_latency_fault
LANE_LATENCY_RTL := rtl/csc_clock_gate.sv rtl/csc_sram_2p512x32.sv rtl/csc_lane.sv
LANE_LATENCY_MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

$(LANE_LATENCY_DIR)/files.f: $(LANE_LATENCY_RTL) tb/cells/sg13g2_slgcp_1.sv tb/lane_latency_tb.sv
	@mkdir -p $(dir $@)
	@printf '%s\n' -DFUNCTIONAL $(LANE_LATENCY_MODELS) $(abspath tb/cells/sg13g2_slgcp_1.sv $(LANE_LATENCY_RTL) tb/lane_latency_tb.sv) > $@

check-lane-latency: $(LANE_LATENCY_DIR)/files.f
	@tools/lane_latency.sh $< $(CHECKS_DIR)/lane_latency.log

# The fault case is the same bench on a patched copy of the lane.
check-lane-latency-fault: $(LANE_LATENCY_DIR)/files.f
	@rm -rf $(LANE_LATENCY_FAULT) && mkdir -p $(LANE_LATENCY_FAULT)/rtl
	@cp rtl/csc_lane.sv $(LANE_LATENCY_FAULT)/rtl/
	@patch -s -p1 -d $(LANE_LATENCY_FAULT) < tests/cases/lane_latency_fault/csc_lane.patch
	@sed 's|$(abspath rtl)/csc_lane.sv|$(abspath $(LANE_LATENCY_FAULT))/rtl/csc_lane.sv|' $< > $(LANE_LATENCY_FAULT)/files.f
	@grep -q '$(abspath $(LANE_LATENCY_FAULT))/rtl/csc_lane.sv' $(LANE_LATENCY_FAULT)/files.f
	@scripts/expect_failure.sh check_lane_latency tests/cases/lane_latency_fault/expected.txt $(LANE_LATENCY_FAULT)/run.log \
	    tools/lane_latency.sh $(LANE_LATENCY_FAULT)/files.f $(LANE_LATENCY_FAULT)/sim.log

# END BURST AND THE BURST RUNS

# The end queue keeps the three ends of the end_burst run, and the four burst
# runs take ends beyond the queue's depth. Both simulators run them.
BURSTS_FAULT := $(CHECKS_DIR)/bursts_fault
SIM_MAKE = $(MAKE) --no-print-directory -f tools/sim.mk

.PHONY: check-end-burst check-bursts check-bursts-fault
check-end-burst:
	$(SIM_MAKE) bench-end_burst sim-end_burst

check-bursts:
	$(SIM_MAKE) $(addprefix bench-,$(BURST_RUNS)) $(addprefix sim-,$(BURST_RUNS))

# The fault case runs the bursts case on a copy of the RTL whose end queue is two
# deep, as 3.0's was.
check-bursts-fault:
	@rm -rf $(BURSTS_FAULT) && mkdir -p $(BURSTS_FAULT)
	@cp -r rtl $(BURSTS_FAULT)/rtl
	@sed -i 's/QUEUE_DEPTH = 3;/QUEUE_DEPTH = 2;/' $(BURSTS_FAULT)/rtl/csc_sum_memory.sv
	@grep -q 'QUEUE_DEPTH = 2;' $(BURSTS_FAULT)/rtl/csc_sum_memory.sv
	@scripts/expect_failure.sh check_bursts tests/cases/bursts_fault/expected.txt $(BURSTS_FAULT)/run.log \
	    bash -c '$(SIM_MAKE) SRC_ROOT=$(BURSTS_FAULT) CASES_DIR=tests/cases SIM_BUILD=$(BURSTS_FAULT)/sim bench-bursts; \
	        status=$$?; cat $(BURSTS_FAULT)/sim/logs/bursts.log; test $$status -eq 0 || exit 1'

# THE REPAIR RUNS

# One run for each function repair of release 3.1, in both simulators.
REPAIRS_FAULT := $(CHECKS_DIR)/repairs_fault

.PHONY: check-repairs check-repairs-fault
check-repairs:
	$(SIM_MAKE) $(addprefix bench-,$(REPAIR_RUNS)) $(addprefix sim-,$(REPAIR_RUNS))

# The fault case runs the link reset run on a copy of the RTL whose link starts a
# verdict while it is in reset, so that verdict is lost and not counted.
check-repairs-fault:
	@rm -rf $(REPAIRS_FAULT) && mkdir -p $(REPAIRS_FAULT)
	@cp -r rtl $(REPAIRS_FAULT)/rtl
	@sed -i 's/assign verdict_start = link_core_rst_n$$/assign verdict_start = 1'"'"'b1/' $(REPAIRS_FAULT)/rtl/csc_link.sv
	@grep -q "assign verdict_start = 1'b1" $(REPAIRS_FAULT)/rtl/csc_link.sv
	@scripts/expect_failure.sh check_repairs tests/cases/repairs_fault/expected.txt $(REPAIRS_FAULT)/run.log \
	    bash -c '$(SIM_MAKE) SRC_ROOT=$(REPAIRS_FAULT) CASES_DIR=tests/cases SIM_BUILD=$(REPAIRS_FAULT)/sim bench-repair_link_reset; \
	        status=$$?; cat $(REPAIRS_FAULT)/sim/logs/repair_link_reset.log; test $$status -eq 0 || exit 1'
