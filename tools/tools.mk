# SYNTHESIS

SYNTHESIS ?= gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_THREADS := 8

# $(call synthesize,OUTPUT_DIR,RTL_FILES)
synthesize = $(SYNTHESIS) --run-record $(1)/synth.run.json $(SYNTHESIS_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1

# PLACE AND ROUTE

LAYOUT ?= laypnr
LAYOUT_THREADS := 8

# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null

# EQUIVALENCE

EQUIVALENCE ?= eqcheck
EQUIVALENCE_THREADS := 8
comma := ,
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,\
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The checker refuses a path through a link and inputs in its own folder, so it runs
# in the resolved build folder with its inputs one folder below. The pipeline
# registers have no reset, so they start from values chosen after the reset.
.PHONY: equivalence
equivalence: $(BUILD_DIR)/synth/verdite_csc.v
	rm -rf $(BUILD_DIR)/equivalence
	mkdir -p $(BUILD_DIR)/equivalence/in
	$(SYNTHESIS) ref --top verdite_csc -G CHANNELS=3 --threads $(SYNTHESIS_THREADS) $(addprefix --lib ,$(KIT_LIBS)) \
	    -o $(BUILD_DIR)/equivalence/in/ref.v $(RTL_FILES)
	cp $(BUILD_DIR)/synth/verdite_csc.v $(BUILD_DIR)/equivalence/in/net.v
	cp -r $(BUILD_DIR)/synth/stages $(BUILD_DIR)/equivalence/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'verdite_csc'" \
	    "verilog_design2_top: 'verdite_csc'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(strip $(KIT_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, fabric_clk]" \
	    "control_rule: off" \
	    "reset: {core_rst_n: 0, fabric_rst_n: 0}" \
	    "reset_cycles: 5" \
	    "unset_registers: chosen_after_reset" \
	    "hints: ['in/stages']" \
	    "threads: $(EQUIVALENCE_THREADS)" > $(BUILD_DIR)/equivalence/job.yaml
	cd $$(realpath $(BUILD_DIR)/equivalence) && $(EQUIVALENCE) --config job.yaml \
	    > equivalence.log 2>&1 || { tail -20 equivalence.log; exit 1; }
	tail -5 $(BUILD_DIR)/equivalence/equivalence.log
