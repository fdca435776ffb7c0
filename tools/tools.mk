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
EQUIVALENCE_THREADS := 6
EQUIVALENCE_WALL := 570
EQUIVALENCE_DIR := $(BUILD_DIR)/equivalence
comma := ,
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,\
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The RTL ties the scan outputs low, and the layout drives them from the chains,
# so every netlist that goes to the checker has them turned into wires.
# $(call scan_out_to_wire,NETLIST,OUTPUT)
define scan_out_to_wire
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/^(\s*)output(\s+\[15:0\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	    $(1) > $(2)
	! grep -q -E '^\s*output.*\bscan_out\b' $(2)
endef

# $(call run_job,JOB,FOLDER): the checker refuses a path through a link and inputs
# in its own folder, so it runs in the resolved folder with its inputs in in/.
# Only exit 0 passes.
define run_job
	sed -e 's|@LIBERTY@|$(subst $() ,$(comma) ,$(strip $(KIT_LIBS)))|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	    -e 's|@WALL@|$(EQUIVALENCE_WALL)|' $(1) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml \
	    > equivalence.log 2>&1 || { tail -20 equivalence.log; exit 1; }
	tail -1 $(2)/equivalence.log
endef

# $(call prove,NETLIST,FOLDER): the netlist against the RTL, with scan_en and
# test_mode held low and the scan outputs taken off both.
define prove
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTHESIS) ref --top verdite_csc -G CHANNELS=3 --threads $(SYNTHESIS_THREADS) $(addprefix --lib ,$(KIT_LIBS)) \
	    --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(call scan_out_to_wire,$(1),$(2)/in/net.v)
	cp -r $(BUILD_DIR)/synth/stages $(2)/in/stages
	$(call run_job,tools/equivalence.yaml,$(2))
endef

# $(call prove_layout,GOLDEN,NETLIST,FOLDER): a layout netlist against the
# synthesized one. Registers pair by name, so the register copies of the stitch
# stage must be folded into their originals first (checks.mk).
define prove_layout
	rm -rf $(3)
	mkdir -p $(3)/in
	$(call scan_out_to_wire,$(1),$(3)/in/golden.v)
	$(call scan_out_to_wire,$(2),$(3)/in/net.v)
	$(call run_job,tools/equivalence_layout.yaml,$(3))
endef

# The synthesized netlist against the RTL. The final netlist is proved in two
# steps: the synthesized netlist against the RTL, and the final netlist, with its
# register copies folded, against the synthesized one.
.PHONY: equivalence equivalence-synth
equivalence-synth: $(BUILD_DIR)/synth/verdite_csc.v tools/equivalence.yaml
	$(call prove,$(BUILD_DIR)/synth/verdite_csc.v,$(EQUIVALENCE_DIR)/synth)
equivalence: equivalence-synth $(BUILD_DIR)/folded/final.v tools/equivalence_layout.yaml
	$(call prove_layout,$(BUILD_DIR)/synth/verdite_csc.v,$(BUILD_DIR)/folded/final.v,$(EQUIVALENCE_DIR)/final)
