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

# $(call prove_sources,NETLIST,FOLDER,RTL_FILES,STAGES): the netlist against the
# RTL, with scan_en and test_mode held low and the scan outputs taken off both.
define prove_sources
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTHESIS) ref --top verdite_csc -G CHANNELS=3 --threads $(SYNTHESIS_THREADS) $(addprefix --lib ,$(KIT_LIBS)) \
	    --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(call scan_out_to_wire,$(1),$(2)/in/net.v)
	cp -r $(4) $(2)/in/stages
	$(call run_job,tools/equivalence.yaml,$(2))
endef

# $(call prove,NETLIST,FOLDER): the netlist against the released RTL.
prove = $(call prove_sources,$(1),$(2),$(RTL_FILES),$(BUILD_DIR)/synth/stages)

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

# 2.0's RTL against 1.1's, unit by unit. Each unit that the gating changed is
# synthesized alone from both texts by the same script, and so is the top with
# every unit as a black box. Each part has a job of its own, with the clock gates
# taken as load enables. 1.0's lane lacks the one-beat frame fix, so the lane's
# proof with 1.0 as the golden must end with a trace.
RELEASE_COMMIT := 9e5b545fa608bc28149bfb7a841d44365bbdf26a
RELEASE_FAULT_COMMIT := c03c6e9817e3de3bac8896efa75d3e0c51049512
RELEASE_DIR := $(EQUIVALENCE_DIR)/rtl
RELEASE_UNITS := csc_control csc_history csc_matcher csc_link csc_sum_memory csc_finalizer csc_lane
RELEASE_PARTS := $(RELEASE_UNITS) $(DESIGN)
RELEASE_VERDICTS := $(foreach part,$(RELEASE_PARTS),$(RELEASE_DIR)/$(part)/verdict.log)

# PARTS

# Parameters as the top sets them. The lanes differ only in TAP, which csc_lane
# never reads, so the one proof stands for all six.
RELEASE_PARAMETERS_csc_control := CHANNELS=3
RELEASE_PARAMETERS_csc_history := CHANNELS=3 TAG_WIDTH=70
RELEASE_PARAMETERS_csc_matcher := CHANNELS=3
RELEASE_PARAMETERS_csc_link := CHANNELS=3
RELEASE_PARAMETERS_csc_sum_memory := CHANNELS=3
RELEASE_PARAMETERS_$(DESIGN) := CHANNELS=3
RELEASE_BOXES_$(DESIGN) := $(RELEASE_UNITS)
RELEASE_SDC_$(DESIGN) := constraints/$(DESIGN).func.sdc

# $(call synthesize_part,PART,OUTPUT_DIR,RTL_FILES,THREADS)
synthesize_part = SYNTHESIS_THREADS=$(4) $(SYNTHESIS) --run-record $(2)/synth.run.json tools/synth_unit.tcl $(2) $(1) \
    "$(RELEASE_PARAMETERS_$(1))" "$(RELEASE_BOXES_$(1))" $(or $(RELEASE_SDC_$(1)),constraints/$(DESIGN).unit.sdc) $(3) \
    > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call prove_part,PART,GOLDEN_RTL_DIR,FOLDER,THREADS): both netlists of the part
# in FOLDER/in and its job beside them
define prove_part
	rm -rf $(3)
	mkdir -p $(3)/golden $(3)/candidate $(3)/in
	$(call synthesize_part,$(1),$(3)/golden,$$(LC_ALL=C ls $(2)/*.sv),$(4))
	$(call synthesize_part,$(1),$(3)/candidate,$(RTL_FILES),$(4))
	cp $(3)/golden/$(1).v $(3)/in/golden.v
	cp $(3)/candidate/$(1).v $(3)/in/net.v
	$(if $(RELEASE_BOXES_$(1)),cp $(3)/golden/reference.v.boxes $(3)/in/golden_boxes.v)
	$(if $(RELEASE_BOXES_$(1)),cp $(3)/candidate/reference.v.boxes $(3)/in/net_boxes.v)
	sed -e 's|@LIBERTY@|$(subst $() ,$(comma) ,$(strip $(KIT_LIBS)))|' -e 's|@THREADS@|$(4)|' \
	    -e 's|@WALL@|$(EQUIVALENCE_WALL)|' tools/equivalence_rtl/$(1).yaml > $(3)/job.yaml
endef

# $(call release_rtl,COMMIT,FOLDER): rtl/ of that commit from git
define release_rtl
	rm -rf $(2)
	mkdir -p $(2)
	git archive -o $(2)/rtl.tar $(1) rtl || { echo "FAIL: no rtl/ of commit $(1) from git"; exit 1; }
	tar -x -f $(2)/rtl.tar -C $(2)
endef

# GOLDEN

# 2.0's control, history, matcher and link gained a scan_en for their gates. 1.1's
# get an unread one after the same port, and its top connects it, so that every
# unit and box has the same ports on both sides.
RELEASE_SCAN_PORTS := csc_control:rst_n csc_history:rst_n csc_matcher:rst_n csc_link:test_mode

$(RELEASE_DIR)/golden/rtl/$(DESIGN).sv: FORCE
	$(call release_rtl,$(RELEASE_COMMIT),$(RELEASE_DIR)/golden)
	for entry in $(RELEASE_SCAN_PORTS); do \
	    unit=$${entry%%:*}; before=$${entry#*:}; instance=u_$${unit#csc_}; \
	    ! grep -q -w scan_en $(@D)/$$unit.sv || { echo "FAIL: $$unit of $(RELEASE_COMMIT) has a scan_en already"; exit 1; }; \
	    perl -0pi -e 's/^(\s*input\s+logic\s+'$$before',.*\n)/$$1    input  logic scan_en,\n/m or die "no port '$$before' in $$ARGV\n"' \
	        $(@D)/$$unit.sv || exit 1; \
	    perl -0pi -e 's/(\) '$$instance' \(\n)/$$1        .scan_en (scan_en),\n/ or die "no instance '$$instance' in $$ARGV\n"' \
	        $@ || exit 1; \
	done

# PROOFS

# Two queues of proofs run side by side on six threads in all: the control and then
# the matcher on four, the history and then the short ones on two.
RELEASE_THREADS := 2
$(RELEASE_DIR)/csc_control/verdict.log $(RELEASE_DIR)/csc_matcher/verdict.log: RELEASE_THREADS := 4
$(RELEASE_DIR)/csc_matcher/verdict.log: | $(RELEASE_DIR)/csc_control/verdict.log
$(RELEASE_DIR)/csc_link/verdict.log: | $(RELEASE_DIR)/csc_history/verdict.log
$(RELEASE_DIR)/csc_sum_memory/verdict.log: | $(RELEASE_DIR)/csc_link/verdict.log
$(RELEASE_DIR)/csc_finalizer/verdict.log: | $(RELEASE_DIR)/csc_sum_memory/verdict.log
$(RELEASE_DIR)/csc_lane/verdict.log: | $(RELEASE_DIR)/csc_finalizer/verdict.log
$(RELEASE_DIR)/$(DESIGN)/verdict.log: | $(RELEASE_DIR)/csc_lane/verdict.log

# A part's verdict is judged with the others at the end, so that one failure
# does not hide the rest.
$(RELEASE_VERDICTS): $(RELEASE_DIR)/%/verdict.log: $(RELEASE_DIR)/golden/rtl/$(DESIGN).sv tools/synth_unit.tcl \
    tools/equivalence_rtl/%.yaml tools/equivalence_rtl.sh FORCE
	$(call prove_part,$*,$(RELEASE_DIR)/golden/rtl,$(@D),$(RELEASE_THREADS))
	tools/equivalence_rtl.sh $(@D) > $@; echo $$? > $(@D)/status

.PHONY: equivalence-rtl equivalence-rtl-fault
equivalence-rtl:
	rm -rf $(foreach part,$(RELEASE_PARTS),$(RELEASE_DIR)/$(part))
	mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory -s -j2 -k $(RELEASE_VERDICTS) > $(RELEASE_DIR)/proofs.log 2>&1 || tail -20 $(RELEASE_DIR)/proofs.log
	@status=0; \
	for part in $(RELEASE_PARTS); do \
	    folder=$(RELEASE_DIR)/$$part; \
	    if [ -s $$folder/verdict.log ]; then sed "1s/^/$$part: /" $$folder/verdict.log; \
	    else echo "$$part: FAIL: no verdict (log: $(RELEASE_DIR)/proofs.log)"; fi; \
	    [ "$$(cat $$folder/status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status

equivalence-rtl-fault: tools/synth_unit.tcl tools/equivalence_rtl/csc_lane.yaml tools/equivalence_rtl.sh
	$(call release_rtl,$(RELEASE_FAULT_COMMIT),$(RELEASE_DIR)/fault/golden)
	$(call prove_part,csc_lane,$(RELEASE_DIR)/fault/golden/rtl,$(RELEASE_DIR)/fault/csc_lane,$(EQUIVALENCE_THREADS))
	@scripts/expect_failure.sh equivalence_rtl tests/cases/equivalence_rtl_fault/expected.txt \
	    $(RELEASE_DIR)/fault/verdict.log tools/equivalence_rtl.sh $(RELEASE_DIR)/fault/csc_lane
