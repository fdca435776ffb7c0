# Simulation of the top-level testbench: `make sim` (Poppy) and `make bench` (Verilator as sign-off runs it)

SIM_BUILD   ?= $(BUILD_DIR)/sim
PDK_ROOT    ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# SOURCES

# SRC_ROOT names a copy of the sources, such as release 3.1's patched copy
SRC_ROOT ?= .
SIM_RTL_DIR  := $(SRC_ROOT)/rtl

DESIGN_FILES := \
    $(SIM_RTL_DIR)/csc_sync.sv \
    $(SIM_RTL_DIR)/csc_reset_sync.sv \
    $(SIM_RTL_DIR)/csc_clock_gate.sv \
    $(SIM_RTL_DIR)/csc_clock_mux.sv \
    $(SIM_RTL_DIR)/csc_sram_2p512x32.sv \
    $(SIM_RTL_DIR)/csc_sram_2p1024x32.sv \
    $(SIM_RTL_DIR)/csc_sram_1p1024x64.sv \
    $(filter-out $(addprefix $(SIM_RTL_DIR)/,csc_sync.sv csc_reset_sync.sv csc_clock_gate.sv csc_clock_mux.sv \
        csc_sram_%.sv verdite_csc.sv),$(sort $(wildcard $(SIM_RTL_DIR)/*.sv))) \
    $(SIM_RTL_DIR)/verdite_csc.sv

KIT_MODELS := \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

CELL_MODELS := tb/cells/sg13g2_slgcp_1.sv tb/cells/sg13g2_mux2_2.sv

BENCH_FILES := tb/verdite_csc_tb.sv
BENCH_TOP   := verdite_csc_tb
CASES_DIR   ?= $(SRC_ROOT)/tests/cases

# RUNS

# plusargs of each run; the sign-off command appends +period_ns itself
RUN_NAMES := workload delays jitter warmup frozen stalls settings blanking geometry link resets reset_random
RUN_ARGS_workload     := +test=workload
RUN_ARGS_delays       := +test=delays
RUN_ARGS_jitter       := +test=jitter
RUN_ARGS_warmup       := +test=warmup
RUN_ARGS_frozen       := +test=frozen
RUN_ARGS_stalls       := +test=stalls
RUN_ARGS_settings     := +test=settings
RUN_ARGS_blanking     := +test=blanking
RUN_ARGS_geometry     := +test=geometry
RUN_ARGS_link         := +test=link
RUN_ARGS_resets       := +test=resets
RUN_ARGS_reset_random := +test=reset_random +verilator+rand+reset+2 +verilator+seed+7

# release 3.1's runs: sign-off's twelve, then the four burst runs alone
RUNS_31 := workload delays jitter_blanking warmup_frozen stalls settings geometry end_burst bursts link resets reset_random
BURST_RUNS := burst_depth burst_pairing burst_armed burst_disabled
# one run a function repair, each built to fail on the release 3.1 RTL before its repair
REPAIR_RUNS := repair_validity repair_warmup repair_watchdog repair_pairing repair_link_reset
RUN_ARGS_jitter_blanking := +test=jitter_blanking
RUN_ARGS_warmup_frozen   := +test=warmup_frozen
RUN_ARGS_end_burst       := +test=end_burst
RUN_ARGS_bursts          := +test=bursts
$(foreach run,$(BURST_RUNS) $(REPAIR_RUNS),$(eval RUN_ARGS_$(run) := +test=$(run)))
CORE_PERIOD_NS        := 9.259

# VECTORS

.PHONY: cases
cases:
	cd $(SRC_ROOT) && python3 model/make_cases.py

.PHONY: model-test
model-test:
	cd $(SRC_ROOT)/model && python3 -m unittest -v

# VERILATOR

VERILATOR      ?= verilator
VERILATOR_DIR  := $(SIM_BUILD)/verilator
VERILATOR_BIN  := $(VERILATOR_DIR)/V$(BENCH_TOP)
VERILATOR_ARGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module $(BENCH_TOP) --Mdir $(VERILATOR_DIR)

$(VERILATOR_BIN): $(DESIGN_FILES) $(KIT_MODELS) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) $(VERILATOR_ARGS) $(KIT_MODELS) $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) \
	    > $(SIM_BUILD)/verilator_build.log 2>&1 || (tail -40 $(SIM_BUILD)/verilator_build.log; false)

.PHONY: bench $(addprefix bench-,$(RUN_NAMES))
bench: $(addprefix bench-,$(RUN_NAMES))

# a run with no arguments would play the testbench's default run, and pass as that one
$(addprefix bench-,$(RUN_NAMES)): bench-%: $(VERILATOR_BIN)
	@test -n "$(RUN_ARGS_$*)" || { echo "$*: no test arguments"; false; }
	@mkdir -p $(SIM_BUILD)/logs
	@start=$$(date +%s.%N); \
	$(VERILATOR_BIN) $(RUN_ARGS_$*) +cases=$(CASES_DIR) +period_ns=$(CORE_PERIOD_NS) > $(SIM_BUILD)/logs/$*.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(SIM_BUILD)/logs/$*.log | tail -1); \
	printf '%-14s %6.1f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL\|%Error' $(SIM_BUILD)/logs/$*.log

# POPPY

POPPY      ?= poppy
POPPY_DIR  := $(SIM_BUILD)/poppy
POPPY_LIST := $(POPPY_DIR)/files.f
SEED       ?= 1

$(POPPY_LIST): $(DESIGN_FILES) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(POPPY_DIR)
	printf '%s\n' -DFUNCTIONAL $(KIT_MODELS) $(abspath $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES)) > $@

.PHONY: sim $(addprefix sim-,$(RUN_NAMES))
sim: $(addprefix sim-,$(RUN_NAMES))

# the random start state of reset_random is Poppy's own option there
POPPY_EXTRA_reset_random := --two-state=random:$(SEED) --two-state-module verdite_csc

$(addprefix sim-,$(RUN_NAMES)): sim-%: $(POPPY_LIST)
	@test -n "$(RUN_ARGS_$*)" || { echo "$*: no test arguments"; false; }
	@mkdir -p $(SIM_BUILD)/logs
	$(POPPY) sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(SEED) $(POPPY_EXTRA_$*) \
	    $(filter-out +verilator+%,$(RUN_ARGS_$*)) +cases=$(CASES_DIR) +period_ns=$(CORE_PERIOD_NS) \
	    > $(SIM_BUILD)/logs/poppy_$*.log 2>&1; \
	status=$$?; printf '%-14s %s\n' $* "$$(grep 'BENCH' $(SIM_BUILD)/logs/poppy_$*.log | tail -1)"; \
	test $$status -eq 0

.PHONY: all
all: bench sim
