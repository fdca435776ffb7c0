# SYNTHESIS

SYNTHESIS ?= gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_THREADS := 8

# $(call synthesize,OUTPUT_DIR,RTL_FILES)
synthesize = SYNTHESIS_THREADS=$(SYNTHESIS_THREADS) $(SYNTHESIS) --run-record $(1)/synth.run.json $(SYNTHESIS_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1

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

# RELEASE EQUIVALENCE

# The RTL against 1.1's, each synthesized by the same script with the values of the
# text at reads past an end, and the clock gates taken as load enables. 1.0 lacks the
# one-beat frame fix, so the same proof with 1.0 as the golden must show a difference.
RELEASE_COMMIT := 9e5b545fa608bc28149bfb7a841d44365bbdf26a
RELEASE_FAULT_COMMIT := c03c6e9817e3de3bac8896efa75d3e0c51049512
RELEASE_DIR := $(EQUIVALENCE_DIR)/rtl
RELEASE_CANDIDATE := $(RELEASE_DIR)/candidate/$(DESIGN).v

# $(call synthesize_release,OUTPUT_DIR,RTL_FILES)
synthesize_release = SYNTHESIS_UNDEFINED=fixed $(call synthesize,$(1),$(2)) || { tail -20 $(1)/synth.log; exit 1; }

# $(call prepare_release,COMMIT,FOLDER): rtl/ of that commit from git as the golden,
# both netlists in in/ and the job beside them
define prepare_release
	rm -rf $(2)
	mkdir -p $(2)/golden $(2)/in
	git archive -o $(2)/golden/rtl.tar $(1) rtl || { echo "FAIL: no rtl/ of commit $(1) from git"; exit 1; }
	tar -x -f $(2)/golden/rtl.tar -C $(2)/golden
	$(call synthesize_release,$(2)/golden,$$(LC_ALL=C ls $(2)/golden/rtl/*.sv))
	cp $(2)/golden/$(DESIGN).v $(2)/in/golden.v
	cp $(RELEASE_CANDIDATE) $(2)/in/net.v
	sed -e 's|@LIBERTY@|$(subst $() ,$(comma) ,$(strip $(KIT_LIBS)))|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	    -e 's|@WALL@|$(EQUIVALENCE_WALL)|' tools/equivalence_rtl.yaml > $(2)/job.yaml
endef

$(RELEASE_CANDIDATE): $(STAMPS)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize_release,$(@D),$(RTL_FILES))

.PHONY: equivalence-rtl equivalence-rtl-fault
equivalence-rtl: $(RELEASE_CANDIDATE) tools/equivalence_rtl.yaml tools/equivalence_rtl.sh
	$(call prepare_release,$(RELEASE_COMMIT),$(RELEASE_DIR)/release)
	@tools/equivalence_rtl.sh $(RELEASE_DIR)/release

equivalence-rtl-fault: $(RELEASE_CANDIDATE) tools/equivalence_rtl.yaml tools/equivalence_rtl.sh
	$(call prepare_release,$(RELEASE_FAULT_COMMIT),$(RELEASE_DIR)/fault)
	@scripts/expect_failure.sh equivalence_rtl tests/cases/equivalence_rtl_fault/expected.txt \
	    $(RELEASE_DIR)/fault/verdict.log tools/equivalence_rtl.sh $(RELEASE_DIR)/fault
