# ============================================================================
# grade.mk : 1.0 GHz grade of every level
# ============================================================================

GRADE_LEVELS := scu_bank scu_dist
GRADE_BUILD  := $(BUILD)/1000
GRADE_SDC    := constraints/1000

.PHONY: grade grade-gds grade-views grade-before grade-after grade-slews

grade: $(addprefix grade-,$(GRADE_LEVELS)) grade-spondee_scu
grade-gds: $(addprefix grade-gds-,$(GRADE_LEVELS)) grade-gds-spondee_scu
grade-views: $(addprefix grade-views-,$(GRADE_LEVELS)) grade-views-spondee_scu

# ---------------------------------------------------------------- partitions
# The grade's rounds start from the routed 900 MHz layout of each level and
# are redone when the content of their inputs changes. Their layouts, GDS and
# views stand in build/1000/LEVEL.
GRADE_INPUTS = flow/lib/eco.tcl flow/lib/open.tcl flow/lib/kit.tcl flow/lib/checks.tcl flow/lib/report.tcl \
               flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/grade_1000.tcl \
               $(GRADE_SDC)/$(1).sdc $(GRADE_SDC)/$(1).func.sdc $(GRADE_SDC)/$(1).shift.sdc $(wildcard $(GRADE_SDC)/$(1)_ports.sdc) \
               constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/scu_common.sdc \
               $(ECO_BUILD)/$(1)/final/$(1).odb $(ECO_BUILD)/$(1)/final/$(1).spef

GRADE_ENV = LEVEL=$(1) BUILD_DIR=$(GRADE_BUILD)/$(1) BASE_DIR=$(ECO_BUILD)/$(1)/final \
            NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=$(GRADE_SDC)/$(1).sdc \
            FUNC_SDC=$(GRADE_SDC)/$(1).func.sdc SHIFT_SDC=$(GRADE_SDC)/$(1).shift.sdc \
            ECO_SETTINGS=flow/$(1)/grade_1000.tcl

define grade_level
$(GRADE_BUILD)/$(1)/grade.sum: $(GRADE_INPUTS) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(GRADE_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(GRADE_BUILD)/$(1)/final/$(1).,odb def v spef) &: $(GRADE_BUILD)/$(1)/grade.sum
	@echo "$(1) 1.0 GHz grade"
	@start=$$$$(date +%s); \
	$(GRADE_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/eco.tcl > $(GRADE_BUILD)/$(1)/grade.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(GRADE_BUILD)/$(1)/grade.log | head -40; exit 1; }; \
	grep -h "^$(1) eco" $(GRADE_BUILD)/$(1)/grade.log; \
	echo "$(1) grade: $$$$(( $$$$(date +%s) - start )) s"

$(GRADE_BUILD)/$(1)/final/$(1).gds: $(GRADE_BUILD)/$(1)/final/$(1).def flow/lib/gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $$< --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach macro,$(FLOW_MACROS_$(1)),$(KIT_DIR)/lef/$(macro).lef) \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --out $$@ > $(GRADE_BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/$(1)/gds.log; exit 1; }; \
	tail -1 $(GRADE_BUILD)/$(1)/gds.log

# Abstract and a timing view of each corner, one session a corner, from the
# grade's constraints
$(GRADE_BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(GRADE_BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
    $(GRADE_BUILD)/$(1)/final/$(1).odb $(GRADE_BUILD)/$(1)/final/$(1).spef flow/lib/views.tcl
	@mkdir -p $(GRADE_BUILD)/$(1)/views
	@for corner in $(VIEW_CORNERS); do \
	  $(GRADE_ENV) CORNERS=$$$$corner $(PNR_RUN) flow/lib/views.tcl > $(GRADE_BUILD)/$(1)/views/$$$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(GRADE_BUILD)/$(1)/views/$$$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(1) views" $(GRADE_BUILD)/$(1)/views/$$$$corner.log; \
	done

grade-round-$(1): $(GRADE_BUILD)/$(1)/final/$(1).odb
grade-gds-$(1): $(GRADE_BUILD)/$(1)/final/$(1).gds
grade-views-$(1): $(GRADE_BUILD)/$(1)/views/$(1).lef
grade-$(1): grade-gds-$(1) grade-views-$(1)

.PHONY: grade-round-$(1) grade-gds-$(1) grade-views-$(1) grade-$(1)
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_level,$(level))))

# ---------------------------------------------------------------- top
# A round on the routed 900 MHz top, with the partitions' views of the grade
GRADE_TOP_BUILD  := $(GRADE_BUILD)/$(TOP_LEVEL)
GRADE_TOP_VIEWS  := $(foreach part,$(TOP_PARTS),$(GRADE_BUILD)/$(part)/views/$(part).lef \
                      $(foreach corner,$(TOP_VIEW_CORNERS),$(GRADE_BUILD)/$(part)/views/$(part)_$(corner).lib))
GRADE_TOP_GDS    := $(foreach part,$(TOP_PARTS),$(GRADE_BUILD)/$(part)/final/$(part).gds)
GRADE_TOP_INPUTS := $(filter-out $(TOP_VIEWS),$(TOP_SCRIPTS)) $(GRADE_TOP_VIEWS) flow/lib/top_eco.tcl \
                    flow/$(TOP_LEVEL)/grade_1000.tcl $(addprefix $(GRADE_SDC)/$(TOP_LEVEL),.sdc .func.sdc .shift.sdc) \
                    constraints/$(TOP_LEVEL).shift.sdc \
                    $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).odb $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).spef
GRADE_TOP_ENV    := LEVEL=$(TOP_LEVEL) BUILD_DIR=$(GRADE_TOP_BUILD) BASE_DIR=$(TOP_ECO_BUILD)/final \
                    NETLIST=$(TOP_BUILD)/synth/synth.v SDC=$(GRADE_SDC)/$(TOP_LEVEL).sdc \
                    FUNC_SDC=$(GRADE_SDC)/$(TOP_LEVEL).func.sdc PARTITION_BUILD=$(GRADE_BUILD) \
                    ECO_SETTINGS=flow/$(TOP_LEVEL)/grade_1000.tcl

$(GRADE_TOP_BUILD)/grade.sum: $(GRADE_TOP_INPUTS) top-force
	@mkdir -p $(@D)
	@sha256sum $(GRADE_TOP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).,odb def v spef) &: $(GRADE_TOP_BUILD)/grade.sum
	@echo "$(TOP_LEVEL) 1.0 GHz grade"
	@start=$$(date +%s); \
	$(GRADE_TOP_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/top_eco.tcl > $(GRADE_TOP_BUILD)/grade.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(GRADE_TOP_BUILD)/grade.log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) eco" $(GRADE_TOP_BUILD)/grade.log; \
	echo "$(TOP_LEVEL) grade: $$(( $$(date +%s) - start )) s"

$(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).gds: $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).def $(GRADE_TOP_GDS) \
    $(foreach part,$(TOP_PARTS),$(GRADE_BUILD)/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(GRADE_BUILD)/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds > $(GRADE_TOP_BUILD)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(GRADE_TOP_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(GRADE_TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(GRADE_TOP_BUILD)/gds.log; exit 1; }; \
	rm -f $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(GRADE_TOP_BUILD)/gds.log

$(GRADE_TOP_BUILD)/views/$(TOP_LEVEL).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(GRADE_TOP_BUILD)/views/$(TOP_LEVEL)_$(corner).lib) &: \
    $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).odb $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).spef flow/lib/top_views.tcl
	@mkdir -p $(GRADE_TOP_BUILD)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(GRADE_TOP_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/top_views.tcl > $(GRADE_TOP_BUILD)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(GRADE_TOP_BUILD)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(GRADE_TOP_BUILD)/views/$$corner.log; \
	done

grade-round-$(TOP_LEVEL): $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).odb
grade-gds-$(TOP_LEVEL): $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).gds
grade-views-$(TOP_LEVEL): $(GRADE_TOP_BUILD)/views/$(TOP_LEVEL).lef
grade-$(TOP_LEVEL): grade-gds-$(TOP_LEVEL) grade-views-$(TOP_LEVEL)

.PHONY: grade-round-$(TOP_LEVEL) grade-gds-$(TOP_LEVEL) grade-views-$(TOP_LEVEL) grade-$(TOP_LEVEL)

# ---------------------------------------------------------------- path classes
# Failing endpoints by class at 1.0 GHz, one corner a session: before, on the
# 900 MHz layouts with their views, and after, on the grade's layouts
# $(call grade_classes,LEVEL,LAYOUT FOLDER,PARTITION VIEWS OR EMPTY,REPORT FOLDER)
define grade_classes
mkdir -p $(4); \
for run in func_SS func_FF shift_SS shift_FF; do \
  LEVEL=$(1) BUILD_DIR=$(4)/$(1) NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=$(GRADE_SDC)/$(1).sdc \
    FUNC_SDC=$(GRADE_SDC)/$(1).func.sdc DATABASE=$(2)/final/$(1).odb SPEF=$(2)/final/$(1).spef \
    REPORT=$(4)/$(1)_$$run.rpt MODE=$${run%_*} CORNERS=$${run#*_} $(if $(3),PARTITION_BUILD=$(3)) \
    $(PNR_RUN) flow/lib/timing_classes.tcl > $(4)/$(1)_$$run.log 2>&1 \
    || { grep -h -B2 -A20 "^Error" $(4)/$(1)_$$run.log | head -40; exit 1; }; \
  cat $(4)/$(1)_$$run.rpt; \
done
endef

grade-before:
	@$(foreach level,$(GRADE_LEVELS),$(call grade_classes,$(level),$(ECO_BUILD)/$(level),,$(GRADE_BUILD)/before) &&) \
	$(call grade_classes,$(TOP_LEVEL),$(TOP_ECO_BUILD),$(ECO_BUILD),$(GRADE_BUILD)/before)

grade-after:
	@$(foreach level,$(GRADE_LEVELS),$(call grade_classes,$(level),$(GRADE_BUILD)/$(level),,$(GRADE_BUILD)/after) &&) \
	$(call grade_classes,$(TOP_LEVEL),$(GRADE_TOP_BUILD),$(GRADE_BUILD),$(GRADE_BUILD)/after)

# ---------------------------------------------------------------- top transitions
# The ten slowest transitions of the top at SS, with driver and wire length,
# on the 900 MHz layout and on the grade's
# $(call grade_slews,LAYOUT FOLDER,VIEWS,SDC FOLDER,REPORT)
define grade_slews
mkdir -p $(dir $(4)); \
LEVEL=$(TOP_LEVEL) BUILD_DIR=$(dir $(4)) NETLIST=$(TOP_BUILD)/synth/synth.v SDC=$(3)/$(TOP_LEVEL).sdc \
  FUNC_SDC=$(3)/$(TOP_LEVEL).func.sdc DATABASE=$(1)/final/$(TOP_LEVEL).odb SPEF=$(1)/final/$(TOP_LEVEL).spef \
  REPORT=$(4) CORNERS=SS PARTITION_BUILD=$(2) \
  $(PNR_RUN) flow/lib/top_slews.tcl > $(4:.rpt=.log) 2>&1 \
  || { grep -h -B2 -A20 "^Error" $(4:.rpt=.log) | head -40; exit 1; }; \
cat $(4)
endef

grade-slews:
	@$(call grade_slews,$(TOP_ECO_BUILD),$(ECO_BUILD),constraints/eco,$(GRADE_BUILD)/slews/900.rpt)
	@$(call grade_slews,$(GRADE_TOP_BUILD),$(GRADE_BUILD),$(GRADE_SDC),$(GRADE_BUILD)/slews/1000.rpt)
