# ============================================================================
# compact.mk : the compact derivative at 900 MHz
# ============================================================================

COMPACT_BUILD := $(BUILD)/compact
COMPACT_SDC   := constraints/compact
COMPACT_ECO   := $(COMPACT_BUILD)/eco

.PHONY: compact compact-place

compact: $(addprefix compact-eco-,$(FLOW_LEVELS)) compact-eco-$(TOP_LEVEL)
compact-place: $(addprefix compact-place-,$(FLOW_LEVELS))

# ---------------------------------------------------------------- partitions
# The partitions' own stages and scripts, driven by flow/LEVEL/compact.tcl,
# from the same synthesized netlists, timed at 900 MHz
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level),$(COMPACT_BUILD)/$(level),$(COMPACT_SDC),compact,compact-)))

# ---------------------------------------------------------------- partition ECO rounds
# The last violations of each routed partition are closed by a round of the
# timing ECO script on its routed database, with the derivative's settings.
# The round's layout, GDS and views stand in build/compact/eco/LEVEL and are
# the derivative's layout.
COMPACT_ECO_INPUTS = flow/lib/eco.tcl flow/lib/open.tcl flow/lib/kit.tcl flow/lib/checks.tcl flow/lib/report.tcl \
                     flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/compact.tcl \
                     $(COMPACT_SDC)/$(1).sdc $(COMPACT_SDC)/$(1).func.sdc $(COMPACT_SDC)/$(1).shift.sdc $(wildcard $(COMPACT_SDC)/$(1)_ports.sdc) \
                     constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/scu_common.sdc \
                     $(COMPACT_BUILD)/$(1)/final/$(1).odb $(COMPACT_BUILD)/$(1)/final/$(1).spef

COMPACT_ECO_ENV = LEVEL=$(1) BUILD_DIR=$(COMPACT_ECO)/$(1) BASE_DIR=$(COMPACT_BUILD)/$(1)/final VARIANT=compact \
                  NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=$(COMPACT_SDC)/$(1).sdc \
                  FUNC_SDC=$(COMPACT_SDC)/$(1).func.sdc SHIFT_SDC=$(COMPACT_SDC)/$(1).shift.sdc \
                  ECO_SETTINGS=flow/$(1)/compact.tcl

define compact_eco_level
$(COMPACT_ECO)/$(1)/eco.sum: $(COMPACT_ECO_INPUTS) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(COMPACT_ECO_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(COMPACT_ECO)/$(1)/final/$(1).,odb def v spef) &: $(COMPACT_ECO)/$(1)/eco.sum
	@echo "$(1) compact eco"
	@start=$$$$(date +%s); \
	$(COMPACT_ECO_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/eco.tcl > $(COMPACT_ECO)/$(1)/eco.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(COMPACT_ECO)/$(1)/eco.log | head -40; exit 1; }; \
	grep -h "^$(1) eco" $(COMPACT_ECO)/$(1)/eco.log; \
	echo "$(1) compact eco: $$$$(( $$$$(date +%s) - start )) s"

$(COMPACT_ECO)/$(1)/final/$(1).gds: $(COMPACT_ECO)/$(1)/final/$(1).def flow/lib/gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $$< --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach macro,$(FLOW_MACROS_$(1)),$(KIT_DIR)/lef/$(macro).lef) \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --out $$@ > $(COMPACT_ECO)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO)/$(1)/gds.log; exit 1; }; \
	tail -1 $(COMPACT_ECO)/$(1)/gds.log

$(COMPACT_ECO)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO)/$(1)/views/$(1)_$(corner).lib) &: \
    $(COMPACT_ECO)/$(1)/final/$(1).odb $(COMPACT_ECO)/$(1)/final/$(1).spef flow/lib/views.tcl
	@mkdir -p $(COMPACT_ECO)/$(1)/views
	@for corner in $(VIEW_CORNERS); do \
	  $(COMPACT_ECO_ENV) CORNERS=$$$$corner $(PNR_RUN) flow/lib/views.tcl > $(COMPACT_ECO)/$(1)/views/$$$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(COMPACT_ECO)/$(1)/views/$$$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(1) views" $(COMPACT_ECO)/$(1)/views/$$$$corner.log; \
	done

compact-eco-round-$(1): $(COMPACT_ECO)/$(1)/final/$(1).odb
compact-eco-$(1): $(COMPACT_ECO)/$(1)/final/$(1).gds $(COMPACT_ECO)/$(1)/views/$(1).lef

.PHONY: compact-eco-round-$(1) compact-eco-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call compact_eco_level,$(level))))

# ---------------------------------------------------------------- top
# Stepping B's synthesis on the compact partitions' final views
COMPACT_TOP       := $(COMPACT_BUILD)/$(TOP_LEVEL)
COMPACT_TOP_VIEWS := $(foreach part,$(TOP_PARTS),$(COMPACT_ECO)/$(part)/views/$(part).lef \
                       $(foreach corner,$(TOP_VIEW_CORNERS),$(COMPACT_ECO)/$(part)/views/$(part)_$(corner).lib))
COMPACT_TOP_GDS   := $(foreach part,$(TOP_PARTS),$(COMPACT_ECO)/$(part)/final/$(part).gds)
COMPACT_TOP_SCRIPTS := $(filter-out $(TOP_VIEWS),$(TOP_SCRIPTS)) $(COMPACT_TOP_VIEWS) \
                       $(COMPACT_SDC)/$(TOP_LEVEL).sdc $(COMPACT_SDC)/$(TOP_LEVEL).func.sdc \
                       flow/$(TOP_LEVEL)/compact.tcl flow/lib/spare_cluster.tcl flow/lib/spare_sites.py
COMPACT_TOP_ENV   := LEVEL=$(TOP_LEVEL) BUILD_DIR=$(COMPACT_TOP) NETLIST=$(SYNTH_B_NETLIST) VARIANT=compact \
                       SDC=$(COMPACT_SDC)/$(TOP_LEVEL).sdc FUNC_SDC=$(COMPACT_SDC)/$(TOP_LEVEL).func.sdc \
                       PARTITION_BUILD=$(COMPACT_ECO)

compact_top_inputs = $(subst $(TOP_BUILD)/,$(COMPACT_TOP)/,$(subst $(TOP_BUILD)/synth/synth.v,$(SYNTH_B_NETLIST),$(TOP_INPUTS_$(1))))

compact_top_outputs = $(subst $(TOP_BUILD)/,$(COMPACT_TOP)/,$(TOP_OUTPUTS_$(1)))
compact_top_stage   = $(call top_stage,$(1),$(COMPACT_TOP),$(SYNTH_B_NETLIST),$(COMPACT_SDC),$(COMPACT_ECO),compact,$(COMPACT_TOP_SCRIPTS) $(call compact_top_inputs,$(1)),$(call compact_top_outputs,$(1)))

$(foreach stage,$(TOP_STAGES),$(eval $(call compact_top_stage,$(stage))))

# ---------------------------------------------------------------- top ECO round
# As for the partitions, a round of the top's timing ECO script on its routed
# database, with the compact partitions' views
COMPACT_TOP_ECO        := $(COMPACT_ECO)/$(TOP_LEVEL)
COMPACT_TOP_ECO_INPUTS := $(COMPACT_TOP_SCRIPTS) flow/lib/top_eco.tcl $(COMPACT_SDC)/$(TOP_LEVEL).shift.sdc \
                          constraints/$(TOP_LEVEL).shift.sdc \
                          $(COMPACT_TOP)/final/$(TOP_LEVEL).odb $(COMPACT_TOP)/final/$(TOP_LEVEL).spef
COMPACT_TOP_ECO_ENV    := $(subst BUILD_DIR=$(COMPACT_TOP),BUILD_DIR=$(COMPACT_TOP_ECO),$(COMPACT_TOP_ENV)) \
                          BASE_DIR=$(COMPACT_TOP)/final ECO_SETTINGS=flow/$(TOP_LEVEL)/compact.tcl

$(COMPACT_TOP_ECO)/eco.sum: $(COMPACT_TOP_ECO_INPUTS) top-force
	@mkdir -p $(@D)
	@sha256sum $(COMPACT_TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).,odb def v spef) &: $(COMPACT_TOP_ECO)/eco.sum
	@echo "$(TOP_LEVEL) compact eco"
	@start=$$(date +%s); \
	$(COMPACT_TOP_ECO_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/top_eco.tcl > $(COMPACT_TOP_ECO)/eco.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(COMPACT_TOP_ECO)/eco.log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) eco" $(COMPACT_TOP_ECO)/eco.log; \
	echo "$(TOP_LEVEL) compact eco: $$(( $$(date +%s) - start )) s"

compact-place-$(TOP_LEVEL): $(COMPACT_TOP)/4_place.odb $(COMPACT_TOP)/4_place.png
compact-route-$(TOP_LEVEL): $(COMPACT_TOP)/6_route.odb
compact-finish-$(TOP_LEVEL): $(COMPACT_TOP)/final/$(TOP_LEVEL).odb $(COMPACT_TOP)/final/$(TOP_LEVEL).png
compact-eco-round-$(TOP_LEVEL): $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).odb
compact-eco-$(TOP_LEVEL): $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).gds $(COMPACT_TOP_ECO)/views/$(TOP_LEVEL).lef

.PHONY: compact-place-$(TOP_LEVEL) compact-route-$(TOP_LEVEL) compact-finish-$(TOP_LEVEL) \
        compact-eco-round-$(TOP_LEVEL) compact-eco-$(TOP_LEVEL) compact-check-floorplan-$(TOP_LEVEL)

# GDS of the top's own layout, the compact partitions' GDS merged in
$(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).gds: $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).def $(COMPACT_TOP_GDS) \
    $(foreach part,$(TOP_PARTS),$(COMPACT_ECO)/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(COMPACT_ECO)/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL)_own.gds > $(COMPACT_TOP_ECO)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(COMPACT_TOP_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(COMPACT_TOP_ECO)/gds.log 2>&1 \
	  || { tail -20 $(COMPACT_TOP_ECO)/gds.log; exit 1; }; \
	rm -f $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(COMPACT_TOP_ECO)/gds.log

# The top's abstract and a timing view of each corner, one session a corner
$(COMPACT_TOP_ECO)/views/$(TOP_LEVEL).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(COMPACT_TOP_ECO)/views/$(TOP_LEVEL)_$(corner).lib) &: \
    $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).odb $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).spef flow/lib/top_views.tcl
	@mkdir -p $(COMPACT_TOP_ECO)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(COMPACT_TOP_ECO_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/top_views.tcl > $(COMPACT_TOP_ECO)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(COMPACT_TOP_ECO)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(COMPACT_TOP_ECO)/views/$$corner.log; \
	done

$(COMPACT_TOP)/%.png: $(COMPACT_TOP)/%.def flow/lib/top_picture.tcl $(COMPACT_TOP_VIEWS)
	LEVEL=$(TOP_LEVEL) VARIANT=compact DEF=$< IMAGE=$@ PARTITION_BUILD=$(COMPACT_ECO) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/top_picture.tcl > $(COMPACT_TOP)/$*_picture.log 2>&1

compact-check-floorplan-$(TOP_LEVEL): $(COMPACT_TOP)/4_place.def
	@mkdir -p $(COMPACT_TOP)/reports
	@status=0; for check in check_floorplan check_floorplan_top; do \
	  LEVEL=$(TOP_LEVEL) VARIANT=compact PARTITION_BUILD=$(COMPACT_ECO) DEF=$< $(OPENROAD_RUN) scripts/$$check.tcl \
	    > $(COMPACT_TOP)/reports/$$check.rpt 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|OPEN|N/A|INFO|FLOORPLAN|Error)" $(COMPACT_TOP)/reports/$$check.rpt; \
	done; exit $$status

# ---------------------------------------------------------------- bank floorplan trials
# Each trial of the bank's floorplan runs to legal placement in a folder of
# its own, for the run record; the chosen floorplan is trial 3, the
# derivative's own settings. make compact-trials prints the figures.
COMPACT_TRIALS := 1 2 4

$(foreach trial,$(COMPACT_TRIALS),$(eval $(call flow_level,scu_bank,$(COMPACT_BUILD)/trial_$(trial)/scu_bank,$(COMPACT_SDC),compact_trial_$(trial),compact-trial-$(trial)-)))

compact-trials: $(foreach trial,$(COMPACT_TRIALS),compact-trial-$(trial)-place-scu_bank) compact-place-scu_bank
	@for folder in $(foreach trial,$(COMPACT_TRIALS),$(COMPACT_BUILD)/trial_$(trial)/scu_bank) $(COMPACT_BUILD)/scu_bank; do \
	  echo "$$folder"; \
	  grep -h "^scu_bank [124]_[a-z_]*:.*\(utilization\|over capacity\)" $$folder/1_floorplan.log $$folder/4_place.log \
	    | sed -e 's/, cells [0-9]*.*utilization_pct/: utilization_pct/' -e 's/, func_hold.*//'; \
	done

.PHONY: compact-trials

# ---------------------------------------------------------------- pictures
# Small pictures of the derivative's final layouts for the run records
COMPACT_PICTURES := $(foreach level,$(FLOW_LEVELS) $(TOP_LEVEL),runs/images/compact_$(level).png) \
                    $(foreach trial,1 2 3 4,runs/images/compact_bank_trial_$(trial).png)

compact-pictures: $(COMPACT_PICTURES)

define compact_picture
runs/images/compact_$(1).png: $(COMPACT_ECO)/$(1)/final/$(1).def flow/lib/picture.tcl
	LEVEL=$(1) VARIANT=compact DEF=$$< IMAGE=$$@ IMAGE_PIXELS=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/picture.tcl > $(COMPACT_ECO)/$(1)/picture.log 2>&1
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call compact_picture,$(level))))

# The bank's floorplan trials at legal placement, trial 3 being the chosen one.
# At this size the viewer leaves out the cells, which are under a pixel high,
# and shows the outline, the SRAMs, their halos and the retire region.
define compact_trial_picture
runs/images/compact_bank_trial_$(1).png: $(2)/4_place.def flow/lib/picture.tcl
	LEVEL=scu_bank VARIANT=compact DEF=$$< IMAGE=$$@ IMAGE_PIXELS=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/picture.tcl > $(2)/trial_picture.log 2>&1
endef
$(foreach trial,$(COMPACT_TRIALS),$(eval $(call compact_trial_picture,$(trial),$(COMPACT_BUILD)/trial_$(trial)/scu_bank)))
$(eval $(call compact_trial_picture,3,$(COMPACT_BUILD)/scu_bank))

runs/images/compact_$(TOP_LEVEL).png: $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).def flow/lib/top_picture.tcl $(COMPACT_TOP_VIEWS)
	LEVEL=$(TOP_LEVEL) VARIANT=compact DEF=$< IMAGE=$@ IMAGE_PIXELS=480 PARTITION_BUILD=$(COMPACT_ECO) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/lib/top_picture.tcl > $(COMPACT_TOP_ECO)/picture.log 2>&1

.PHONY: compact-pictures
