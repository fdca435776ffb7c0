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
RUN_NAMES := workload delays jitter_blanking warmup_frozen stalls settings geometry end_burst bursts link resets reset_random
RUN_ARGS_reset_random := +test=reset_random +verilator+rand+reset+2 +verilator+seed+7

# runs kept outside sign-off's twelve: the parts that the combined runs join,
# and the burst runs
PART_RUNS := jitter warmup frozen blanking
BURST_RUNS := burst_depth burst_pairing burst_armed burst_disabled
# one run a function repair, each built to fail on the RTL before its repair
REPAIR_RUNS := repair_validity repair_warmup repair_watchdog repair_pairing repair_link_reset \
    repair_short_frame repair_dropped_saturation
ALL_RUNS := $(RUN_NAMES) $(PART_RUNS) $(BURST_RUNS) $(REPAIR_RUNS)
$(foreach run,$(filter-out reset_random,$(ALL_RUNS)),$(eval RUN_ARGS_$(run) := +test=$(run)))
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

.PHONY: bench $(addprefix bench-,$(ALL_RUNS))
bench: $(addprefix bench-,$(RUN_NAMES))

# a run with no arguments would play the testbench's default run, and pass as that one
$(addprefix bench-,$(ALL_RUNS)): bench-%: $(VERILATOR_BIN)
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

.PHONY: sim $(addprefix sim-,$(ALL_RUNS))
sim: $(addprefix sim-,$(RUN_NAMES))

# the random start state of reset_random is Poppy's own option there
POPPY_EXTRA_reset_random := --two-state=random:$(SEED) --two-state-module verdite_csc

$(addprefix sim-,$(ALL_RUNS)): sim-%: $(POPPY_LIST)
	@test -n "$(RUN_ARGS_$*)" || { echo "$*: no test arguments"; false; }
	@mkdir -p $(SIM_BUILD)/logs
	$(POPPY) sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(SEED) $(POPPY_EXTRA_$*) \
	    $(filter-out +verilator+%,$(RUN_ARGS_$*)) +cases=$(CASES_DIR) +period_ns=$(CORE_PERIOD_NS) \
	    > $(SIM_BUILD)/logs/poppy_$*.log 2>&1; \
	status=$$?; printf '%-14s %s\n' $* "$$(grep 'BENCH' $(SIM_BUILD)/logs/poppy_$*.log | tail -1)"; \
	test $$status -eq 0

.PHONY: all
all: bench sim

# RESET CROSSINGS

# The link alone in its own bench, with wire delay to the safety manager and
# reset tree skew. SRC_ROOT points it at a copy of the sources, and the file list
# is written on every run so that it always names that copy.
RESET_CROSSING_DIR ?= $(SIM_BUILD)/reset_crossing

.PHONY: check-reset-crossing
check-reset-crossing:
	@mkdir -p $(RESET_CROSSING_DIR)
	@printf '%s\n' -DFUNCTIONAL $(KIT_MODELS) $(abspath $(CELL_MODELS) $(DESIGN_FILES) tb/link_reset_tb.sv) \
	    > $(RESET_CROSSING_DIR)/files.f
	@tools/reset_crossing.sh $(RESET_CROSSING_DIR)/files.f $(RESET_CROSSING_DIR)/sim.log

# RESET WINDOWS

# The link alone in zero delay: the edges at which its sides leave and enter
# reset after the pins, against the specification's Resets section.
RESET_WINDOW_DIR ?= $(SIM_BUILD)/reset_window

.PHONY: check-reset-window
check-reset-window:
	@mkdir -p $(RESET_WINDOW_DIR)
	@printf '%s\n' -DFUNCTIONAL $(abspath $(CELL_MODELS) $(DESIGN_FILES) tb/link_reset_window_tb.sv) \
	    > $(RESET_WINDOW_DIR)/files.f
	@tools/reset_crossing.sh $(RESET_WINDOW_DIR)/files.f $(RESET_WINDOW_DIR)/sim.log link_reset_window_tb 'RESET WINDOW'
