# ============================================================================
# Makefile : Spondee-SCU build, test and sign-off
# ============================================================================

SHELL  := /bin/bash
LEVELS := scu_bank scu_dist spondee_scu
BUILD  := build

.PHONY: all help model bench signoff-ci signoff handoff ci

all: help

help:
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make bench          every testbench run on the RTL"
	@echo "make synth          synthesis of every level"
	@echo "make place-LEVEL    floorplan and placement of LEVEL"
	@echo "make signoff-ci     sign-off checks that CI runs (lock, design, bench, mutants, coverage)"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of every level"
	@echo "make views-LEVEL    abstract and timing views of LEVEL's final layout"
	@echo "make handoff-sdc    constraints per mode and corner that read without the sign-off installation"
	@echo "make check-handoff-sdc  those constraints timed against the source constraints"
	@echo "make eco            900 MHz timing ECO of the partitions: layout, GDS and views"
	@echo "make eco-LEVEL      the ECO of one level (scu_bank, scu_dist or spondee_scu)"
	@echo "make grade          1.0 GHz grade of every level: layout, GDS and views"
	@echo "make grade-before   failing paths at 1.0 GHz by class on the 900 MHz layouts; grade-after on the grade's"
	@echo "make signoff        the three revisions from a clean build to GDS, sign-off with release bars, own checks"
	@echo "make own-checks     the project's own checks of the base; own-checks-eco and own-checks-1000 of the others"
	@echo "make ci             what CI runs on every landing"

include tools/tools.mk
-include tools/synth.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/spondee_scu.mk
-include flow/grade.mk
-include flow/handoff_sdc.mk
-include model/murphi/model.mk
-include scripts/checks.mk

# ---------------------------------------------------------------- sign-off
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_JOBS      ?= 8
RECORD            ?=

# Every level of the three revisions from its sources to GDS: the 870 MHz
# base, the 900 MHz ECO rounds on the base layouts, and the 1.0 GHz grade's
# rounds on the 900 MHz layouts. Then the sign-off command with its release
# bars on every level of each revision, partitions first, and the project's
# own checks of each revision. Every step runs; the target fails at the end
# if any did.
signoff:
	@failed=""; \
	$(MAKE) gds views gds-spondee_scu || failed="$$failed layout"; \
	$(MAKE) eco eco-spondee_scu || failed="$$failed eco-layout"; \
	$(MAKE) grade || failed="$$failed grade-layout"; \
	for config in $(LEVELS) $(addsuffix _900,$(LEVELS)) $(addsuffix _1000,$(LEVELS)); do \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) $(RECORD) || failed="$$failed $$config"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) own-checks-eco || failed="$$failed own-checks-eco"; \
	$(MAKE) own-checks-1000 || failed="$$failed own-checks-1000"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level, for the
# 870 MHz base in build/handoff/base, the 900 MHz ECO revision in
# build/handoff/900, which also holds the ECO scripts, and the 1.0 GHz grade
# in build/handoff/1000 with its own scripts. A revision's constraints read
# the base's, so both sets are copied side by side. The standalone
# constraints of each mode and corner go beside them.
HANDOFF := $(BUILD)/handoff

handoff: gds views gds-spondee_scu views-spondee_scu eco eco-spondee_scu grade handoff-sdc
	@for revision in base 900 1000; do \
	  case $$revision in base) from=$(BUILD);; 900) from=$(BUILD)/eco;; *) from=$(BUILD)/1000;; esac; \
	  for level in $(LEVELS); do \
	    to=$(HANDOFF)/$$revision/$$level; \
	    mkdir -p $$to/constraints; \
	    cp $$from/$$level/final/$$level.gds $$from/$$level/final/$$level.v $$from/$$level/final/$$level.spef \
	       $$from/$$level/views/$$level.lef $$from/$$level/views/$${level}_*.lib $$to/ || exit 1; \
	    cp constraints/scu_common.sdc constraints/$$level.sdc constraints/$$level.func.sdc \
	       constraints/$$level.shift.sdc $$to/constraints/ || exit 1; \
	    if [ $$revision = 900 ]; then \
	      mkdir -p $$to/constraints/eco && cp constraints/eco/$$level.*sdc $$to/constraints/eco/ || exit 1; \
	    fi; \
	    if [ $$revision = 1000 ]; then \
	      mkdir -p $$to/constraints/1000 && cp constraints/1000/$$level*.sdc $$to/constraints/1000/ || exit 1; \
	    fi; \
	    mkdir -p $$to/constraints_standalone; \
	    cp $(HANDOFF_SDC)/$$revision/$$level/$$level.*.sdc $$to/constraints_standalone/ || exit 1; \
	  done; \
	done
	@mkdir -p $(HANDOFF)/900/scripts
	@cp flow/lib/eco.tcl flow/lib/top_eco.tcl $(HANDOFF)/900/scripts/
	@for level in $(LEVELS); do cp flow/$$level/eco.tcl $(HANDOFF)/900/scripts/$${level}_eco.tcl; done
	@mkdir -p $(HANDOFF)/1000/scripts
	@cp flow/lib/eco.tcl flow/lib/top_eco.tcl $(HANDOFF)/1000/scripts/
	@for level in $(LEVELS); do cp flow/$$level/grade_1000.tcl $(HANDOFF)/1000/scripts/$${level}_grade_1000.tcl; done
	@echo "hand-off views in $(HANDOFF)"

bench:
	signoff run signoff/spondee_scu.toml --only design,bench --out $(BUILD)/bench

signoff-ci:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci/$$level || exit 1; \
	done

# ---------------------------------------------------------------- continuous integration
ci:
	bash scripts/ci.sh
