# ============================================================================
# synth.mk : synthesis and equivalence rules of every level
# ============================================================================

BUILD         ?= build
SYNTH_LEVELS  := scu_bank scu_dist spondee_scu
SYNTH_SCRATCH := $(BUILD)/syn_scratch

# ---------------------------------------------------------------- libraries
# Slow corner, LVT and RVT only: SLVT is held back for the timing ECO.
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS    := $(foreach vt,LVT RVT, \
                   $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib

# ---------------------------------------------------------------- sources
RTL_COMMON := rtl/common/scu_pkg.sv $(filter-out rtl/common/scu_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_BANK   := $(wildcard rtl/bank/*.sv)
RTL_DIST   := $(wildcard rtl/dist/*.sv)
RTL_TOP    := $(wildcard rtl/top/*.sv)

# The top reads the partitions' sources for their ports and keeps them as black boxes.
SYNTH_SOURCES_scu_bank    := $(RTL_COMMON) $(RTL_BANK)
SYNTH_SOURCES_scu_dist    := $(RTL_COMMON) $(RTL_DIST)
SYNTH_SOURCES_spondee_scu := $(RTL_COMMON) $(RTL_BANK) $(RTL_DIST) $(RTL_TOP)

SYNTH_BLACKBOXES_spondee_scu := scu_bank scu_dist

SYNTH_RESETS_scu_bank    := rst_n
SYNTH_RESETS_scu_dist    := rst_n
SYNTH_RESETS_spondee_scu := rst_n axi_rst_n

EQCHECK_CLOCKS_scu_bank    := 'clk'
EQCHECK_CLOCKS_scu_dist    := 'clk'
EQCHECK_CLOCKS_spondee_scu := 'clk'

.PHONY: synth synth-force equiv $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
synth-force:
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

# ---------------------------------------------------------------- synthesis
# Netlist in build/LEVEL/synth, log, reports and stages in the scratch folder
# Synthesis is redone when the content of its inputs changes, not their dates:
# the checksums of the inputs are rewritten only when they differ.
define synth_level
synth-$(1): $(BUILD)/$(1)/synth/synth.v

$(BUILD)/$(1)/synth/inputs.sum: tools/synth.tcl constraints/$(1).sdc constraints/scu_common.sdc $(SYNTH_SOURCES_$(1)) synth-force
	@mkdir -p $$(@D)
	@sha256sum tools/synth.tcl constraints/$(1).sdc constraints/scu_common.sdc $(SYNTH_SOURCES_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sum
	@mkdir -p $(SYNTH_SCRATCH)/$(1) $$(@D)
	@rm -rf $(SYNTH_SCRATCH)/$(1)/stages
	@echo "synthesis $(1): log in $(SYNTH_SCRATCH)/$(1)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_WORK=$(SYNTH_SCRATCH)/$(1) \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SOURCES="$(SYNTH_SOURCES_$(1))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_RESETS="$(SYNTH_RESETS_$(1))" THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_SCRATCH)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_SCRATCH)/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_SCRATCH)/$(1)/synth.log
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# ---------------------------------------------------------------- stepping B
# The top's RTL with SCU_STEPPING_B, which B1's metal change is proved against
SYNTH_B_NETLIST := $(BUILD)/b1/spondee_scu/synth/synth.v
SYNTH_B_INPUTS  := tools/synth.tcl constraints/spondee_scu.sdc constraints/scu_common.sdc $(SYNTH_SOURCES_spondee_scu)

.PHONY: synth-b
synth-b: $(SYNTH_B_NETLIST)

$(BUILD)/b1/spondee_scu/synth/inputs.sum: $(SYNTH_B_INPUTS) synth-force
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_B_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_B_NETLIST): $(BUILD)/b1/spondee_scu/synth/inputs.sum
	@mkdir -p $(SYNTH_SCRATCH)/spondee_scu_b $(@D)
	@rm -rf $(SYNTH_SCRATCH)/spondee_scu_b/stages
	@echo "synthesis spondee_scu, stepping B: log in $(SYNTH_SCRATCH)/spondee_scu_b/synth.log"
	@SYNTH_TOP=spondee_scu SYNTH_NETLIST=$@ SYNTH_WORK=$(SYNTH_SCRATCH)/spondee_scu_b \
	SYNTH_SDC=constraints/spondee_scu.sdc SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SOURCES="$(SYNTH_SOURCES_spondee_scu)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_spondee_scu)" \
	SYNTH_RESETS="$(SYNTH_RESETS_spondee_scu)" SYNTH_DEFINES=SCU_STEPPING_B THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_SCRATCH)/spondee_scu_b/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_SCRATCH)/spondee_scu_b/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_SCRATCH)/spondee_scu_b/synth.log

# ---------------------------------------------------------------- equivalence
# eqcheck refuses linked paths and inputs in its own folder, so it runs in the
# real scratch folder with the reference, netlist and stages one folder below.
# An x that the reference names (a read past the end of an array) may take any
# value; the findings are printed when that is so.
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

define eqcheck_level
equiv-$(1): $(BUILD)/$(1)/synth/synth.v tools/eqcheck/synth.yaml
	@mkdir -p $(SYNTH_SCRATCH)/$(1)
	@echo "eqcheck $(1): synthesized netlist against the RTL"
	@dir=$$$$(realpath $(SYNTH_SCRATCH)/$(1))/eqcheck && rm -rf $$$$dir && mkdir -p $$$$dir/in && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
	  --findings $$$$dir/in/findings.txt -o $$$$dir/in/ref.v $(SYNTH_SOURCES_$(1)) > $$$$dir/ref.log 2>&1 && \
	cp $(BUILD)/$(1)/synth/synth.v $$$$dir/in/synth.v && \
	cp -r $(SYNTH_SCRATCH)/$(1)/stages $$$$dir/in/stages && \
	golden_x=free && \
	if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $$$$dir/in/findings.txt; then \
	  golden_x=dont_care; grep '^\(x\|undriven\|full_case\|parallel_case\|warning\) ' $$$$dir/in/findings.txt; fi && \
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(EQCHECK_CLOCKS_$(1))|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@GOLDEN_X@|$$$$golden_x|" \
	  -e "s|@LIBS@|$(EQCHECK_LIBS)|" tools/eqcheck/synth.yaml > $$$$dir/job.yaml && \
	cd $$$$dir && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; grep -h "Verdict" run.log; exit $$$$status; }
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_level,$(level))))

# ---------------------------------------------------------------- equivalence after scan
# The layout's netlist has scan flops and stitched chains that the RTL lacks. It
# is proved in functional mode, with scan_out taken off the reference and off a
# copy of the netlist. The netlist is no prerequisite, so that this rule never
# starts the layout flow.
LAYOUT_NETLIST_scu_bank    ?= $(BUILD)/scu_bank/4_place.v
LAYOUT_NETLIST_scu_dist    ?= $(BUILD)/scu_dist/4_place.v
LAYOUT_NETLIST_spondee_scu ?= $(BUILD)/spondee_scu/4_place.v

define eqcheck_layout_level
equiv-layout-$(1): tools/eqcheck/layout.yaml tools/eqcheck/drop_scan_out.pl | $(BUILD)/$(1)/synth/synth.v
	@mkdir -p $(SYNTH_SCRATCH)/$(1)
	@test -f $(LAYOUT_NETLIST_$(1)) || { echo "no layout netlist $(LAYOUT_NETLIST_$(1))"; exit 1; }
	@echo "eqcheck $(1): $(LAYOUT_NETLIST_$(1)) against the RTL"
	@dir=$$$$(realpath $(SYNTH_SCRATCH)/$(1))/eqcheck_layout && rm -rf $$$$dir && mkdir -p $$$$dir/in && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
	  --remove-port scan_out --findings $$$$dir/in/findings.txt -o $$$$dir/in/ref.v $(SYNTH_SOURCES_$(1)) \
	  > $$$$dir/ref.log 2>&1 && \
	perl -0p tools/eqcheck/drop_scan_out.pl $(LAYOUT_NETLIST_$(1)) > $$$$dir/in/layout.v && \
	cp -r $(SYNTH_SCRATCH)/$(1)/stages $$$$dir/in/stages && \
	golden_x=free && \
	if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $$$$dir/in/findings.txt; then \
	  golden_x=dont_care; grep '^\(x\|undriven\|full_case\|parallel_case\|warning\) ' $$$$dir/in/findings.txt; fi && \
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(EQCHECK_CLOCKS_$(1))|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@GOLDEN_X@|$$$$golden_x|" \
	  -e "s|@LIBS@|$(EQCHECK_LIBS)|" tools/eqcheck/layout.yaml > $$$$dir/job.yaml && \
	cd $$$$dir && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; grep -h "Verdict" run.log; exit $$$$status; }
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_layout_level,$(level))))

# ---------------------------------------------------------------- constraint checks
# Each mode's SDC, and the flow's, timed on the synthesized netlist with ideal clocks
SDC_MODES := flow func shift

define sdc_check_level
sdc-check-$(1): $(BUILD)/$(1)/synth/synth.v tools/sdc_check.tcl
	@mkdir -p $(SYNTH_SCRATCH)/$(1)/sdc_check
	@for mode in $(SDC_MODES); do \
	  sdc=constraints/$(1).$$$$mode.sdc; [ $$$$mode = flow ] && sdc=constraints/$(1).sdc; \
	  CHECK_TOP=$(1) CHECK_NETLIST=$(BUILD)/$(1)/synth/synth.v CHECK_SDC=$$$$sdc CHECK_LIBS="$(SYNTH_LIBS)" \
	  $(PNR_RUN) tools/sdc_check.tcl > $(SYNTH_SCRATCH)/$(1)/sdc_check/$$$$mode.txt 2>&1; \
	  echo "$(1) $$$$mode: $$$$(grep -v 1212 $(SYNTH_SCRATCH)/$(1)/sdc_check/$$$$mode.txt | grep -ci 'warning\|error') warnings"; \
	done
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call sdc_check_level,$(level))))

# ---------------------------------------------------------------- split-memory derivative
# Every level with SCU_STEPPING_B and SCU_RF64, in build/rf64. The bank reads
# the second wrapper, two 64-word register files an array; the distribution
# partition and the top must come out as the released netlists.
RF64_BUILD        := $(BUILD)/rf64
RF64_WRAPPER      := rtl/bank/rf64/scu_sram_1r1w_128x64.sv
RF64_RTL_BANK     := $(filter-out rtl/bank/scu_sram_1r1w_128x64.sv,$(RTL_BANK)) $(RF64_WRAPPER)
RF64_SYNTH_LEVELS := scu_bank scu_dist spondee_scu

RF64_SYNTH_SOURCES_scu_bank    := $(RTL_COMMON) $(RF64_RTL_BANK)
RF64_SYNTH_SOURCES_scu_dist    := $(SYNTH_SOURCES_scu_dist)
RF64_SYNTH_SOURCES_spondee_scu := $(RTL_COMMON) $(RF64_RTL_BANK) $(RTL_DIST) $(RTL_TOP)

RF64_SYNTH_LIBS_scu_bank    := $(subst fakeregfile_128x64,fakeregfile_64x64,$(SYNTH_LIBS))
RF64_SYNTH_LIBS_scu_dist    := $(SYNTH_LIBS)
RF64_SYNTH_LIBS_spondee_scu := $(SYNTH_LIBS)

.PHONY: synth-rf64 $(addprefix synth-rf64-,$(RF64_SYNTH_LEVELS))

synth-rf64: $(addprefix synth-rf64-,$(RF64_SYNTH_LEVELS))

define synth_rf64_level
RF64_SYNTH_INPUTS_$(1) := tools/synth.tcl constraints/$(1).sdc constraints/scu_common.sdc $(RF64_SYNTH_SOURCES_$(1))

synth-rf64-$(1): $(RF64_BUILD)/$(1)/synth/synth.v

$(RF64_BUILD)/$(1)/synth/inputs.sum: $$(RF64_SYNTH_INPUTS_$(1)) synth-force
	@mkdir -p $$(@D)
	@sha256sum $$(RF64_SYNTH_INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RF64_BUILD)/$(1)/synth/synth.v: $(RF64_BUILD)/$(1)/synth/inputs.sum
	@mkdir -p $(SYNTH_SCRATCH)/rf64_$(1) $$(@D)
	@rm -rf $(SYNTH_SCRATCH)/rf64_$(1)/stages
	@echo "synthesis $(1), split-memory derivative: log in $(SYNTH_SCRATCH)/rf64_$(1)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_WORK=$(SYNTH_SCRATCH)/rf64_$(1) \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_LIBS="$(RF64_SYNTH_LIBS_$(1))" \
	SYNTH_SOURCES="$(RF64_SYNTH_SOURCES_$(1))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_RESETS="$(SYNTH_RESETS_$(1))" SYNTH_DEFINES="SCU_STEPPING_B SCU_RF64" THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_SCRATCH)/rf64_$(1)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_SCRATCH)/rf64_$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_SCRATCH)/rf64_$(1)/synth.log
endef
$(foreach level,$(RF64_SYNTH_LEVELS),$(eval $(call synth_rf64_level,$(level))))
