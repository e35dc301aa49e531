# ============================================================================
# rf64.mk : the split-memory derivative at 900 MHz
# ============================================================================

RF64_BUILD   := $(BUILD)/rf64
RF64_SDC     := constraints/eco
RF64_ECO     := $(RF64_BUILD)/eco
RF64_MACROS  := fakeregfile_64x64
RF64_NETLIST_scu_bank    := $(RF64_BUILD)/scu_bank/synth/synth.v
RF64_NETLIST_scu_dist    := $(BUILD)/scu_dist/synth/synth.v
RF64_NETLIST_spondee_scu := $(RF64_BUILD)/spondee_scu/synth/synth.v

.PHONY: rf64 rf64-trials

rf64: rf64-eco-scu_bank rf64-eco-scu_dist rf64-eco-$(TOP_LEVEL)

# ---------------------------------------------------------------- bank
# The bank's own stages and scripts, driven by flow/scu_bank/rf64.tcl, from
# the derivative's netlist, timed at 900 MHz
$(eval $(call flow_level,scu_bank,$(RF64_BUILD)/scu_bank,$(RF64_SDC),rf64,rf64-,$(RF64_NETLIST_scu_bank),$(RF64_MACROS)))

# ---------------------------------------------------------------- bank ECO round
# The last violations of the routed bank are closed by a round of the timing
# ECO script on its routed database. The round's layout, GDS and views stand
# in build/rf64/eco/scu_bank and are the derivative's layout.
RF64_BANK_ECO_INPUTS := flow/lib/eco.tcl flow/lib/open.tcl flow/lib/kit.tcl flow/lib/checks.tcl flow/lib/report.tcl \
                        flow/scu_bank/setup.tcl flow/scu_bank/clock.tcl flow/scu_bank/rf64.tcl \
                        $(addprefix $(RF64_SDC)/scu_bank,.sdc .func.sdc .shift.sdc) \
                        constraints/scu_bank.sdc constraints/scu_bank.func.sdc constraints/scu_bank.shift.sdc constraints/scu_common.sdc \
                        $(RF64_BUILD)/scu_bank/final/scu_bank.odb $(RF64_BUILD)/scu_bank/final/scu_bank.spef

RF64_BANK_ECO_ENV := LEVEL=scu_bank BUILD_DIR=$(RF64_ECO)/scu_bank BASE_DIR=$(RF64_BUILD)/scu_bank/final VARIANT=rf64 \
                     NETLIST=$(RF64_NETLIST_scu_bank) SDC=$(RF64_SDC)/scu_bank.sdc \
                     FUNC_SDC=$(RF64_SDC)/scu_bank.func.sdc SHIFT_SDC=$(RF64_SDC)/scu_bank.shift.sdc \
                     ECO_SETTINGS=flow/scu_bank/rf64.tcl

$(RF64_ECO)/scu_bank/eco.sum: $(RF64_BANK_ECO_INPUTS) flow-force
	@mkdir -p $(@D)
	@sha256sum $(RF64_BANK_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(RF64_ECO)/scu_bank/final/scu_bank.,odb def v spef) &: $(RF64_ECO)/scu_bank/eco.sum
	@echo "scu_bank rf64 eco"
	@start=$$(date +%s); \
	$(RF64_BANK_ECO_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/eco.tcl > $(RF64_ECO)/scu_bank/eco.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(RF64_ECO)/scu_bank/eco.log | head -40; exit 1; }; \
	grep -h "^scu_bank eco" $(RF64_ECO)/scu_bank/eco.log; \
	echo "scu_bank rf64 eco: $$(( $$(date +%s) - start )) s"

$(RF64_ECO)/scu_bank/final/scu_bank.gds: $(RF64_ECO)/scu_bank/final/scu_bank.def flow/lib/gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top scu_bank --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach macro,$(RF64_MACROS),$(KIT_DIR)/lef/$(macro).lef) \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --out $@ > $(RF64_ECO)/scu_bank/gds.log 2>&1 \
	  || { tail -20 $(RF64_ECO)/scu_bank/gds.log; exit 1; }; \
	tail -1 $(RF64_ECO)/scu_bank/gds.log

$(RF64_ECO)/scu_bank/views/scu_bank.lef $(foreach corner,$(VIEW_CORNERS),$(RF64_ECO)/scu_bank/views/scu_bank_$(corner).lib) &: \
    $(RF64_ECO)/scu_bank/final/scu_bank.odb $(RF64_ECO)/scu_bank/final/scu_bank.spef flow/lib/views.tcl
	@mkdir -p $(RF64_ECO)/scu_bank/views
	@for corner in $(VIEW_CORNERS); do \
	  $(RF64_BANK_ECO_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/views.tcl > $(RF64_ECO)/scu_bank/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(RF64_ECO)/scu_bank/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^scu_bank views" $(RF64_ECO)/scu_bank/views/$$corner.log; \
	done

rf64-eco-round-scu_bank: $(RF64_ECO)/scu_bank/final/scu_bank.odb
rf64-eco-scu_bank: $(RF64_ECO)/scu_bank/final/scu_bank.gds $(RF64_ECO)/scu_bank/views/scu_bank.lef

.PHONY: rf64-eco-round-scu_bank rf64-eco-scu_bank

# ---------------------------------------------------------------- bank floorplan trials
# Each trial of the bank's floorplan runs to legal placement in a folder of
# its own, for the run record; trial 1 is the derivative's own settings.
# make rf64-trials prints the figures.
RF64_TRIALS := 2 3

$(foreach trial,$(RF64_TRIALS),$(eval $(call flow_level,scu_bank,$(RF64_BUILD)/trial_$(trial)/scu_bank,$(RF64_SDC),rf64_trial_$(trial),rf64-trial-$(trial)-,$(RF64_NETLIST_scu_bank),$(RF64_MACROS))))

rf64-trials: $(foreach trial,$(RF64_TRIALS),rf64-trial-$(trial)-place-scu_bank) rf64-place-scu_bank
	@for folder in $(RF64_BUILD)/scu_bank $(foreach trial,$(RF64_TRIALS),$(RF64_BUILD)/trial_$(trial)/scu_bank); do \
	  echo "$$folder"; \
	  grep -h "^scu_bank [124]_[a-z_]*:.*\(utilization\|over capacity\)" $$folder/1_floorplan.log $$folder/4_place.log \
	    | sed -e 's/, cells [0-9]*.*utilization_pct/: utilization_pct/' -e 's/, func_hold.*//'; \
	done

# ---------------------------------------------------------------- SRAM paths
# The worst paths through each macro and the setup checks of its clock
# gates, on the final bank at SS
rf64-sram-paths: $(RF64_ECO)/scu_bank/final/scu_bank.odb $(RF64_ECO)/scu_bank/final/scu_bank.spef flow/lib/sram_paths.tcl
	@$(RF64_BANK_ECO_ENV) CORNERS=SS $(PNR_RUN) flow/lib/sram_paths.tcl > $(RF64_ECO)/scu_bank/sram_paths.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(RF64_ECO)/scu_bank/sram_paths.log | head -40; exit 1; }
	@grep -h "^scu_bank sram" $(RF64_ECO)/scu_bank/sram_paths.log

.PHONY: rf64-sram-paths

# ---------------------------------------------------------------- distribution partition
# The distribution partition's netlist is the released one, so B0's routed
# layout, with its spares, is used whole as the derivative's hard partition.
# Its views are written anew from the 900 MHz constraints.
RF64_DIST_ENV := LEVEL=scu_dist BUILD_DIR=$(RF64_ECO)/scu_dist NETLIST=$(RF64_NETLIST_scu_dist) \
                 SDC=$(RF64_SDC)/scu_dist.sdc FUNC_SDC=$(RF64_SDC)/scu_dist.func.sdc \
                 SHIFT_SDC=$(RF64_SDC)/scu_dist.shift.sdc

$(addprefix $(RF64_ECO)/scu_dist/final/scu_dist.,odb def v spef gds) &: \
    $(addprefix $(B0_BUILD)/scu_dist/final/scu_dist.,odb def v spef gds)
	@mkdir -p $(RF64_ECO)/scu_dist/final
	@for kind in odb def v spef gds; do cp $(B0_BUILD)/scu_dist/final/scu_dist.$$kind $(RF64_ECO)/scu_dist/final/; done
	@echo "scu_dist rf64: B0's layout"

$(RF64_ECO)/scu_dist/views/scu_dist.lef $(foreach corner,$(VIEW_CORNERS),$(RF64_ECO)/scu_dist/views/scu_dist_$(corner).lib) &: \
    $(RF64_ECO)/scu_dist/final/scu_dist.odb $(RF64_ECO)/scu_dist/final/scu_dist.spef flow/lib/views.tcl \
    $(addprefix $(RF64_SDC)/scu_dist,.sdc .func.sdc)
	@mkdir -p $(RF64_ECO)/scu_dist/views
	@for corner in $(VIEW_CORNERS); do \
	  $(RF64_DIST_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/views.tcl > $(RF64_ECO)/scu_dist/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(RF64_ECO)/scu_dist/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^scu_dist views" $(RF64_ECO)/scu_dist/views/$$corner.log; \
	done

rf64-eco-scu_dist: $(RF64_ECO)/scu_dist/final/scu_dist.gds $(RF64_ECO)/scu_dist/views/scu_dist.lef

.PHONY: rf64-eco-scu_dist

# ---------------------------------------------------------------- top
# The derivative's top netlist, equal to stepping B's, on the derivative's
# partition views
RF64_TOP       := $(RF64_BUILD)/$(TOP_LEVEL)
RF64_TOP_VIEWS := $(foreach part,$(TOP_PARTS),$(RF64_ECO)/$(part)/views/$(part).lef \
                    $(foreach corner,$(TOP_VIEW_CORNERS),$(RF64_ECO)/$(part)/views/$(part)_$(corner).lib))
RF64_TOP_GDS   := $(foreach part,$(TOP_PARTS),$(RF64_ECO)/$(part)/final/$(part).gds)
RF64_TOP_SCRIPTS := $(filter-out $(TOP_VIEWS),$(TOP_SCRIPTS)) $(RF64_TOP_VIEWS) \
                    $(RF64_SDC)/$(TOP_LEVEL).sdc $(RF64_SDC)/$(TOP_LEVEL).func.sdc \
                    flow/$(TOP_LEVEL)/rf64.tcl flow/lib/spare_cluster.tcl flow/lib/spare_sites.py
RF64_TOP_ENV   := LEVEL=$(TOP_LEVEL) BUILD_DIR=$(RF64_TOP) NETLIST=$(RF64_NETLIST_spondee_scu) VARIANT=rf64 \
                    SDC=$(RF64_SDC)/$(TOP_LEVEL).sdc FUNC_SDC=$(RF64_SDC)/$(TOP_LEVEL).func.sdc \
                    PARTITION_BUILD=$(RF64_ECO)

rf64_top_inputs  = $(subst $(TOP_BUILD)/,$(RF64_TOP)/,$(subst $(TOP_BUILD)/synth/synth.v,$(RF64_NETLIST_spondee_scu),$(TOP_INPUTS_$(1))))
rf64_top_outputs = $(subst $(TOP_BUILD)/,$(RF64_TOP)/,$(TOP_OUTPUTS_$(1)))
rf64_top_stage   = $(call top_stage,$(1),$(RF64_TOP),$(RF64_NETLIST_spondee_scu),$(RF64_SDC),$(RF64_ECO),rf64,$(RF64_TOP_SCRIPTS) $(call rf64_top_inputs,$(1)),$(call rf64_top_outputs,$(1)))

$(foreach stage,$(TOP_STAGES),$(eval $(call rf64_top_stage,$(stage))))

# ---------------------------------------------------------------- top ECO round
RF64_TOP_ECO        := $(RF64_ECO)/$(TOP_LEVEL)
RF64_TOP_ECO_INPUTS := $(RF64_TOP_SCRIPTS) flow/lib/top_eco.tcl $(RF64_SDC)/$(TOP_LEVEL).shift.sdc \
                       constraints/$(TOP_LEVEL).shift.sdc \
                       $(RF64_TOP)/final/$(TOP_LEVEL).odb $(RF64_TOP)/final/$(TOP_LEVEL).spef
RF64_TOP_ECO_ENV    := $(subst BUILD_DIR=$(RF64_TOP),BUILD_DIR=$(RF64_TOP_ECO),$(RF64_TOP_ENV)) \
                       BASE_DIR=$(RF64_TOP)/final ECO_SETTINGS=flow/$(TOP_LEVEL)/rf64.tcl

$(RF64_TOP_ECO)/eco.sum: $(RF64_TOP_ECO_INPUTS) top-force
	@mkdir -p $(@D)
	@sha256sum $(RF64_TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(RF64_TOP_ECO)/final/$(TOP_LEVEL).,odb def v spef) &: $(RF64_TOP_ECO)/eco.sum
	@echo "$(TOP_LEVEL) rf64 eco"
	@start=$$(date +%s); \
	$(RF64_TOP_ECO_ENV) CORNERS="SS FF" $(PNR_RUN) flow/lib/top_eco.tcl > $(RF64_TOP_ECO)/eco.log 2>&1 \
	  || { grep -h -B2 -A20 "^Error" $(RF64_TOP_ECO)/eco.log | head -40; exit 1; }; \
	grep -h "^$(TOP_LEVEL) eco" $(RF64_TOP_ECO)/eco.log; \
	echo "$(TOP_LEVEL) rf64 eco: $$(( $$(date +%s) - start )) s"

# GDS of the top's own layout, the derivative's partitions merged in
$(RF64_TOP_ECO)/final/$(TOP_LEVEL).gds: $(RF64_TOP_ECO)/final/$(TOP_LEVEL).def $(RF64_TOP_GDS) \
    $(foreach part,$(TOP_PARTS),$(RF64_ECO)/$(part)/views/$(part).lef) flow/lib/gds.py flow/lib/top_gds.py
	@$(PYTHON_EXE) flow/lib/gds.py --def $< --top $(TOP_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(foreach part,$(TOP_PARTS),$(RF64_ECO)/$(part)/views/$(part).lef) \
	  --gds $(KIT_GDS) --allow-empty '$(subst $() ,|,$(TOP_PARTS))' --out $(RF64_TOP_ECO)/final/$(TOP_LEVEL)_own.gds > $(RF64_TOP_ECO)/gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/lib/top_gds.py --gds $(RF64_TOP_ECO)/final/$(TOP_LEVEL)_own.gds --top $(TOP_LEVEL) --blocks $(RF64_TOP_GDS) \
	  --allow-empty 'fake.*' --out $@ >> $(RF64_TOP_ECO)/gds.log 2>&1 \
	  || { tail -20 $(RF64_TOP_ECO)/gds.log; exit 1; }; \
	rm -f $(RF64_TOP_ECO)/final/$(TOP_LEVEL)_own.gds; \
	tail -1 $(RF64_TOP_ECO)/gds.log

# The top's abstract and a timing view of each corner, one session a corner
$(RF64_TOP_ECO)/views/$(TOP_LEVEL).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(RF64_TOP_ECO)/views/$(TOP_LEVEL)_$(corner).lib) &: \
    $(RF64_TOP_ECO)/final/$(TOP_LEVEL).odb $(RF64_TOP_ECO)/final/$(TOP_LEVEL).spef flow/lib/top_views.tcl
	@mkdir -p $(RF64_TOP_ECO)/views
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(RF64_TOP_ECO_ENV) CORNERS=$$corner $(PNR_RUN) flow/lib/top_views.tcl > $(RF64_TOP_ECO)/views/$$corner.log 2>&1 \
	    || { grep -h -B2 -A20 "^Error" $(RF64_TOP_ECO)/views/$$corner.log | head -40; exit 1; }; \
	  grep -h "^$(TOP_LEVEL) views" $(RF64_TOP_ECO)/views/$$corner.log; \
	done

$(RF64_TOP)/%.png: $(RF64_TOP)/%.def flow/lib/top_picture.tcl $(RF64_TOP_VIEWS)
	LEVEL=$(TOP_LEVEL) VARIANT=rf64 DEF=$< IMAGE=$@ PARTITION_BUILD=$(RF64_ECO) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/top_picture.tcl > $(RF64_TOP)/$*_picture.log 2>&1

rf64-place-$(TOP_LEVEL): $(RF64_TOP)/4_place.odb $(RF64_TOP)/4_place.png
rf64-route-$(TOP_LEVEL): $(RF64_TOP)/6_route.odb
rf64-finish-$(TOP_LEVEL): $(RF64_TOP)/final/$(TOP_LEVEL).odb $(RF64_TOP)/final/$(TOP_LEVEL).png
rf64-eco-round-$(TOP_LEVEL): $(RF64_TOP_ECO)/final/$(TOP_LEVEL).odb
rf64-eco-$(TOP_LEVEL): $(RF64_TOP_ECO)/final/$(TOP_LEVEL).gds $(RF64_TOP_ECO)/views/$(TOP_LEVEL).lef

rf64-check-floorplan-$(TOP_LEVEL): $(RF64_TOP)/4_place.def
	@mkdir -p $(RF64_TOP)/reports
	@status=0; for check in check_floorplan check_floorplan_top; do \
	  LEVEL=$(TOP_LEVEL) VARIANT=rf64 PARTITION_BUILD=$(RF64_ECO) DEF=$< $(OPENROAD_RUN) scripts/$$check.tcl \
	    > $(RF64_TOP)/reports/$$check.rpt 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|OPEN|N/A|INFO|FLOORPLAN|Error)" $(RF64_TOP)/reports/$$check.rpt; \
	done; exit $$status

.PHONY: rf64-place-$(TOP_LEVEL) rf64-route-$(TOP_LEVEL) rf64-finish-$(TOP_LEVEL) \
        rf64-eco-round-$(TOP_LEVEL) rf64-eco-$(TOP_LEVEL) rf64-check-floorplan-$(TOP_LEVEL)

# ---------------------------------------------------------------- pictures
# Small pictures of the derivative's final layouts and of the bank's
# floorplan trials at legal placement, trial 1 being the chosen one
RF64_PICTURES := $(foreach level,scu_bank scu_dist $(TOP_LEVEL),runs/images/rf64_$(level).png) \
                 $(foreach trial,1 $(RF64_TRIALS),runs/images/rf64_bank_trial_$(trial).png)

rf64-pictures: $(RF64_PICTURES)

runs/images/rf64_scu_bank.png: $(RF64_ECO)/scu_bank/final/scu_bank.def flow/lib/picture.tcl
	LEVEL=scu_bank VARIANT=rf64 DEF=$< IMAGE=$@ IMAGE_PIXELS=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/picture.tcl > $(RF64_ECO)/scu_bank/picture.log 2>&1

runs/images/rf64_scu_dist.png: $(RF64_ECO)/scu_dist/final/scu_dist.def flow/lib/picture.tcl
	LEVEL=scu_dist DEF=$< IMAGE=$@ IMAGE_PIXELS=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/picture.tcl > $(RF64_ECO)/scu_dist/picture.log 2>&1

define rf64_trial_picture
runs/images/rf64_bank_trial_$(1).png: $(2)/4_place.def flow/lib/picture.tcl
	LEVEL=scu_bank VARIANT=$(3) DEF=$$< IMAGE=$$@ IMAGE_PIXELS=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/lib/picture.tcl > $(2)/trial_picture.log 2>&1
endef
$(foreach trial,$(RF64_TRIALS),$(eval $(call rf64_trial_picture,$(trial),$(RF64_BUILD)/trial_$(trial)/scu_bank,rf64_trial_$(trial))))
$(eval $(call rf64_trial_picture,1,$(RF64_BUILD)/scu_bank,rf64))

runs/images/rf64_$(TOP_LEVEL).png: $(RF64_TOP_ECO)/final/$(TOP_LEVEL).def flow/lib/top_picture.tcl $(RF64_TOP_VIEWS)
	LEVEL=$(TOP_LEVEL) VARIANT=rf64 DEF=$< IMAGE=$@ IMAGE_PIXELS=480 PARTITION_BUILD=$(RF64_ECO) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/lib/top_picture.tcl > $(RF64_TOP_ECO)/picture.log 2>&1

.PHONY: rf64-pictures

# ---------------------------------------------------------------- macro clock gating power
# The bank's power on the workload as signed off, with its macro clocks
# gated, and estimated with every macro clock running, from the same run's
# activity and the kit's energy per clock edge
rf64-gating-power: scripts/gating_power.py
	@$(PYTHON_EXE) scripts/gating_power.py --run $(BUILD)/signoff/scu_bank_rf64

.PHONY: rf64-gating-power
