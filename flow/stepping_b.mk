# ============================================================================
# stepping_b.mk : stepping B, spare cells (B0) and metal change (B1)
# ============================================================================

B0_LEVELS := scu_bank scu_dist
B0_BUILD  := $(BUILD)/b0

# ---------------------------------------------------------------- cluster sites
# The partitions take a regular grid of columns by rows. The top's cells lie
# in channels and edge strips around the partitions, so its clusters take the
# fewest points of a 5 um lattice on its rows that bring every cell within
# 26 um, which leaves 4 um for the spread of a cluster's cells.
SPARE_PLAN_scu_bank    := --grid 9x3
SPARE_PLAN_scu_dist    := --grid 3x9
SPARE_PLAN_spondee_scu := --cover 5 --reach 26

.PHONY: b0 b0-gds b0-views

b0: $(addprefix b0-,$(B0_LEVELS)) b0-spondee_scu
b0-gds: $(addprefix b0-gds-,$(B0_LEVELS)) b0-gds-spondee_scu
b0-views: $(addprefix b0-views-,$(B0_LEVELS)) b0-views-spondee_scu

define spare_sites
$(B0_BUILD)/$(1)/spare_sites.tcl: $(GRADE_BUILD)/$(1)/final/$(1).def flow/lib/spare_sites.py flow-force
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) flow/lib/spare_sites.py --def $$< $(SPARE_PLAN_$(1)) --out $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(B0_LEVELS) $(TOP_LEVEL),$(eval $(call spare_sites,$(level))))

# ---------------------------------------------------------------- partitions
# Spares are placed on the routed 1.0 GHz layout of each level, and the stage
# is redone when the content of its inputs changes. Layouts, GDS and views
# stand in build/b0/LEVEL.
B0_INPUTS = flow/lib/spares.tcl flow/lib/spare_cluster.tcl flow/lib/open.tcl flow/lib/kit.tcl flow/lib/checks.tcl flow/lib/report.tcl \
            flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(B0_BUILD)/$(1)/spare_sites.tcl \
            $(GRADE_SDC)/$(1).sdc $(GRADE_SDC)/$(1).func.sdc $(wildcard $(GRADE_SDC)/$(1)_ports.sdc) \
            constraints/$(1).sdc constraints/$(1).func.sdc constraints/scu_common.sdc \
            $(GRADE_BUILD)/$(1)/final/$(1).odb $(GRADE_BUILD)/$(1)/final/$(1).spef

B0_ENV = LEVEL=$(1) BUILD_DIR=$(B0_BUILD)/$(1) BASE_DIR=$(GRADE_BUILD)/$(1)/final \
         NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=$(GRADE_SDC)/$(1).sdc \
         FUNC_SDC=$(GRADE_SDC)/$(1).func.sdc SHIFT_SDC=$(GRADE_SDC)/$(1).shift.sdc \
         SPARE_SITES=$(B0_BUILD)/$(1)/spare_sites.tcl

define spares_level
$(B0_BUILD)/$(1)/spares.sum: $(B0_INPUTS) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(B0_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(B0_BUILD)/$(1)/final/$(1).,odb def v spef) &: $(B0_BUILD)/$(1)/spares.sum
	@echo "$(1) spare cells"
	@start=$$$$(date +%s); \
	$(B0_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/spares.tcl > $(B0_BUILD)/$(1)/spares.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(B0_BUILD)/$(1)/spares.log | head -40; exit 1; }; \
	grep -h "^$(1) spares" $(B0_BUILD)/$(1)/spares.log; \
	echo "$(1) spares: $$$$(( $$$$(date +%s) - start )) s"

$(B0_BUILD)/$(1)/final/$(1).gds: $(B0_BUILD)/$(1)/final/$(1).def flow/lib/gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $$< --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach macro,$(FLOW_MACROS_$(1)),$(KIT_DIR)/lef/$(macro).lef) \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --out $$@ > $(B0_BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(B0_BUILD)/$(1)/gds.log; exit 1; }; \
	tail -1 $(B0_BUILD)/$(1)/gds.log

# Abstract and a timing view of each corner, one session a corner, from the
# grade's constraints
$(B0_BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(B0_BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
    $(B0_BUILD)/$(1)/final/$(1).odb $(B0_BUILD)/$(1)/final/$(1).spef flow/lib/views.tcl
	@mkdir -p $(B0_BUILD)/$(1)/views
	@for corner in $(VIEW_CORNERS); do \
	  $(B0_ENV) CORNERS=$$$$corner $(PNR_RUN) flow/lib/views.tcl > $(B0_BUILD)/$(1)/views/$$$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(B0_BUILD)/$(1)/views/$$$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(1) views" $(B0_BUILD)/$(1)/views/$$$$corner.log; \
	done

b0-round-$(1): $(B0_BUILD)/$(1)/final/$(1).odb
b0-gds-$(1): $(B0_BUILD)/$(1)/final/$(1).gds
b0-views-$(1): $(B0_BUILD)/$(1)/views/$(1).lef
b0-$(1): b0-gds-$(1) b0-views-$(1)

.PHONY: b0-round-$(1) b0-gds-$(1) b0-views-$(1) b0-$(1)
endef
$(foreach level,$(B0_LEVELS),$(eval $(call spares_level,$(level))))

# ---------------------------------------------------------------- top
# Spares on the routed 1.0 GHz top, with the partitions' views of B0
B0_TOP_BUILD  := $(B0_BUILD)/$(TOP_LEVEL)
B0_TOP_VIEWS  := $(foreach part,$(TOP_PARTS),$(B0_BUILD)/$(part)/views/$(part).lef \
                      $(foreach corner,$(TOP_VIEW_CORNERS),$(B0_BUILD)/$(part)/views/$(part)_$(corner).lib))
B0_TOP_GDS    := $(foreach part,$(TOP_PARTS),$(B0_BUILD)/$(part)/final/$(part).gds)
B0_TOP_INPUTS := $(filter-out $(TOP_VIEWS),$(TOP_SCRIPTS)) $(B0_TOP_VIEWS) flow/lib/spares.tcl flow/lib/spare_cluster.tcl flow/lib/top_clock_report.tcl \
                    $(B0_TOP_BUILD)/spare_sites.tcl $(addprefix $(GRADE_SDC)/$(TOP_LEVEL),.sdc .func.sdc .shift.sdc) \
                    constraints/$(TOP_LEVEL).shift.sdc \
                    $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).odb $(GRADE_TOP_BUILD)/final/$(TOP_LEVEL).spef
B0_TOP_ENV    := LEVEL=$(TOP_LEVEL) BUILD_DIR=$(B0_TOP_BUILD) BASE_DIR=$(GRADE_TOP_BUILD)/final \
                    NETLIST=$(TOP_BUILD)/synth/synth.v SDC=$(GRADE_SDC)/$(TOP_LEVEL).sdc \
                    FUNC_SDC=$(GRADE_SDC)/$(TOP_LEVEL).func.sdc PARTITION_BUILD=$(B0_BUILD) \
                    SPARE_SITES=$(B0_TOP_BUILD)/spare_sites.tcl

$(B0_TOP_BUILD)/spares.sum: $(B0_TOP_INPUTS) top-force
	@mkdir -p $(@D)
	@sha256sum $(B0_TOP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(B0_TOP_BUILD)/final/$(TOP_LEVEL).,odb def v spef) &: $(B0_TOP_BUILD)/spares.sum
	@echo "$(TOP_LEVEL) spare cells"
	@start=$$(date +%s); \
	$(B0_TOP_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/spares.tcl > $(B0_TOP_BUILD)/spares.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(B0_TOP_BUILD)/spares.log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) spares" $(B0_TOP_BUILD)/spares.log; \
	echo "$(TOP_LEVEL) spares: $$(( $$(date +%s) - start )) s"

$(B0_TOP_BUILD)/final/$(TOP_LEVEL).gds: $(B0_TOP_BUILD)/final/$(TOP_LEVEL).def $(B0_TOP_GDS) \
    $(foreach part,$(TOP_PARTS),$(B0_BUILD)/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(B0_BUILD)/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(B0_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds > $(B0_TOP_BUILD)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(B0_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(B0_TOP_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(B0_TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(B0_TOP_BUILD)/gds.log; exit 1; }; \
	rm -f $(B0_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(B0_TOP_BUILD)/gds.log

$(B0_TOP_BUILD)/views/$(TOP_LEVEL).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(B0_TOP_BUILD)/views/$(TOP_LEVEL)_$(corner).lib) &: \
    $(B0_TOP_BUILD)/final/$(TOP_LEVEL).odb $(B0_TOP_BUILD)/final/$(TOP_LEVEL).spef flow/lib/top_views.tcl
	@mkdir -p $(B0_TOP_BUILD)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(B0_TOP_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/top_views.tcl > $(B0_TOP_BUILD)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(B0_TOP_BUILD)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(B0_TOP_BUILD)/views/$$corner.log; \
	done

b0-round-$(TOP_LEVEL): $(B0_TOP_BUILD)/final/$(TOP_LEVEL).odb
b0-gds-$(TOP_LEVEL): $(B0_TOP_BUILD)/final/$(TOP_LEVEL).gds
b0-views-$(TOP_LEVEL): $(B0_TOP_BUILD)/views/$(TOP_LEVEL).lef
b0-$(TOP_LEVEL): b0-gds-$(TOP_LEVEL) b0-views-$(TOP_LEVEL)

.PHONY: b0-round-$(TOP_LEVEL) b0-gds-$(TOP_LEVEL) b0-views-$(TOP_LEVEL) b0-$(TOP_LEVEL)


# ---------------------------------------------------------------- B1
# The metal-only change on the routed B0 top, named by its settings. The
# partitions stay as in B0.
B1_BUILD      := $(BUILD)/b1
B1_TOP_BUILD  := $(B1_BUILD)/$(TOP_LEVEL)
B1_SETTINGS   := flow/$(TOP_LEVEL)/b1_slverr.tcl
B1_TOP_INPUTS := $(filter-out $(TOP_VIEWS),$(TOP_SCRIPTS)) $(B0_TOP_VIEWS) flow/lib/metal_eco.tcl flow/lib/top_clock_report.tcl $(B1_SETTINGS) \
                 $(addprefix $(GRADE_SDC)/$(TOP_LEVEL),.sdc .func.sdc .shift.sdc) constraints/$(TOP_LEVEL).shift.sdc \
                 $(B0_TOP_BUILD)/final/$(TOP_LEVEL).odb $(B0_TOP_BUILD)/final/$(TOP_LEVEL).spef
B1_TOP_ENV    := LEVEL=$(TOP_LEVEL) BUILD_DIR=$(B1_TOP_BUILD) BASE_DIR=$(B0_TOP_BUILD)/final \
                 NETLIST=$(B1_BUILD)/$(TOP_LEVEL)/synth/synth.v SDC=$(GRADE_SDC)/$(TOP_LEVEL).sdc \
                 FUNC_SDC=$(GRADE_SDC)/$(TOP_LEVEL).func.sdc PARTITION_BUILD=$(B0_BUILD) \
                 CHANGE_SETTINGS=$(B1_SETTINGS)

.PHONY: b1 b1-round b1-gds b1-views

b1: b1-gds b1-views
b1-round: $(B1_TOP_BUILD)/final/$(TOP_LEVEL).odb
b1-gds: $(B1_TOP_BUILD)/final/$(TOP_LEVEL).gds
b1-views: $(B1_TOP_BUILD)/views/$(TOP_LEVEL).lef

$(B1_TOP_BUILD)/change.sum: $(B1_TOP_INPUTS) top-force
	@mkdir -p $(@D)
	@sha256sum $(B1_TOP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(B1_TOP_BUILD)/final/$(TOP_LEVEL).,odb def v spef) &: $(B1_TOP_BUILD)/change.sum
	@echo "$(TOP_LEVEL) metal change B1"
	@start=$$(date +%s); \
	$(B1_TOP_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/metal_eco.tcl > $(B1_TOP_BUILD)/change.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(B1_TOP_BUILD)/change.log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) change" $(B1_TOP_BUILD)/change.log; \
	echo "$(TOP_LEVEL) change: $$(( $$(date +%s) - start )) s"

$(B1_TOP_BUILD)/final/$(TOP_LEVEL).gds: $(B1_TOP_BUILD)/final/$(TOP_LEVEL).def $(B0_TOP_GDS) \
    $(foreach part,$(TOP_PARTS),$(B0_BUILD)/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(B0_BUILD)/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(B1_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds > $(B1_TOP_BUILD)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(B1_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(B0_TOP_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(B1_TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(B1_TOP_BUILD)/gds.log; exit 1; }; \
	rm -f $(B1_TOP_BUILD)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(B1_TOP_BUILD)/gds.log

$(B1_TOP_BUILD)/views/$(TOP_LEVEL).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(B1_TOP_BUILD)/views/$(TOP_LEVEL)_$(corner).lib) &: \
    $(B1_TOP_BUILD)/final/$(TOP_LEVEL).odb $(B1_TOP_BUILD)/final/$(TOP_LEVEL).spef flow/lib/top_views.tcl
	@mkdir -p $(B1_TOP_BUILD)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(B1_TOP_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/top_views.tcl > $(B1_TOP_BUILD)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(B1_TOP_BUILD)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(B1_TOP_BUILD)/views/$$corner.log; \
	done
