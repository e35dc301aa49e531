# ============================================================================
# handoff_sdc.mk : standalone hand-off constraints and their comparison
# ============================================================================

BUILD               ?= build
HANDOFF_SDC         := $(BUILD)/handoff-sdc
HANDOFF_SDC_LEVELS  := scu_bank scu_dist spondee_scu
HANDOFF_SDC_MODES   := func shift
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SDC_LIMIT   := 1.0
SIGNOFF_SDC_TCL     := /opt/signoff/sdc.tcl

# Layouts, partition views and constraints of each revision, the derivatives
# last. A smaller list on the command line writes and compares only those
# revisions.
HANDOFF_SDC_REVISIONS   := base 900 1000 b0 b1 compact rf64
HANDOFF_LAYOUTS_base    := $(BUILD)
HANDOFF_LAYOUTS_900     := $(BUILD)/eco
HANDOFF_LAYOUTS_1000    := $(BUILD)/1000
HANDOFF_LAYOUTS_b0      := $(BUILD)/b0
HANDOFF_LAYOUTS_b1      := $(BUILD)/b1
HANDOFF_LAYOUTS_compact := $(BUILD)/compact/eco
HANDOFF_LAYOUTS_rf64    := $(BUILD)/rf64/eco
HANDOFF_SOURCE_base     := constraints
HANDOFF_SOURCE_900      := constraints/eco
HANDOFF_SOURCE_1000     := constraints/1000
HANDOFF_SOURCE_b0       := constraints/1000
HANDOFF_SOURCE_b1       := constraints/1000
HANDOFF_SOURCE_compact  := constraints/compact
HANDOFF_SOURCE_rf64     := constraints/eco

# B1 changes the top alone, which stands among B0's partitions
HANDOFF_LEVELS_b1     := spondee_scu
HANDOFF_PARTS_b1      := $(BUILD)/b0
handoff_levels         = $(or $(HANDOFF_LEVELS_$(1)),$(HANDOFF_SDC_LEVELS))
handoff_parts          = $(or $(HANDOFF_PARTS_$(1)),$(HANDOFF_LAYOUTS_$(1)))

# Sign-off's parasitics of a level, which carry the via resistance that the
# flow's extraction leaves out: $(call handoff_parasitics,REVISION,LEVEL,CORNER)
handoff_parasitics     = $(BUILD)/signoff/$(2)$(if $(filter-out base,$(1)),_$(1))/parasitics/$(3).spef

# ---------------------------------------------------------------- sequential views
# The kit's clock gates give their falling GCLK arc the condition
# "(ENA) + (!ENA * SE)". With test_mode at 1 the condition is constant, and
# the timer then disables the gate's plain arc, so that no rising edge passes
# any clock gate in scan shift. The timer reads copies without that condition.
HANDOFF_LIBERTY   := $(HANDOFF_SDC)/liberty
HANDOFF_SEQ_VIEWS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(addprefix $(HANDOFF_LIBERTY)/,$(notdir $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib)))))

$(HANDOFF_LIBERTY)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@
	@if cmp -s $< $@; then rm $@; echo "$<: no clock gate condition to remove"; exit 1; fi

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad handoff-sdc-force

handoff-sdc-force:

# ---------------------------------------------------------------- writing
# One file per revision, level, mode and corner, in
# build/handoff-sdc/REVISION/LEVEL/LEVEL.MODE.CORNER.sdc. A level's files are
# written again when the content of their inputs changes: the source
# constraints, the sign-off installation's budget procedures, the sequential
# views, the final netlist, sign-off's parasitics, and at the top the
# partitions' views. The layouts, parasitics and views are in the checksums
# but are no prerequisites, so that no rule here starts the layout flow or
# sign-off.
define handoff_sdc_level
HANDOFF_SDC_INPUTS_$(1)_$(2) := flow/lib/handoff_sdc.tcl flow/lib/corner_open.tcl flow/$(2)/setup.tcl \
  constraints/scu_common.sdc $(wildcard constraints/$(2).*sdc) \
  $(if $(filter-out base,$(1)),$(wildcard $(HANDOFF_SOURCE_$(1))/$(2).*sdc $(HANDOFF_SOURCE_$(1))/$(2)_*.sdc)) $(SIGNOFF_SDC_TCL) \
  $(HANDOFF_SEQ_VIEWS) $(HANDOFF_LAYOUTS_$(1))/$(2)/final/$(2).v \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_parasitics,$(1),$(2),$(corner))) \
  $(if $(filter spondee_scu,$(2)),$(foreach part,scu_bank scu_dist,$(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(call handoff_parts,$(1))/$(part)/views/$(part)_$(corner).lib)))

$(HANDOFF_SDC)/$(1)/$(2)/inputs.sum: handoff-sdc-force $(HANDOFF_SEQ_VIEWS)
	@mkdir -p $$(@D)
	@sha256sum $$(HANDOFF_SDC_INPUTS_$(1)_$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_file,$(1),$(2),$(mode),$(corner)))))

HANDOFF_SDC_FILES += $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_SDC)/$(1)/$(2)/$(2).$(mode).$(corner).sdc))
endef

# $(call handoff_sdc_file,REVISION,LEVEL,MODE,CORNER)
define handoff_sdc_file
$(HANDOFF_SDC)/$(1)/$(2)/$(2).$(3).$(4).sdc: $(HANDOFF_SDC)/$(1)/$(2)/inputs.sum
	@LEVEL=$(2) MODE=$(3) CORNER=$(4) LAYOUT_DIR=$(HANDOFF_LAYOUTS_$(1))/$(2)/final \
	  PARTITION_BUILD=$(call handoff_parts,$(1)) SOURCE_SDC=$(HANDOFF_SOURCE_$(1))/$(2).$(3).sdc OUT_SDC=$$@ \
	  PARASITICS=$(call handoff_parasitics,$(1),$(2),$(4)) TIMER_LIBERTY=$(HANDOFF_LIBERTY) \
	  $(STA_RUN) flow/lib/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { rm -f $$@; grep -h -B2 -A10 "^Error" $$(@:.sdc=.log) | head -20; exit 1; }; \
	grep -h "^$(2) handoff-sdc" $$(@:.sdc=.log) | sed "s/^/$(1) /"
endef

HANDOFF_SDC_FILES :=
$(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),\
  $(eval $(call handoff_sdc_level,$(revision),$(level)))))

handoff-sdc: $(HANDOFF_SDC_FILES)

# ---------------------------------------------------------------- comparison
# Every file timed against its source constraints on the same final netlist
# and sign-off's parasitics, one corner a session, into
# build/handoff-sdc/compare.txt
# $(call handoff_sdc_row,REVISION,LEVEL,MODE,CORNER,STANDALONE FILE)
handoff_sdc_row = {$(2) $(1) $(3) $(4) $(HANDOFF_SOURCE_$(1))/$(2).$(3).sdc $(5) \
  $(HANDOFF_LAYOUTS_$(1))/$(2)/final $(call handoff_parts,$(1)) $(call handoff_parasitics,$(1),$(2),$(4))}

HANDOFF_SDC_ROWS := $(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),\
  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(call handoff_sdc_row,$(revision),$(level),$(mode),$(corner),$(HANDOFF_SDC)/$(revision)/$(level)/$(level).$(mode).$(corner).sdc)))))

# $(call handoff_sdc_compare,ROWS,FOLDER,TABLE)
define handoff_sdc_compare
COMPARE_ROWS="$(1)" COMPARE_DIR=$(2) COMPARE_TABLE=$(3) COMPARE_RUN="$(STA_RUN)" TIMER_LIBERTY=$(HANDOFF_LIBERTY) \
  COMPARE_JOBS=$(THREADS) COMPARE_LIMIT=$(HANDOFF_SDC_LIMIT) $(STA_RUN) scripts/handoff_sdc_compare.tcl
endef

check-handoff-sdc: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_SDC)/compare
	@$(call handoff_sdc_compare,$(HANDOFF_SDC_ROWS),$(HANDOFF_SDC)/compare,$(HANDOFF_SDC)/compare.txt)

# Each case edits a copy of one generated file, named by its path under
# build/handoff-sdc; the comparison must fail on the port that the case names.
# A case of a revision left out of the list is named as skipped. A last case
# times the bank's scan shift at FF with the kit's own sequential views,
# whose clock gates stop the rising edge, and must fail on the registers left
# without it.
HANDOFF_SDC_CASES := $(wildcard tests/cases/handoff_sdc_bad_*.sed)

# A shell case arm that sets a revision's layouts, partitions and source
handoff_case_arm = $(1)) layouts=$(HANDOFF_LAYOUTS_$(1)); parts=$(call handoff_parts,$(1)); source=$(HANDOFF_SOURCE_$(1));;

check-handoff-sdc-bad: $(HANDOFF_SDC_FILES)
	@for case in $(HANDOFF_SDC_CASES); do \
	  file=$$(sed -n 's/^# file: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  revision=$${file%%/*}; name=$$(basename $$file .sdc); level=$${name%%.*}; \
	  mode=$$(echo $$name | cut -d. -f2); corner=$$(echo $$name | cut -d. -f3); \
	  case $$revision in \
	    $(foreach revision,$(HANDOFF_SDC_REVISIONS),$(call handoff_case_arm,$(revision))) \
	    *) echo "$$case: skipped, $$revision is not among $(HANDOFF_SDC_REVISIONS)"; continue;; \
	  esac; \
	  folder=$(HANDOFF_SDC)/bad/$$(basename $$case .sed); rm -rf $$folder; mkdir -p $$folder; \
	  test -f $(HANDOFF_SDC)/$$file || { echo "$$case: no file $(HANDOFF_SDC)/$$file"; exit 1; }; \
	  sed -f $$case $(HANDOFF_SDC)/$$file > $$folder/$$name.sdc; \
	  cmp -s $(HANDOFF_SDC)/$$file $$folder/$$name.sdc && { echo "$$case: changed nothing in $$file"; exit 1; }; \
	  suffix=$$([ $$revision = base ] || echo _$$revision); \
	  parasitics=$(BUILD)/signoff/$$level$$suffix/parasitics/$$corner.spef; \
	  row="{$$level $$revision $$mode $$corner $$source/$$level.$$mode.sdc $$folder/$$name.sdc $$layouts/$$level/final $$parts $$parasitics}"; \
	  if $(call handoff_sdc_compare,$$row,$$folder,$$folder/compare.txt) > $$folder/run.log 2>&1; then \
	    echo "$$case: the comparison passed a bad file"; exit 1; fi; \
	  grep "through port $$item differs" $$folder/compare.txt || { echo "$$case: $$item did not fail"; exit 1; }; \
	done
	@$(if $(filter base,$(HANDOFF_SDC_REVISIONS)),,echo "kit views: skipped, base is not among $(HANDOFF_SDC_REVISIONS)"; exit 0;) \
	folder=$(HANDOFF_SDC)/bad/kit_views; rm -rf $$folder; mkdir -p $$folder; \
	row="$(call handoff_sdc_row,base,scu_bank,shift,FF,$(HANDOFF_SDC)/base/scu_bank/scu_bank.shift.FF.sdc)"; \
	if COMPARE_ROWS="$$row" COMPARE_DIR=$$folder COMPARE_TABLE=$$folder/compare.txt COMPARE_RUN="$(STA_RUN)" \
	     TIMER_LIBERTY=$(KIT_DIR)/lib/NLDM COMPARE_JOBS=$(THREADS) COMPARE_LIMIT=$(HANDOFF_SDC_LIMIT) \
	     $(STA_RUN) scripts/handoff_sdc_compare.tcl > $$folder/run.log 2>&1; then \
	  echo "kit views: the comparison passed with the clock gates closed in scan shift"; exit 1; fi; \
	grep "register clock pins miss a clock edge" $$folder/compare.txt \
	  || { echo "kit views: no register was found without a clock edge"; exit 1; }
