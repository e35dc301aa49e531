# ============================================================================
# checks.mk : the project's own checks beside the sign-off command
# ============================================================================

BUILD         ?= build
PYTHON        ?= python3
CHECKS_DIR    := $(BUILD)/checks
CHECK_MODELS  := $(CHECKS_DIR)/models
CHECK_TIMEOUT ?= 1800
SRAM_MODEL    := model/macro/fakeregfile_128x64.v
CHECK_LEVELS  := scu_bank scu_dist spondee_scu

# Sign-off output folder of each level, which holds its extracted netlist,
# parasitics and report
SIGNOFF_OUT_scu_bank    ?= $(BUILD)/signoff/scu_bank
SIGNOFF_OUT_scu_dist    ?= $(BUILD)/signoff/scu_dist
SIGNOFF_OUT_spondee_scu ?= $(BUILD)/signoff/spondee_scu

.PHONY: own-checks own-checks-bad own-checks-eco own-checks-1000 own-checks-b0 own-checks-b1 \
        own-checks-compact own-checks-compact-bad own-checks-rf64 own-checks-rf64-bad scan-sim scan-sim-bad four-state four-state-bad \
        flat-timing flat-timing-bad targets targets-bad spares spares-bad spares-compact spares-compact-bad \
        floorplan-check floorplan-check-bad $(addprefix scan-sim-,$(CHECK_LEVELS))

# ---------------------------------------------------------------- all checks
# Every check runs even when an earlier one fails, and the summary names each
# failure. Each bad case must make its own check fail.
OWN_CHECKS     := $(addprefix scan-sim-,$(CHECK_LEVELS)) four-state flat-timing targets
OWN_CHECKS_BAD := scan-sim-bad four-state-bad flat-timing-bad targets-bad spares-bad

own-checks own-checks-bad:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_BAD)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ FAIL:$$failed"; exit 1; fi; \
	echo "$@ PASS"

# The same checks on the 900 MHz ECO revision: its netlists and sign-off
# runs, and its constraints for flat timing
ECO_CHECK_VARS := CHECKS_DIR=$(BUILD)/checks/eco FLAT_SDC_DIR=constraints/eco TARGET_LAYOUTS=$(BUILD)/eco \
                  $(foreach level,$(CHECK_LEVELS),SIGNOFF_OUT_$(level)=$(BUILD)/signoff/$(level)_900) \
                  SCAN_NETLISTS_scu_bank=$(BUILD)/eco/scu_bank/final/scu_bank.v \
                  SCAN_NETLISTS_scu_dist=$(BUILD)/eco/scu_dist/final/scu_dist.v \
                  "SCAN_NETLISTS_spondee_scu=$(BUILD)/eco/spondee_scu/final/spondee_scu.v $(BUILD)/eco/scu_bank/final/scu_bank.v $(BUILD)/eco/scu_dist/final/scu_dist.v"

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

# The same checks on the 1.0 GHz grade
GRADE_CHECK_VARS := CHECKS_DIR=$(BUILD)/checks/1000 FLAT_SDC_DIR=constraints/1000 TARGET_LAYOUTS=$(BUILD)/1000 \
                    $(foreach level,$(CHECK_LEVELS),SIGNOFF_OUT_$(level)=$(BUILD)/signoff/$(level)_1000) \
                    SCAN_NETLISTS_scu_bank=$(BUILD)/1000/scu_bank/final/scu_bank.v \
                    SCAN_NETLISTS_scu_dist=$(BUILD)/1000/scu_dist/final/scu_dist.v \
                    "SCAN_NETLISTS_spondee_scu=$(BUILD)/1000/spondee_scu/final/spondee_scu.v $(BUILD)/1000/scu_bank/final/scu_bank.v $(BUILD)/1000/scu_dist/final/scu_dist.v"

own-checks-1000:
	@$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_VARS)

# Stepping B: B0 with its spares, and B1, whose top is the metal change on
# B0's top among B0's partitions
B0_CHECK_VARS := CHECKS_DIR=$(BUILD)/checks/b0 FLAT_SDC_DIR=constraints/1000 TARGET_LAYOUTS=$(BUILD)/b0 \
                 $(foreach level,$(CHECK_LEVELS),SIGNOFF_OUT_$(level)=$(BUILD)/signoff/$(level)_b0) \
                 SCAN_NETLISTS_scu_bank=$(BUILD)/b0/scu_bank/final/scu_bank.v \
                 SCAN_NETLISTS_scu_dist=$(BUILD)/b0/scu_dist/final/scu_dist.v \
                 "SCAN_NETLISTS_spondee_scu=$(BUILD)/b0/spondee_scu/final/spondee_scu.v $(BUILD)/b0/scu_bank/final/scu_bank.v $(BUILD)/b0/scu_dist/final/scu_dist.v"

B1_CHECK_VARS := CHECKS_DIR=$(BUILD)/checks/b1 FLAT_SDC_DIR=constraints/1000 TARGET_LAYOUTS=$(BUILD)/b0 \
                 "TARGET_OVERRIDE=--layout spondee_scu=$(BUILD)/b1" \
                 SIGNOFF_OUT_scu_bank=$(BUILD)/signoff/scu_bank_b0 SIGNOFF_OUT_scu_dist=$(BUILD)/signoff/scu_dist_b0 \
                 SIGNOFF_OUT_spondee_scu=$(BUILD)/signoff/spondee_scu_b1 \
                 SCAN_NETLISTS_scu_bank=$(BUILD)/b0/scu_bank/final/scu_bank.v \
                 SCAN_NETLISTS_scu_dist=$(BUILD)/b0/scu_dist/final/scu_dist.v \
                 "SCAN_NETLISTS_spondee_scu=$(BUILD)/b1/spondee_scu/final/spondee_scu.v $(BUILD)/b0/scu_bank/final/scu_bank.v $(BUILD)/b0/scu_dist/final/scu_dist.v" \
                 "FOUR_STATE_DEFINES=$(SIM_DEFINE)SCU_STEPPING_B" \
                 "FOUR_STATE_NETLISTS=$(BUILD)/b1/spondee_scu/synth/synth.v $(BUILD)/scu_bank/synth/synth.v $(BUILD)/scu_dist/synth/synth.v"

own-checks-b0:
	@$(MAKE) --no-print-directory own-checks $(B0_CHECK_VARS) "OWN_CHECKS=$(OWN_CHECKS) spares"

own-checks-b1:
	@$(MAKE) --no-print-directory own-checks $(B1_CHECK_VARS)

# The compact derivative: stepping B at 900 MHz on smaller partitions, with
# its spares placed among the logic, so that its spare check has no start
# layout. Its placed floorplans are checked here too, since they carry its
# channels and the top's M7 reservation.
COMPACT_LAYOUTS    := $(BUILD)/compact/eco
COMPACT_CHECK_VARS := CHECKS_DIR=$(BUILD)/checks/compact FLAT_SDC_DIR=constraints/compact TARGET_LAYOUTS=$(COMPACT_LAYOUTS) \
                      TARGET_DESIGN=compact TARGET_FLOORPLANS=$(BUILD)/compact \
                      $(foreach level,$(CHECK_LEVELS),SIGNOFF_OUT_$(level)=$(BUILD)/signoff/$(level)_compact) \
                      SCAN_NETLISTS_scu_bank=$(COMPACT_LAYOUTS)/scu_bank/final/scu_bank.v \
                      SCAN_NETLISTS_scu_dist=$(COMPACT_LAYOUTS)/scu_dist/final/scu_dist.v \
                      "SCAN_NETLISTS_spondee_scu=$(COMPACT_LAYOUTS)/spondee_scu/final/spondee_scu.v $(COMPACT_LAYOUTS)/scu_bank/final/scu_bank.v $(COMPACT_LAYOUTS)/scu_dist/final/scu_dist.v" \
                      "FOUR_STATE_DEFINES=$(SIM_DEFINE)SCU_STEPPING_B" \
                      "FOUR_STATE_NETLISTS=$(BUILD)/b1/spondee_scu/synth/synth.v $(BUILD)/scu_bank/synth/synth.v $(BUILD)/scu_dist/synth/synth.v" \
                      SPARE_LAYOUTS=$(COMPACT_LAYOUTS) SPARE_STARTS= SPARE_SUFFIX=_compact \
                      "SPARE_CASES=$(wildcard tests/cases/spares_compact_bad_*.sed)" \
                      FLOORPLAN_BUILD=$(BUILD)/compact FLOORPLAN_VARIANT=compact FLOORPLAN_PARTITIONS=$(COMPACT_LAYOUTS)

own-checks-compact:
	@$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS) "OWN_CHECKS=$(OWN_CHECKS) spares floorplan-check"

own-checks-compact-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(COMPACT_CHECK_VARS) "OWN_CHECKS_BAD=$(OWN_CHECKS_BAD) floorplan-check-bad"

spares-compact spares-compact-bad:
	@$(MAKE) --no-print-directory $(subst -compact,,$@) $(COMPACT_CHECK_VARS)

# The split-memory derivative: its own bank and top, with B0's distribution
# partition whole. That partition's placed floorplan is B0's and the
# release's, which the flow's own check holds, so the placed floorplans
# checked here are the bank's and the top's.
RF64_LAYOUTS    := $(BUILD)/rf64/eco
RF64_CHECK_VARS  = CHECKS_DIR=$(BUILD)/checks/rf64 FLAT_SDC_DIR=constraints/eco TARGET_LAYOUTS=$(RF64_LAYOUTS) \
                   TARGET_DESIGN=rf64 TARGET_FLOORPLANS=$(BUILD)/rf64 \
                   "TARGET_OVERRIDE=--floorplan scu_dist=$(BUILD)/scu_dist/1_floorplan.def" \
                   $(foreach level,$(CHECK_LEVELS),SIGNOFF_OUT_$(level)=$(BUILD)/signoff/$(level)_rf64) \
                   SRAM_MODEL=model/macro/fakeregfile_64x64.v \
                   SCAN_NETLISTS_scu_bank=$(RF64_LAYOUTS)/scu_bank/final/scu_bank.v \
                   SCAN_NETLISTS_scu_dist=$(RF64_LAYOUTS)/scu_dist/final/scu_dist.v \
                   "SCAN_NETLISTS_spondee_scu=$(RF64_LAYOUTS)/spondee_scu/final/spondee_scu.v $(RF64_LAYOUTS)/scu_bank/final/scu_bank.v $(RF64_LAYOUTS)/scu_dist/final/scu_dist.v" \
                   "FOUR_STATE_RTL=$(RTL_COMMON) $(RF64_RTL_BANK) $(RTL_DIST) $(RTL_TOP)" \
                   "FOUR_STATE_DEFINES=$(SIM_DEFINE)SCU_STEPPING_B $(SIM_DEFINE)SCU_RF64" \
                   "FOUR_STATE_NETLISTS=$(BUILD)/rf64/spondee_scu/synth/synth.v $(BUILD)/rf64/scu_bank/synth/synth.v $(BUILD)/scu_dist/synth/synth.v" \
                   SPARE_LAYOUTS=$(RF64_LAYOUTS) SPARE_STARTS= SPARE_SUFFIX=_rf64 \
                   "SPARE_CASES=$(wildcard tests/cases/spares_rf64_bad_*.sed)" \
                   FLOORPLAN_BUILD=$(BUILD)/rf64 FLOORPLAN_VARIANT=rf64 FLOORPLAN_PARTITIONS=$(RF64_LAYOUTS) \
                   "FLOORPLAN_LEVELS=scu_bank spondee_scu" \
                   "FLOORPLAN_CASES=$(filter-out %_macro_turned.sed,$(FLOORPLAN_CASES)) $(wildcard tests/cases/floorplan_rf64_bad_*.sed)"

own-checks-rf64:
	@$(MAKE) --no-print-directory own-checks $(RF64_CHECK_VARS) \
	  "OWN_CHECKS=$(OWN_CHECKS) spares floorplan-check check-rf64-wrapper check-rf64-shift-clocks"

own-checks-rf64-bad:
	@$(MAKE) --no-print-directory own-checks-bad $(RF64_CHECK_VARS) \
	  "OWN_CHECKS_BAD=$(OWN_CHECKS_BAD) floorplan-check-bad check-rf64-wrapper-bad check-rf64-shift-clocks-bad"

# ---------------------------------------------------------------- spare cells
# Clusters, reach and share of each level's spares, by default in B0 against
# the 1.0 GHz layout it started from. With no start layout the spares were
# designed in, and the share counts the level's other cells. Items take the
# level's name and the suffix, so that each design has its own pending keys.
SPARE_LAYOUTS ?= $(BUILD)/b0
SPARE_STARTS  ?= $(BUILD)/1000
SPARE_SUFFIX  ?=

# $(call spare_level,LEVEL,LAYOUT)
comma       := ,
spare_level  = --level $(1)$(SPARE_SUFFIX)=$(2)$(if $(SPARE_STARTS),$(comma)$(SPARE_STARTS)/$(1)/final/$(1).def)

spares:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_spares.py \
	  $(foreach level,$(CHECK_LEVELS),$(call spare_level,$(level),$(SPARE_LAYOUTS)/$(level)/final/$(level).def)) \
	  > $(CHECKS_DIR)/spares.rpt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/spares.rpt; exit $$status

# Each case edits a copy of a level's layout, and the item it names must fail
SPARE_CASES ?= $(wildcard tests/cases/spares_bad_*.sed)

spares-bad:
	@test -n "$(SPARE_CASES)" || { echo "spares-bad: no cases"; exit 1; }
	@for case in $(SPARE_CASES); do \
	  level=$$(sed -n 's/^# level: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  folder=$(CHECKS_DIR)/bad/$$(basename $$case .sed); mkdir -p $$folder; \
	  layout=$(SPARE_LAYOUTS)/$$level/final/$$level.def; \
	  test -f $$layout || { echo "$$case: no layout $$layout"; exit 1; }; \
	  sed -f $$case $$layout > $$folder/$$level.def; \
	  cmp -s $$layout $$folder/$$level.def && { echo "$$case: changed nothing in $$layout"; exit 1; }; \
	  if $(PYTHON) scripts/check_spares.py --level $${level}$(SPARE_SUFFIX)=$$folder/$$level.def$(if $(SPARE_STARTS),$(comma)$(SPARE_STARTS)/$$level/final/$$level.def) \
	       > $$folder/spares.rpt 2>&1; then echo "$$case: the check passed a bad layout"; exit 1; fi; \
	  for one in $$item; do \
	    grep "^FAIL  $$one " $$folder/spares.rpt || { echo "$$case: $$one did not fail"; exit 1; }; \
	  done; \
	done

# ---------------------------------------------------------------- scan shift simulation
# Each level's final netlist with the kit's cell models, in shift mode. The
# top also reads the partitions' netlists, since its chains 0 to 19 run
# through them. The netlists are no prerequisite, so that no rule here starts
# the layout flow.
SCAN_NETLISTS_scu_bank    ?= $(BUILD)/scu_bank/final/scu_bank.v
SCAN_NETLISTS_scu_dist    ?= $(BUILD)/scu_dist/final/scu_dist.v
SCAN_NETLISTS_spondee_scu ?= $(BUILD)/spondee_scu/final/spondee_scu.v \
                             $(SCAN_NETLISTS_scu_bank) $(SCAN_NETLISTS_scu_dist)

# $(call scan_run,LEVEL,NETLISTS,FOLDER): log in FOLDER/sim.log
define scan_run
for netlist in $(2); do \
  test -f $$netlist || { echo "FAIL  $(1) scan shift: no netlist $$netlist"; exit 1; }; \
done; \
mkdir -p $(3) && \
sizes=$$($(PYTHON) scripts/scan_shift_sim.py --models $(CHECK_MODELS) --netlist $(2) --top $(1) \
  --harness $(3)/harness.v --extra $(SRAM_MODEL) 2>&1) || { echo "FAIL  $(1) scan shift: $$sizes"; exit 1; }; \
eval $$sizes; \
timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST) $(SIM_UNITS) --top scan_shift_sim \
  $(SIM_PARAM) CHAINS=$$CHAINS $(SIM_PARAM) FLOPS=$$FLOPS $(SIM_PARAM) PLAIN=$$PLAIN $(SIM_PARAM) 'LEVEL="$(1)"' \
  scripts/scan_shift_sim.sv $(3)/harness.v -f $(CHECK_MODELS)/models.f $(SRAM_MODEL) $(2) \
  > $(3)/sim.log 2>&1; status=$$?
endef

scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

$(addprefix scan-sim-,$(CHECK_LEVELS)): scan-sim-%:
	@$(call scan_run,$*,$(SCAN_NETLISTS_$*),$(CHECKS_DIR)/scan/$*); \
	grep -h "^\(PASS\|FAIL\|SCAN SHIFT\)" $(CHECKS_DIR)/scan/$*/sim.log; \
	[ "$${OFF_CHAIN:-0}" -eq 0 ] || echo "NOTE  $$OFF_CHAIN spare flops are on no chain, named in $(CHECKS_DIR)/scan/$*/off_chain.txt"; \
	[ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan/$*/sim.log \
	  || { echo "scan-sim-$*: failed, log in $(CHECKS_DIR)/scan/$*/sim.log"; exit 1; }

# Each case edits a copy of a level's own final netlist, and its chain must fail
SCAN_CASES := $(wildcard tests/cases/scan_bad_*.sed)

# A shell case arm that sets a level's own netlist
scan_case_arm = $(1)) netlist=$(firstword $(SCAN_NETLISTS_$(1)));;

scan-sim-bad:
	@for case in $(SCAN_CASES); do \
	  level=$$(sed -n 's/^# level: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  folder=$(CHECKS_DIR)/bad/$$(basename $$case .sed); mkdir -p $$folder; \
	  case $$level in $(foreach level,$(CHECK_LEVELS),$(call scan_case_arm,$(level))) esac; \
	  test -f $$netlist || { echo "$$case: no netlist $$netlist"; exit 1; }; \
	  sed -f $$case $$netlist > $$folder/$$level.v; \
	  cmp -s $$netlist $$folder/$$level.v && { echo "$$case: changed nothing in $$netlist"; exit 1; }; \
	  $(call scan_run,$$level,$$folder/$$level.v,$$folder); \
	  [ $$status -ne 0 ] || { echo "$$case: the simulation passed a broken chain"; exit 1; }; \
	  grep "^FAIL  $$item" $$folder/sim.log || { echo "$$case: no $$item failed"; exit 1; }; \
	done

# ---------------------------------------------------------------- four-state simulation
# The RTL top, and by default the synthesized netlists of every level, from
# unknown flops through each reset
FOUR_STATE_RTL      := $(RTL_COMMON) $(RTL_BANK) $(RTL_DIST) $(RTL_TOP)
FOUR_STATE_NETLISTS ?= $(BUILD)/spondee_scu/synth/synth.v $(BUILD)/scu_bank/synth/synth.v \
                       $(BUILD)/scu_dist/synth/synth.v

# $(call four_state_run,NAME,FILES,LOG,EXTRA OPTIONS)
define four_state_run
mkdir -p $(dir $(3)) && $(PYTHON) scripts/scan_shift_sim.py --models $(CHECK_MODELS) && \
timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(4) $(FOUR_STATE_DEFINES) $(SIM_UNITS) --top four_state_sim $(SIM_PARAM) 'DESIGN="$(1)"' \
  scripts/four_state_sim.sv -f $(CHECK_MODELS)/models.f $(SRAM_MODEL) $(2) > $(3) 2>&1; status=$$?
endef

four-state:
	@for netlist in $(FOUR_STATE_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL  four-state: no netlist $$netlist"; exit 1; }; \
	done
	@$(call four_state_run,rtl,$(FOUR_STATE_RTL),$(CHECKS_DIR)/four_state/rtl.log); \
	grep -h "^\(PASS\|FAIL\|FOUR-STATE\)" $(CHECKS_DIR)/four_state/rtl.log; \
	[ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $(CHECKS_DIR)/four_state/rtl.log \
	  || { echo "four-state: RTL failed, log in $(CHECKS_DIR)/four_state/rtl.log"; exit 1; }
	@$(call four_state_run,netlists from $(firstword $(FOUR_STATE_NETLISTS)),$(FOUR_STATE_NETLISTS),$(CHECKS_DIR)/four_state/netlist.log,$(SIM_NETLIST)); \
	grep -h "^\(PASS\|FAIL\|FOUR-STATE\)" $(CHECKS_DIR)/four_state/netlist.log; \
	[ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $(CHECKS_DIR)/four_state/netlist.log \
	  || { echo "four-state: netlist failed, log in $(CHECKS_DIR)/four_state/netlist.log"; exit 1; }

# Each case edits a copy of one RTL file, and the output it names must fail
FOUR_STATE_CASES := $(wildcard tests/cases/four_state_bad_*.sed)

four-state-bad:
	@for case in $(FOUR_STATE_CASES); do \
	  file=$$(sed -n 's/^# file: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  folder=$(CHECKS_DIR)/bad/$$(basename $$case .sed); mkdir -p $$folder; \
	  sed -f $$case $$file > $$folder/$$(basename $$file); \
	  cmp -s $$file $$folder/$$(basename $$file) && { echo "$$case: changed nothing in $$file"; exit 1; }; \
	  files=$$(for source in $(FOUR_STATE_RTL); do \
	    if [ $$source = $$file ]; then echo $$folder/$$(basename $$file); else echo $$source; fi; done); \
	  $(call four_state_run,rtl with a bad input,$$files,$$folder/sim.log); \
	  [ $$status -ne 0 ] || { echo "$$case: the simulation passed a bad input"; exit 1; }; \
	  grep "^FAIL  $$item " $$folder/sim.log || { echo "$$case: $$item did not fail"; exit 1; }; \
	done

# ---------------------------------------------------------------- flat timing
# Every level's extracted netlist and parasitics, each copy of a partition
# under its own path, timed with the top's sign-off constraints in one
# session for each mode and corner. The top comes first.
FLAT_MODES   := func shift
FLAT_SDC_DIR ?= constraints
FLAT_CORNERS := SS FF
FLAT_RUNS    ?= spondee_scu $(SIGNOFF_OUT_spondee_scu) scu_bank $(SIGNOFF_OUT_scu_bank) \
                scu_dist $(SIGNOFF_OUT_scu_dist)

# $(call flat_run,RUNS,FOLDER)
define flat_run
mkdir -p $(2); failed=0; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    FLAT_TOP=spondee_scu FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/spondee_scu.$$mode.sdc \
    FLAT_RUNS="$(1)" FLAT_REPORTS=$(2) \
      timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 \
      || failed=1; \
    grep -h "^\(PASS\|FAIL\|OPEN\|FLAT\|Error\)" $(2)/$${mode}_$$corner.log; \
  done; \
done
endef

flat-timing:
	@$(call flat_run,$(FLAT_RUNS),$(CHECKS_DIR)/flat_timing); \
	[ $$failed -eq 0 ] || { echo "flat-timing: failed, logs in $(CHECKS_DIR)/flat_timing"; exit 1; }

# The bank's sign-off output is taken from an empty folder, so every session
# must stop on the missing netlist.
flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/bad/flat_timing/empty
	@$(call flat_run,$(subst $(SIGNOFF_OUT_scu_bank),$(CHECKS_DIR)/bad/flat_timing/empty,$(FLAT_RUNS)),$(CHECKS_DIR)/bad/flat_timing); \
	[ $$failed -ne 0 ] || { echo "flat-timing-bad: passed with no bank netlist"; exit 1; }; \
	for log in $(CHECKS_DIR)/bad/flat_timing/*.log; do \
	  grep -q "^FLAT TIMING FAIL: .*no $(CHECKS_DIR)/bad/flat_timing/empty/layout/final.v" $$log \
	    || { echo "flat-timing-bad: $$log does not name the missing bank netlist"; exit 1; }; \
	done

# ---------------------------------------------------------------- targets
# SLVT share across the block, starting utilization of each partition, and
# each partition's static drop added to the top's
TARGET_RUNS       := $(foreach level,$(CHECK_LEVELS),--run $(level)=$(SIGNOFF_OUT_$(level)))
TARGET_LAYOUTS    ?= $(BUILD)
TARGET_FLOORPLANS ?= $(BUILD)
TARGET_DESIGN     ?= release

targets:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/targets.py --build $(BUILD) --design $(TARGET_DESIGN) --floorplans $(TARGET_FLOORPLANS) \
	  --layouts $(TARGET_LAYOUTS) $(TARGET_OVERRIDE) $(TARGET_RUNS) > $(CHECKS_DIR)/targets.rpt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/targets.rpt; exit $$status

# Each case edits a copy of a partition's floorplan, and the item it names must fail
TARGET_CASES := $(wildcard tests/cases/targets_bad_*.sed)

targets-bad:
	@for case in $(TARGET_CASES); do \
	  level=$$(sed -n 's/^# level: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  folder=$(CHECKS_DIR)/bad/$$(basename $$case .sed); mkdir -p $$folder; \
	  floorplan=$(TARGET_FLOORPLANS)/$$level/1_floorplan.def; \
	  test -f $$floorplan || { echo "$$case: no floorplan $$floorplan"; exit 1; }; \
	  sed -f $$case $$floorplan > $$folder/1_floorplan.def; \
	  if $(PYTHON) scripts/targets.py --build $(BUILD) --design $(TARGET_DESIGN) --floorplans $(TARGET_FLOORPLANS) \
	       $(TARGET_RUNS) --floorplan $$level=$$folder/1_floorplan.def \
	       > $$folder/targets.rpt 2>&1; then echo "$$case: the targets passed a bad floorplan"; exit 1; fi; \
	  grep "^FAIL  $$item " $$folder/targets.rpt || { echo "$$case: $$item did not fail"; exit 1; }; \
	done

# ---------------------------------------------------------------- placed floorplans
# The floorplan and scan check of every level's placed DEF, and at the top
# also the partition column, facing pins, channels, M7 reservation and
# supply straps. The DEFs are no prerequisites, so that no rule here starts
# the layout flow. A derivative names its folder, its settings and the
# partitions' final views that its top reads.
FLOORPLAN_BUILD      ?= $(BUILD)
FLOORPLAN_VARIANT    ?=
FLOORPLAN_PARTITIONS ?=
FLOORPLAN_ENV         = $(if $(FLOORPLAN_VARIANT),VARIANT=$(FLOORPLAN_VARIANT)) \
                        $(if $(FLOORPLAN_PARTITIONS),PARTITION_BUILD=$(FLOORPLAN_PARTITIONS))

# $(call floorplan_run,LEVEL,DEF,FOLDER): reports in FOLDER, status in status
define floorplan_run
mkdir -p $(3); status=0; \
test -f $(2) || { echo "FAIL  $(1) floorplan: no placed layout $(2)"; status=1; }; \
if [ $$status -eq 0 ]; then \
  checks=check_floorplan; [ $(1) != spondee_scu ] || checks="$$checks check_floorplan_top"; \
  for check in $$checks; do \
    LEVEL=$(1) $(FLOORPLAN_ENV) DEF=$(2) timeout $(CHECK_TIMEOUT) $(OPENROAD_RUN) scripts/$$check.tcl \
      > $(3)/$$check.rpt 2>&1 || status=1; \
  done; \
fi
endef

FLOORPLAN_LEVELS ?= $(CHECK_LEVELS)

floorplan-check:
	@failed=""; \
	for level in $(FLOORPLAN_LEVELS); do \
	  $(call floorplan_run,$$level,$(FLOORPLAN_BUILD)/$$level/4_place.def,$(CHECKS_DIR)/floorplan/$$level); \
	  grep -hE "^(PASS|FAIL|OPEN|N/A|INFO|FLOORPLAN|Error)" $(CHECKS_DIR)/floorplan/$$level/*.rpt 2>/dev/null; \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "floorplan-check: failed:$$failed, reports in $(CHECKS_DIR)/floorplan"; exit 1; }

# Each case edits a copy of a level's placed DEF, and the item it names must
# fail. The partition cases of the flow's own check and the top's cases run.
FLOORPLAN_CASES ?= $(wildcard tests/cases/floorplan_bad_*.sed tests/cases/floorplan_top_bad_*.sed)

floorplan-check-bad:
	@for case in $(FLOORPLAN_CASES); do \
	  level=$$(sed -n 's/^# level: //p' $$case); item=$$(sed -n 's/^# fails: //p' $$case); \
	  folder=$(CHECKS_DIR)/bad/$$(basename $$case .sed); rm -rf $$folder; mkdir -p $$folder; \
	  layout=$(FLOORPLAN_BUILD)/$$level/4_place.def; \
	  test -f $$layout || { echo "$$case: no placed layout $$layout"; exit 1; }; \
	  sed -f $$case $$layout > $$folder/$$level.def; \
	  cmp -s $$layout $$folder/$$level.def && { echo "$$case: changed nothing in $$layout"; exit 1; }; \
	  $(call floorplan_run,$$level,$$folder/$$level.def,$$folder); \
	  [ $$status -ne 0 ] || { echo "$$case: the check passed a bad layout"; exit 1; }; \
	  grep -h "^FAIL  $$item " $$folder/*.rpt || { echo "$$case: $$item did not fail"; exit 1; }; \
	done
