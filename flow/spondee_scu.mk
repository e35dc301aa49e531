# ============================================================================
# spondee_scu.mk : top level from floorplan to GDS
# ============================================================================

BUILD        ?= build
TOP_LEVEL    := spondee_scu
TOP_BUILD    := $(BUILD)/$(TOP_LEVEL)
TOP_PARTS    := scu_bank scu_dist
OPENROAD     ?= openroad
OPENROAD_RUN ?= $(OPENROAD) -threads $(THREADS) -no_splash -exit
PYTHON_EXE   ?= python3

TOP_SCRIPT_1_floorplan    := flow/lib/top_floorplan.tcl
TOP_SCRIPT_2_global_place := flow/lib/top_global_place.tcl
TOP_SCRIPT_3_scan_stitch  := flow/lib/top_stitch.tcl
TOP_SCRIPT_4_place        := flow/lib/top_place.tcl
TOP_SCRIPT_5_cts          := flow/lib/top_cts.tcl
TOP_SCRIPT_6_route        := flow/lib/top_route.tcl
TOP_SCRIPT_7_finish       := flow/lib/top_finish.tcl

# Corners loaded by a stage, SS alone where none are named. Hold is repaired
# at SS and FF together from the clock tree on.
TOP_CORNERS_5_cts         := SS FF
TOP_CORNERS_6_route       := SS FF
TOP_CORNERS_7_finish      := SS FF

# ---------------------------------------------------------------- inputs
# Every stage reads the partitions' final views, written from their routed
# databases: the abstract for the floorplan and one timing view per corner.
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEWS   := $(foreach part,$(TOP_PARTS),$(BUILD)/$(part)/views/$(part).lef \
                 $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/$(part)/views/$(part)_$(corner).lib))
TOP_SCRIPTS := flow/lib/top_open.tcl flow/lib/kit.tcl flow/lib/checks.tcl flow/lib/report.tcl \
               flow/lib/top_checks.tcl flow/lib/top_report.tcl \
               flow/$(TOP_LEVEL)/setup.tcl flow/$(TOP_LEVEL)/clock.tcl \
               constraints/$(TOP_LEVEL).sdc constraints/$(TOP_LEVEL).func.sdc \
               constraints/scu_common.sdc $(TOP_VIEWS)

TOP_INPUTS_1_floorplan    := $(TOP_BUILD)/synth/synth.v flow/lib/top_floorplan.tcl flow/lib/pins.tcl \
                             flow/lib/top_pins.tcl flow/lib/top_regions.tcl flow/lib/top_grid.tcl \
                             flow/lib/scan_swap.tcl flow/$(TOP_LEVEL)/floorplan.tcl
TOP_INPUTS_2_global_place := $(TOP_BUILD)/1_floorplan.odb flow/lib/top_global_place.tcl flow/lib/top_regions.tcl
TOP_INPUTS_3_scan_stitch  := $(TOP_BUILD)/2_global_place.odb flow/lib/top_stitch.tcl flow/lib/scan_stitch.tcl
TOP_INPUTS_4_place        := $(TOP_BUILD)/3_scan_stitch.odb flow/lib/top_place.tcl
TOP_INPUTS_5_cts          := $(TOP_BUILD)/4_place.odb flow/lib/top_cts.tcl flow/lib/top_clock_report.tcl
TOP_INPUTS_6_route        := $(TOP_BUILD)/5_cts.odb flow/lib/top_route.tcl flow/lib/top_clock_report.tcl
TOP_INPUTS_7_finish       := $(TOP_BUILD)/6_route.odb flow/lib/top_finish.tcl flow/lib/top_clock_report.tcl

TOP_OUTPUTS_7_finish      := $(addprefix $(TOP_BUILD)/final/$(TOP_LEVEL).,odb def v spef)

# GDS of the partitions, merged into the top's
TOP_PART_GDS := $(foreach part,$(TOP_PARTS),$(BUILD)/$(part)/final/$(part).gds)

.PHONY: top-force floorplan-$(TOP_LEVEL) global-place-$(TOP_LEVEL) stitch-$(TOP_LEVEL) \
        place-$(TOP_LEVEL) check-floorplan-$(TOP_LEVEL) cts-$(TOP_LEVEL) route-$(TOP_LEVEL) \
        finish-$(TOP_LEVEL) gds-$(TOP_LEVEL) views-$(TOP_LEVEL) \
        eco-round-$(TOP_LEVEL) eco-gds-$(TOP_LEVEL) eco-views-$(TOP_LEVEL) eco-$(TOP_LEVEL)

top-force:

# ---------------------------------------------------------------- stages
# As for the partitions, a stage is redone when the content of its inputs
# changes, and its .sum file keeps their checksums. A stage makes its own
# database and DEF, or the files that TOP_OUTPUTS names. The arguments are
# (1) the stage, (2) the top's folder, (3) its netlist, (4) its constraints'
# folder, (5) the partitions' folder, (6) a derivative's settings, (7) the
# stage's inputs and (8) its outputs.
define top_stage
$(2)/$(1).sum: $(7) top-force
	@mkdir -p $$(@D)
	@sha256sum $(7) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(or $(8),$(2)/$(1).odb $(2)/$(1).def) &: $(2)/$(1).sum
	@echo "$(TOP_LEVEL) $(1)"
	@start=$$$$(date +%s); \
	LEVEL=$(TOP_LEVEL) BUILD_DIR=$(2) NETLIST=$(3) $(if $(6),VARIANT=$(6)) \
	  SDC=$(4)/$(TOP_LEVEL).sdc FUNC_SDC=$(4)/$(TOP_LEVEL).func.sdc \
	  CORNERS="$(TOP_CORNERS_$(1))" PARTITION_BUILD=$(5) \
	  $(PNR_RUN) $(TOP_SCRIPT_$(1)) > $(2)/$(1).log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(2)/$(1).log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) $(1)" $(2)/$(1).log; \
	echo "$(TOP_LEVEL) $(1): $$$$(( $$$$(date +%s) - start )) s"
endef
TOP_STAGES := 1_floorplan 2_global_place 3_scan_stitch 4_place 5_cts 6_route 7_finish
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage),$(TOP_BUILD),$(TOP_BUILD)/synth/synth.v,constraints,$(BUILD),,\
  $(TOP_SCRIPTS) $(TOP_INPUTS_$(stage)),$(TOP_OUTPUTS_$(stage)))))

floorplan-$(TOP_LEVEL): $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/1_floorplan.png
global-place-$(TOP_LEVEL): $(TOP_BUILD)/2_global_place.odb
stitch-$(TOP_LEVEL): $(TOP_BUILD)/3_scan_stitch.odb
place-$(TOP_LEVEL): $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.png
cts-$(TOP_LEVEL): $(TOP_BUILD)/5_cts.odb
route-$(TOP_LEVEL): $(TOP_BUILD)/6_route.odb
finish-$(TOP_LEVEL): $(TOP_BUILD)/final/$(TOP_LEVEL).odb $(TOP_BUILD)/final/$(TOP_LEVEL).png
gds-$(TOP_LEVEL): $(TOP_BUILD)/final/$(TOP_LEVEL).gds

# ---------------------------------------------------------------- GDS
# The top's own layout is streamed with the kit's cells, the partitions left
# as empty cells, and the partitions' GDS is then merged into those cells.
# The SRAM has no layout of its own and stays an empty cell.
$(TOP_BUILD)/final/$(TOP_LEVEL).gds: $(TOP_BUILD)/final/$(TOP_LEVEL).def $(TOP_PART_GDS) \
    $(foreach part,$(TOP_PARTS),$(BUILD)/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(BUILD)/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(TOP_BUILD)/final/$(TOP_LEVEL)_own.gds > $(TOP_BUILD)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(TOP_BUILD)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(TOP_PART_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }; \
	rm -f $(TOP_BUILD)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(TOP_BUILD)/gds.log; \
	echo "$(TOP_LEVEL) gds: $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------- hand-off views
# The top's abstract, and a timing view of each corner written in a session of
# its own, with the partitions' views of that corner
TOP_OWN_VIEWS := $(TOP_BUILD)/views/$(TOP_LEVEL).lef \
                 $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/views/$(TOP_LEVEL)_$(corner).lib)

$(TOP_OWN_VIEWS) &: $(TOP_OUTPUTS_7_finish) flow/lib/top_views.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_BUILD)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_BUILD)/synth/synth.v \
	    SDC=constraints/$(TOP_LEVEL).sdc FUNC_SDC=constraints/$(TOP_LEVEL).func.sdc \
	    CORNERS=$$corner PARTITION_BUILD=$(BUILD) \
	    $(PNR_RUN) flow/lib/top_views.tcl > $(TOP_BUILD)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(TOP_BUILD)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(TOP_BUILD)/views/$$corner.log; \
	done

views-$(TOP_LEVEL): $(TOP_OWN_VIEWS)

# ---------------------------------------------------------------- 900 MHz timing ECO
# A round on the signed-off top layout, with the partitions' ECO views, redone
# when the content of its inputs changes. Its layout, GDS and views stand in
# build/eco/spondee_scu, and the GDS takes the partitions' ECO layouts.
TOP_ECO_BUILD  := $(BUILD)/eco/$(TOP_LEVEL)
TOP_ECO_VIEWS  := $(foreach part,$(TOP_PARTS),$(BUILD)/eco/$(part)/views/$(part).lef \
                    $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/eco/$(part)/views/$(part)_$(corner).lib))
TOP_ECO_GDS    := $(foreach part,$(TOP_PARTS),$(BUILD)/eco/$(part)/final/$(part).gds)
TOP_ECO_INPUTS := $(filter-out $(TOP_VIEWS),$(TOP_SCRIPTS)) $(TOP_ECO_VIEWS) flow/lib/top_eco.tcl \
                  flow/$(TOP_LEVEL)/eco.tcl $(addprefix constraints/eco/$(TOP_LEVEL),.sdc .func.sdc .shift.sdc) \
                  $(TOP_BUILD)/final/$(TOP_LEVEL).odb $(TOP_BUILD)/final/$(TOP_LEVEL).spef
TOP_ECO_ENV    := LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP_ECO_BUILD) BASE_DIR=$(TOP_BUILD)/final \
                  NETLIST=$(TOP_BUILD)/synth/synth.v SDC=constraints/eco/$(TOP_LEVEL).sdc \
                  FUNC_SDC=constraints/eco/$(TOP_LEVEL).func.sdc PARTITION_BUILD=$(BUILD)/eco

$(TOP_ECO_BUILD)/eco.sum: $(TOP_ECO_INPUTS) top-force
	@mkdir -p $(@D)
	@sha256sum $(TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).,odb def v spef) &: $(TOP_ECO_BUILD)/eco.sum
	@echo "$(TOP_LEVEL) eco"
	@start=$$(date +%s); \
	$(TOP_ECO_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/top_eco.tcl > $(TOP_ECO_BUILD)/eco.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(TOP_ECO_BUILD)/eco.log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) eco" $(TOP_ECO_BUILD)/eco.log; \
	echo "$(TOP_LEVEL) eco: $$(( $$(date +%s) - start )) s"

$(TOP_ECO_BUILD)/final/$(TOP_LEVEL).gds: $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).def $(TOP_ECO_GDS) \
    $(foreach part,$(TOP_PARTS),$(BUILD)/eco/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(BUILD)/eco/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(TOP_ECO_BUILD)/final/$(TOP_LEVEL)_own.gds > $(TOP_ECO_BUILD)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(TOP_ECO_BUILD)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(TOP_ECO_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(TOP_ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO_BUILD)/gds.log; exit 1; }; \
	rm -f $(TOP_ECO_BUILD)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(TOP_ECO_BUILD)/gds.log

$(TOP_ECO_BUILD)/views/$(TOP_LEVEL).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ECO_BUILD)/views/$(TOP_LEVEL)_$(corner).lib) &: \
    $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).odb $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).spef flow/lib/top_views.tcl
	@mkdir -p $(TOP_ECO_BUILD)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(TOP_ECO_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/top_views.tcl > $(TOP_ECO_BUILD)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(TOP_ECO_BUILD)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(TOP_ECO_BUILD)/views/$$corner.log; \
	done

eco-round-$(TOP_LEVEL): $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).odb
eco-gds-$(TOP_LEVEL): $(TOP_ECO_BUILD)/final/$(TOP_LEVEL).gds
eco-views-$(TOP_LEVEL): $(TOP_ECO_BUILD)/views/$(TOP_LEVEL).lef
eco-$(TOP_LEVEL): eco-gds-$(TOP_LEVEL) eco-views-$(TOP_LEVEL)

# ---------------------------------------------------------------- picture
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/lib/top_picture.tcl $(TOP_VIEWS)
	LEVEL=$(TOP_LEVEL) DEF=$< IMAGE=$@ PARTITION_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/top_picture.tcl > $(TOP_BUILD)/$*_picture.log 2>&1

# ---------------------------------------------------------------- checks
# The shared floorplan and scan check, then the top's own: partition column,
# pins facing their partitions, channels, M7 reservation and supply straps
check-floorplan-$(TOP_LEVEL): $(TOP_BUILD)/4_place.def
	@mkdir -p $(TOP_BUILD)/reports
	@status=0; for check in check_floorplan check_floorplan_top; do \
	  LEVEL=$(TOP_LEVEL) DEF=$< $(OPENROAD_RUN) scripts/$$check.tcl > $(TOP_BUILD)/reports/$$check.rpt 2>&1 \
	    || status=1; \
	  grep -E "^(PASS|FAIL|OPEN|N/A|INFO|FLOORPLAN|Error)" $(TOP_BUILD)/reports/$$check.rpt; \
	done; exit $$status
