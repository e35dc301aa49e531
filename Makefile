# ============================================================================
# Makefile : Spondee-SCU build, test and sign-off
# ============================================================================

SHELL  := /bin/bash
LEVELS := scu_bank scu_dist spondee_scu
BUILD  := build

.PHONY: all help model bench signoff-ci signoff handoff ci layout-hashes check-layout-hashes spare-table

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
	@echo "make b0             stepping B0: spare cells on the 1.0 GHz layouts of every level, GDS and views"
	@echo "make synth-b        synthesis of stepping B's top (SCU_STEPPING_B)"
	@echo "make b1             stepping B1: the metal-only change on B0's top, GDS and views"
	@echo "make compact        compact derivative: stepping B at 900 MHz, partitions a fifth smaller, spares designed in"
	@echo "make spares         the spare check of B0; spares-compact that of the compact derivative;"
	@echo "                    spare-table writes doc/spare_clusters.rst"
	@echo "make signoff        every revision and the compact derivative from a clean build to GDS, the released"
	@echo "                    layouts against release 1.2, sign-off with release bars on sixteen configurations,"
	@echo "                    own checks"
	@echo "make own-checks     the project's own checks of the base; own-checks-eco, -1000, -b0, -b1 and -compact"
	@echo "                    of the others; own-checks-bad and own-checks-compact-bad their bad cases"
	@echo "make ci             what CI runs on every landing"

include tools/tools.mk
-include tools/synth.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/spondee_scu.mk
-include flow/grade.mk
-include flow/stepping_b.mk
-include flow/compact.mk
-include flow/rf64.mk
-include flow/drop_trace.mk
-include flow/handoff_sdc.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include scripts/rf64_checks.mk

# ---------------------------------------------------------------- sign-off
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_JOBS      ?= 5
RECORD            ?=

# Every level of every revision from its sources to GDS: the 870 MHz base,
# the 900 MHz ECO rounds on the base layouts, the 1.0 GHz grade's rounds on
# the 900 MHz layouts, stepping B's B0 and B1, and the compact and
# split-memory derivatives' own layouts. The released netlists and the
# layouts of release 1.3 must equal their hashes. Then the sign-off command
# with its release bars on every configuration, partitions before their top,
# and the project's own checks of each revision. Every step runs; the target
# fails at the end if any did.
signoff:
	@failed=""; \
	$(MAKE) gds views gds-spondee_scu || failed="$$failed layout"; \
	$(MAKE) eco eco-spondee_scu || failed="$$failed eco-layout"; \
	$(MAKE) grade || failed="$$failed grade-layout"; \
	$(MAKE) b0 synth-b b1 || failed="$$failed stepping-b-layout"; \
	$(MAKE) compact || failed="$$failed compact-layout"; \
	$(MAKE) rf64 || failed="$$failed rf64-layout"; \
	$(MAKE) check-layout-hashes || failed="$$failed layout-hashes"; \
	$(MAKE) check-rf64-netlists || failed="$$failed released-netlists"; \
	$(MAKE) signoff-configs || failed="$$failed sign-off"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) own-checks-eco || failed="$$failed own-checks-eco"; \
	$(MAKE) own-checks-1000 || failed="$$failed own-checks-1000"; \
	$(MAKE) own-checks-b0 || failed="$$failed own-checks-b0"; \
	$(MAKE) own-checks-b1 || failed="$$failed own-checks-b1"; \
	$(MAKE) own-checks-compact || failed="$$failed own-checks-compact"; \
	$(MAKE) own-checks-rf64 || failed="$$failed own-checks-rf64"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The nineteen configurations, SIGNOFF_PARALLEL at a time, each with
# SIGNOFF_JOBS threads and a log of its own in build/signoff-logs. Every
# partition's run comes before any top's, which reads the partitions' reports.
SIGNOFF_PARALLEL   ?= 3
SIGNOFF_PARTITIONS := $(foreach suffix,_ _900 _1000 _b0 _compact _rf64,$(patsubst %_,%,$(addsuffix $(suffix),scu_bank scu_dist)))
SIGNOFF_TOPS       := $(foreach suffix,_ _900 _1000 _b0 _compact _rf64,$(patsubst %_,%,spondee_scu$(suffix))) spondee_scu_b1

signoff-configs:
	@mkdir -p $(BUILD)/signoff-logs
	@for group in "$(SIGNOFF_PARTITIONS)" "$(SIGNOFF_TOPS)"; do \
	  printf '%s\n' $$group | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG sh -c \
	    'signoff run signoff/CONFIG.toml --release -j $(SIGNOFF_JOBS) $(RECORD) > $(BUILD)/signoff-logs/CONFIG.log 2>&1; \
	     grep -h "^SIGNOFF" $(BUILD)/signoff-logs/CONFIG.log || echo "CONFIG: no verdict"'; \
	done
	@failed=""; \
	for config in $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS); do \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff-logs/$$config.log || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-configs: failed:$$failed"; exit 1; fi; \
	echo "signoff-configs: $(words $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS)) configurations passed"

.PHONY: signoff-configs

# ---------------------------------------------------------------- spare places
# The cluster places of each level in B0, and the spares that B1 took,
# written into the integration notes' companion document
spare-table: b0 b1
	@$(PYTHON) scripts/spare_table.py \
	  --level scu_bank=$(BUILD)/b0/scu_bank/final/scu_bank.def \
	  --level scu_dist=$(BUILD)/b0/scu_dist/final/scu_dist.def \
	  --level spondee_scu=$(BUILD)/b0/spondee_scu/final/spondee_scu.def,$(BUILD)/b1/spondee_scu/final/spondee_scu.def \
	  > doc/spare_clusters.rst

# ---------------------------------------------------------------- released layouts
# The DEF and GDS of the five layouts of release 1.2 (870 MHz, 900 MHz,
# 1.0 GHz, and stepping B's B0 and B1), against their SHA-256 from release
# 1.2. layout-hashes writes the list from a build.
RELEASED_LAYOUTS := $(foreach revision,$(BUILD) $(BUILD)/eco $(BUILD)/1000 $(BUILD)/b0,$(foreach level,$(LEVELS),\
                      $(revision)/$(level)/final/$(level).def $(revision)/$(level)/final/$(level).gds)) \
                    $(BUILD)/b1/spondee_scu/final/spondee_scu.def $(BUILD)/b1/spondee_scu/final/spondee_scu.gds

layout-hashes:
	@{ echo "# SHA-256 of the released layouts, written by make layout-hashes"; \
	   sha256sum $(RELEASED_LAYOUTS); } > runs/release-1.2.sha256

# The compact derivative's six files, added in release 1.3, are checked too.
check-layout-hashes:
	@grep -v '^#' runs/release-1.2.sha256 | sha256sum --check --strict
	@grep -v '^#' runs/release-1.3.sha256 | sha256sum --check --strict

# ---------------------------------------------------------------- released netlists
# The split-memory derivative's RTL must leave every released level's
# synthesized netlist as it was: each against its SHA-256 from a build of
# release 1.3, and the derivative's own distribution partition and top
# against the released netlists. released-netlist-hashes writes the list.
RELEASED_NETLISTS := scu_bank/synth/synth.v scu_dist/synth/synth.v spondee_scu/synth/synth.v \
                     b1/spondee_scu/synth/synth.v

released-netlist-hashes:
	@{ echo "# SHA-256 of the released levels' synthesized netlists, written by make released-netlist-hashes"; \
	   cd $(BUILD) && sha256sum $(RELEASED_NETLISTS); } > runs/released-netlists.sha256

check-rf64-netlists: $(addprefix $(BUILD)/,$(RELEASED_NETLISTS)) \
    $(BUILD)/rf64/scu_dist/synth/synth.v $(BUILD)/rf64/spondee_scu/synth/synth.v
	@cd $(BUILD) && grep -v '^#' $(CURDIR)/runs/released-netlists.sha256 | sha256sum --check --strict
	@cmp $(BUILD)/rf64/scu_dist/synth/synth.v $(BUILD)/scu_dist/synth/synth.v \
	  && echo "scu_dist: the derivative's netlist equals the released one"
	@cmp $(BUILD)/rf64/spondee_scu/synth/synth.v $(BUILD)/b1/spondee_scu/synth/synth.v \
	  && echo "spondee_scu: the derivative's netlist equals stepping B's"

.PHONY: released-netlist-hashes check-rf64-netlists

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level, for the
# 870 MHz base in build/handoff/base, the 900 MHz ECO revision in
# build/handoff/900, which also holds the ECO scripts, and the 1.0 GHz grade
# in build/handoff/1000 with its own scripts, stepping B in
# build/handoff/b0 (spares) and build/handoff/b1 (the metal change at the top,
# with B0's partitions), the compact derivative in build/handoff/compact
# and the split-memory derivative in build/handoff/rf64, each with its
# settings. A revision's constraints read the base's, so both
# sets are copied side by side. The standalone constraints of each mode and
# corner go beside them. The SPEF of each corner is the sign-off command's
# extraction, so the hand-off reads the sign-off runs of every configuration.
# A shorter list of revisions on the command line gathers only those.
HANDOFF           := $(BUILD)/handoff
HANDOFF_REVISIONS ?= base 900 1000 b0 b1 compact rf64

handoff: gds views gds-spondee_scu views-spondee_scu eco eco-spondee_scu grade b0 b1 compact rf64 handoff-sdc
	@for revision in $(HANDOFF_REVISIONS); do \
	  for level in $(LEVELS); do \
	    case $$revision in base) from=$(BUILD);; 900) from=$(BUILD)/eco;; 1000) from=$(BUILD)/1000;; \
	      b0) from=$(BUILD)/b0;; compact) from=$(BUILD)/compact/eco;; rf64) from=$(BUILD)/rf64/eco;; \
	      *) from=$(BUILD)/b1; [ $$level = spondee_scu ] || from=$(BUILD)/b0;; esac; \
	    to=$(HANDOFF)/$$revision/$$level; \
	    config=$$level; \
	    case $$revision in base) ;; b1) config=$${level}_b0; [ $$level = spondee_scu ] && config=$${level}_b1;; \
	      *) config=$${level}_$$revision;; esac; \
	    mkdir -p $$to/constraints; \
	    cp $$from/$$level/final/$$level.gds $$from/$$level/final/$$level.v \
	       $$from/$$level/views/$$level.lef $$from/$$level/views/$${level}_*.lib $$to/ || exit 1; \
	    for corner in SS TT FF; do \
	      cp $(BUILD)/signoff/$$config/parasitics/$$corner.spef $$to/$${level}_$$corner.spef || exit 1; \
	    done; \
	    cp constraints/scu_common.sdc constraints/$$level.sdc constraints/$$level.func.sdc \
	       constraints/$$level.shift.sdc $$to/constraints/ || exit 1; \
	    case $$revision in 900|rf64) \
	      mkdir -p $$to/constraints/eco && cp constraints/eco/$$level.*sdc $$to/constraints/eco/ || exit 1;; \
	    1000|b0|b1) \
	      mkdir -p $$to/constraints/1000 && cp constraints/1000/$$level*.sdc $$to/constraints/1000/ || exit 1;; \
	    compact) \
	      mkdir -p $$to/constraints/compact && cp constraints/compact/$$level*.sdc $$to/constraints/compact/ || exit 1;; \
	    esac; \
	    mkdir -p $$to/constraints_standalone; \
	    standalone=$$revision; [ $$revision = b1 ] && [ $$level != spondee_scu ] && standalone=b0; \
	    cp $(HANDOFF_SDC)/$$standalone/$$level/$$level.*.sdc $$to/constraints_standalone/ || exit 1; \
	  done; \
	  scripts=$(HANDOFF)/$$revision/scripts; \
	  case $$revision in \
	    900)  mkdir -p $$scripts && cp flow/lib/eco.tcl flow/lib/top_eco.tcl $$scripts/ || exit 1; \
	          for level in $(LEVELS); do cp flow/$$level/eco.tcl $$scripts/$${level}_eco.tcl || exit 1; done;; \
	    1000) mkdir -p $$scripts && cp flow/lib/eco.tcl flow/lib/top_eco.tcl $$scripts/ || exit 1; \
	          for level in $(LEVELS); do cp flow/$$level/grade_1000.tcl $$scripts/$${level}_grade_1000.tcl || exit 1; done;; \
	    b0)   mkdir -p $$scripts && cp flow/lib/spares.tcl flow/lib/spare_cluster.tcl flow/lib/spare_sites.py \
	            flow/stepping_b.mk $$scripts/ || exit 1;; \
	    b1)   mkdir -p $$scripts && cp flow/lib/metal_eco.tcl flow/spondee_scu/b1_slverr.tcl flow/stepping_b.mk $$scripts/ || exit 1;; \
	    compact) mkdir -p $$scripts && cp flow/compact.mk flow/lib/spare_cluster.tcl flow/lib/spare_sites.py $$scripts/ || exit 1; \
	          for level in $(LEVELS); do cp flow/$$level/compact.tcl $$scripts/$${level}_compact.tcl || exit 1; done;; \
	    rf64) mkdir -p $$scripts && cp flow/rf64.mk flow/lib/spare_cluster.tcl flow/lib/spare_sites.py flow/lib/sram_paths.tcl \
	            $$scripts/ || exit 1; \
	          for level in scu_bank spondee_scu; do cp flow/$$level/rf64.tcl $$scripts/$${level}_rf64.tcl || exit 1; done;; \
	  esac; \
	done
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
