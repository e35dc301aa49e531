# ============================================================================
# flow.mk : partitions from floorplan to GDS and views
# ============================================================================

BUILD       ?= build
FLOW_LEVELS := scu_bank scu_dist
OPENROAD    ?= openroad
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_splash -exit

FLOW_SCRIPT_1_floorplan    := flow/lib/floorplan.tcl
FLOW_SCRIPT_2_global_place := flow/lib/global_place.tcl
FLOW_SCRIPT_3_scan_stitch  := flow/lib/stitch.tcl
FLOW_SCRIPT_4_place        := flow/lib/place.tcl
FLOW_SCRIPT_5_cts          := flow/lib/cts.tcl
FLOW_SCRIPT_6_route        := flow/lib/route.tcl
FLOW_SCRIPT_7_finish       := flow/lib/finish.tcl

# Corners loaded by a stage, SS alone where none are named. The tree and the
# routes are repaired at SS and FF together; each view has a session of its own.
FLOW_CORNERS_5_cts         := SS FF
FLOW_CORNERS_6_route       := SS FF
FLOW_CORNERS_7_finish      := SS FF
VIEW_CORNERS               := SS TT FF

# Kit views for the GDS merge
KIT_DIR        = $(FLOW_HOME)/platforms/asap7
KIT_LEFS       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS        = $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
FLOW_MACROS_scu_bank := fakeregfile_128x64
PYTHON_EXE    ?= python3

.PHONY: place floorplan global-place check-floorplan check-floorplan-bad abstract flow-force \
        cts route finish gds views

place: $(addprefix place-,$(FLOW_LEVELS))
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
global-place: $(addprefix global-place-,$(FLOW_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(FLOW_LEVELS))
abstract: $(addprefix abstract-,$(FLOW_LEVELS))
cts: $(addprefix cts-,$(FLOW_LEVELS))
route: $(addprefix route-,$(FLOW_LEVELS))
finish: $(addprefix finish-,$(FLOW_LEVELS))
gds: $(addprefix gds-,$(FLOW_LEVELS))
views: $(addprefix views-,$(FLOW_LEVELS))

flow-force:

# ---------------------------------------------------------------- stages
# A stage is redone when the content of its inputs changes. Each stage keeps
# the checksums of its inputs in a .sum file, which is rewritten only when they
# differ, so that a new date on an unchanged file starts nothing. A stage makes
# its own database and DEF, or the files given as the fourth argument. The
# level's folder, its constraints' folder, the name of a derivative's
# settings and its own netlist follow, for a derivative built from the same
# scripts.
define flow_stage
$(5)/$(2).sum: $(3) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(or $(4),$(5)/$(2).odb $(5)/$(2).def) &: $(5)/$(2).sum
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(5) NETLIST=$(or $(8),$(BUILD)/$(1)/synth/synth.v) $(if $(7),VARIANT=$(7)) \
	  SDC=$(6)/$(1).sdc FUNC_SDC=$(6)/$(1).func.sdc CORNERS="$(FLOW_CORNERS_$(2))" \
	  $(PNR_RUN) $(FLOW_SCRIPT_$(2)) > $(5)/$(2).log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(5)/$(2).log | head -40; exit 1; }; \
	grep -h "^$(1) $(2)" $(5)/$(2).log; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s"
endef

FLOW_SCRIPTS = flow/lib/open.tcl flow/lib/kit.tcl flow/lib/checks.tcl flow/lib/report.tcl \
               flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc constraints/$(1).func.sdc \
               constraints/scu_common.sdc $(if $(filter-out constraints,$(2)),$(2)/$(1).sdc $(2)/$(1).func.sdc $(wildcard $(2)/$(1)_ports.sdc)) \
               $(if $(3),flow/$(1)/$(3).tcl flow/lib/spare_cluster.tcl flow/lib/spare_sites.py)

# The stages, GDS, views and checks of a level: (1) the level, (2) its folder,
# (3) its constraints' folder, (4) a derivative's settings, (5) the prefix
# of its targets, and a derivative's (6) netlist and (7) macros
define flow_level
$(call flow_stage,$(1),1_floorplan,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(or $(6),$(BUILD)/$(1)/synth/synth.v) \
  flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/scan_swap.tcl flow/$(1)/floorplan.tcl,,$(2),$(3),$(4),$(6))
$(call flow_stage,$(1),2_global_place,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(2)/1_floorplan.odb \
  flow/lib/global_place.tcl,,$(2),$(3),$(4),$(6))
$(call flow_stage,$(1),3_scan_stitch,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(2)/2_global_place.odb \
  flow/lib/stitch.tcl flow/lib/scan_stitch.tcl,,$(2),$(3),$(4),$(6))
$(call flow_stage,$(1),4_place,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(2)/3_scan_stitch.odb \
  flow/lib/place.tcl,,$(2),$(3),$(4),$(6))
$(call flow_stage,$(1),5_cts,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(2)/4_place.odb \
  flow/lib/cts.tcl,,$(2),$(3),$(4),$(6))
$(call flow_stage,$(1),6_route,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(2)/5_cts.odb \
  flow/lib/route.tcl,,$(2),$(3),$(4),$(6))
$(call flow_stage,$(1),7_finish,$(call FLOW_SCRIPTS,$(1),$(3),$(4)) $(2)/6_route.odb \
  flow/lib/finish.tcl,$(addprefix $(2)/final/$(1).,odb def v spef),$(2),$(3),$(4),$(6))

# GDS of the final layout, the kit's cells merged in; the SRAM has no layout
# of its own and stays an empty cell
$(2)/final/$(1).gds: $(2)/final/$(1).def flow/lib/gds.py
	@start=$$$$(date +%s); \
	$(PYTHON_EXE) flow/lib/gds.py --def $$< --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach macro,$(or $(7),$(FLOW_MACROS_$(1))),$(KIT_DIR)/lef/$(macro).lef) \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --out $$@ > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }; \
	tail -1 $(2)/gds.log; \
	echo "$(1) gds: $$$$(( $$$$(date +%s) - start )) s"

# Hand-off views of the final layout: the abstract, and a timing view of each
# corner written in a session of its own
$(2)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib) &: \
    $(2)/final/$(1).odb $(2)/final/$(1).spef flow/lib/views.tcl
	@mkdir -p $(2)/views
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) BUILD_DIR=$(2) NETLIST=$(or $(6),$(BUILD)/$(1)/synth/synth.v) $(if $(4),VARIANT=$(4)) \
	    SDC=$(3)/$(1).sdc FUNC_SDC=$(3)/$(1).func.sdc CORNERS=$$$$corner \
	    $(PNR_RUN) flow/lib/views.tcl > $(2)/views/$$$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(2)/views/$$$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(1) views" $(2)/views/$$$$corner.log; \
	done

# Abstract of the placed partition for the top's floorplan
$(2)/abstract/$(1).lef $(2)/abstract/$(1)_SS.lib &: $(2)/4_place.odb flow/lib/abstract.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(2) NETLIST=$(or $(6),$(BUILD)/$(1)/synth/synth.v) $(if $(4),VARIANT=$(4)) \
	  SDC=$(3)/$(1).sdc FUNC_SDC=$(3)/$(1).func.sdc \
	  $(PNR_RUN) flow/lib/abstract.tcl > $(2)/abstract.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(2)/abstract.log | head -40; exit 1; }

$(5)floorplan-$(1): $(2)/1_floorplan.odb $(2)/1_floorplan.png
$(5)global-place-$(1): $(2)/2_global_place.odb
$(5)stitch-$(1): $(2)/3_scan_stitch.odb
$(5)place-$(1): $(2)/4_place.odb $(2)/4_place.png
$(5)abstract-$(1): $(2)/abstract/$(1).lef
$(5)cts-$(1): $(2)/5_cts.odb
$(5)route-$(1): $(2)/6_route.odb
$(5)finish-$(1): $(2)/final/$(1).odb $(2)/final/$(1).png
$(5)gds-$(1): $(2)/final/$(1).gds
$(5)views-$(1): $(2)/views/$(1).lef

# Picture of a stage
$(2)/%.png: $(2)/%.def flow/lib/picture.tcl
	LEVEL=$(1) $(if $(4),VARIANT=$(4)) DEF=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/picture.tcl > $(2)/$$*_picture.log 2>&1

# Floorplan and scan targets of the placed partition
$(5)check-floorplan-$(1): $(2)/4_place.def
	@LEVEL=$(1) $(if $(4),VARIANT=$(4)) DEF=$$< $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(2)/reports/check_floorplan.rpt 2>&1; \
	status=$$$$?; grep -E "^(PASS|FAIL|OPEN|N/A|FLOORPLAN|Error)" $(2)/reports/check_floorplan.rpt; exit $$$$status

.PHONY: $(5)floorplan-$(1) $(5)global-place-$(1) $(5)stitch-$(1) $(5)place-$(1) $(5)check-floorplan-$(1) $(5)abstract-$(1) \
        $(5)cts-$(1) $(5)route-$(1) $(5)finish-$(1) $(5)gds-$(1) $(5)views-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level),$(BUILD)/$(level),constraints,,)))

# ---------------------------------------------------------------- bad layouts
# Each case edits a placed DEF; the check must fail, and on the item it names
FLOOR_CASES := $(wildcard tests/cases/floorplan_bad_*.sed)

check-floorplan-bad: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/4_place.def)
	@for case in $(FLOOR_CASES); do \
	  level=$$(sed -n 's/^# level: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  bad=$(BUILD)/$$level/bad/$$(basename $$case .sed).def; mkdir -p $$(dirname $$bad); \
	  sed -f $$case $(BUILD)/$$level/4_place.def > $$bad; \
	  if LEVEL=$$level DEF=$$bad $(OPENROAD_RUN) scripts/check_floorplan.tcl > $$bad.log 2>&1; then \
	    echo "$$case: the check passed a bad layout"; exit 1; fi; \
	  grep -q "^FAIL  $$item " $$bad.log || { echo "$$case: $$item did not fail"; exit 1; }; \
	  grep "^FAIL  $$item " $$bad.log; \
	done
