# ============================================================================
# rf64_checks.mk : split-memory wrapper checks
# ============================================================================

BUILD              ?= build
RF64_CHECKS_DIR    := $(BUILD)/checks/rf64_wrapper
RF64_CHECK_TIMEOUT ?= 300
RF64_SEED          ?= 1

RF64_RELEASED_WRAPPER := rtl/bank/scu_sram_1r1w_128x64.sv
RF64_SPLIT_WRAPPER    := rtl/bank/rf64/scu_sram_1r1w_128x64.sv
RF64_GATE_MODEL       := tests/models/ICGx2_ASAP7_75t_L.v

# The derivative's bank without its wrapper, which each run adds
RF64_CHECK_BANK = $(RTL_COMMON) $(filter-out $(RF64_RELEASED_WRAPPER),$(RTL_BANK)) \
                  model/macro/fakeregfile_64x64.v $(RF64_GATE_MODEL)

RF64_WRAPPER_CASES := tests/cases/wrapper_bad_select_held.sed tests/cases/wrapper_bad_select_every_cycle.sed
RF64_SHIFT_CASES   := tests/cases/wrapper_bad_gate_test_low.sed

.PHONY: check-rf64-wrapper check-rf64-wrapper-bad check-rf64-shift-clocks check-rf64-shift-clocks-bad

# ---------------------------------------------------------------- wrapper lockstep
# Both wrappers have one module name, so each run compiles renamed copies.

# $(call rf64_lockstep_run,SPLIT WRAPPER,FOLDER): log in FOLDER/sim.log, status in status
define rf64_lockstep_run
status=1; \
mkdir -p $(2) && \
sed 's/\<scu_sram_1r1w_128x64\>/released_sram/' $(RF64_RELEASED_WRAPPER) > $(2)/released_sram.sv && \
sed 's/\<scu_sram_1r1w_128x64\>/split_sram/' $(1) > $(2)/split_sram.sv && \
{ timeout $(RF64_CHECK_TIMEOUT) $(SIM_RUN) $(SIM_UNITS) --top wrapper_lockstep_sim +seed=$(RF64_SEED) \
    scripts/wrapper_lockstep_sim.sv $(2)/released_sram.sv $(2)/split_sram.sv \
    model/macro/fakeregfile_128x64.v model/macro/fakeregfile_64x64.v rtl/common/scu_clock_gate.sv $(RF64_GATE_MODEL) \
    > $(2)/sim.log 2>&1; status=$$?; }
endef

check-rf64-wrapper:
	@$(call rf64_lockstep_run,$(RF64_SPLIT_WRAPPER),$(RF64_CHECKS_DIR)/lockstep); \
	grep -h "^\(FAIL\|INFO\|WRAPPER LOCKSTEP\)" $(RF64_CHECKS_DIR)/lockstep/sim.log; \
	[ $$status -eq 0 ] && grep -q "^WRAPPER LOCKSTEP PASS" $(RF64_CHECKS_DIR)/lockstep/sim.log \
	  || { echo "$@: failed, log in $(RF64_CHECKS_DIR)/lockstep/sim.log"; exit 1; }

# Each case edits a copy of the split wrapper, and the item it names must fail
check-rf64-wrapper-bad:
	@for case in $(RF64_WRAPPER_CASES); do \
	  item=$$(sed -n 's/^# fails: //p' $$case); \
	  test -n "$$item" || { echo "$$case: no case or no fails line"; exit 1; }; \
	  folder=$(RF64_CHECKS_DIR)/bad/$$(basename $$case .sed); mkdir -p $$folder; \
	  sed -f $$case $(RF64_SPLIT_WRAPPER) > $$folder/wrapper.sv || exit 1; \
	  cmp -s $(RF64_SPLIT_WRAPPER) $$folder/wrapper.sv && { echo "$$case: changed nothing in $(RF64_SPLIT_WRAPPER)"; exit 1; }; \
	  $(call rf64_lockstep_run,$$folder/wrapper.sv,$$folder); \
	  [ $$status -ne 0 ] || { echo "$$case: the lockstep passed a bad wrapper"; exit 1; }; \
	  grep -m 3 "^FAIL  $$item " $$folder/sim.log || { echo "$$case: no $$item failed, log in $$folder/sim.log"; exit 1; }; \
	  grep "^WRAPPER LOCKSTEP FAIL" $$folder/sim.log; \
	done

# ---------------------------------------------------------------- macro clocks in shift
# The derivative's bank RTL with test_mode and scan_en high and no traffic

# $(call rf64_shift_run,WRAPPER,FOLDER): log in FOLDER/sim.log, status in status
define rf64_shift_run
status=1; \
mkdir -p $(2) && \
{ timeout $(RF64_CHECK_TIMEOUT) $(SIM_RUN) $(SIM_UNITS) $(SIM_DEFINE)SCU_STEPPING_B $(SIM_DEFINE)SCU_RF64 \
    --top macro_clock_shift_sim scripts/macro_clock_shift_sim.sv $(RF64_CHECK_BANK) $(1) \
    > $(2)/sim.log 2>&1; status=$$?; }
endef

check-rf64-shift-clocks:
	@$(call rf64_shift_run,$(RF64_SPLIT_WRAPPER),$(RF64_CHECKS_DIR)/shift); \
	grep -h "^\(FAIL\|NOTE\|MACRO CLOCK SHIFT\)" $(RF64_CHECKS_DIR)/shift/sim.log; \
	[ $$status -eq 0 ] && grep -q "^MACRO CLOCK SHIFT PASS" $(RF64_CHECKS_DIR)/shift/sim.log \
	  || { echo "$@: failed, log in $(RF64_CHECKS_DIR)/shift/sim.log"; exit 1; }

check-rf64-shift-clocks-bad:
	@for case in $(RF64_SHIFT_CASES); do \
	  item=$$(sed -n 's/^# fails: //p' $$case); \
	  test -n "$$item" || { echo "$$case: no case or no fails line"; exit 1; }; \
	  folder=$(RF64_CHECKS_DIR)/bad/$$(basename $$case .sed); mkdir -p $$folder; \
	  sed -f $$case $(RF64_SPLIT_WRAPPER) > $$folder/$(notdir $(RF64_SPLIT_WRAPPER)) || exit 1; \
	  cmp -s $(RF64_SPLIT_WRAPPER) $$folder/$(notdir $(RF64_SPLIT_WRAPPER)) \
	    && { echo "$$case: changed nothing in $(RF64_SPLIT_WRAPPER)"; exit 1; }; \
	  $(call rf64_shift_run,$$folder/$(notdir $(RF64_SPLIT_WRAPPER)),$$folder); \
	  [ $$status -ne 0 ] || { echo "$$case: the shift simulation passed a bad wrapper"; exit 1; }; \
	  grep -m 3 "^FAIL  $$item " $$folder/sim.log || { echo "$$case: no $$item failed, log in $$folder/sim.log"; exit 1; }; \
	  grep "^MACRO CLOCK SHIFT FAIL" $$folder/sim.log; \
	done
