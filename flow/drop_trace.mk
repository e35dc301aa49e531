# ============================================================================
# drop_trace.mk : static drop of a derivative's top, rail by rail
# ============================================================================

DROP_TRACE_COMPACT := $(BUILD)/trace/compact

# The top's own cells draw what its sign-off run measured, and each partition
# the power of its own sign-off run as runs/signoff.csv records it
DROP_POWER_COMPACT ?= $(BUILD)/signoff/$(TOP_LEVEL)_compact/power/instances.tsv
drop_partition_mw   = $(shell awk -F, '$$1 == "$(1)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
DROP_PARTITIONS_COMPACT = $(foreach part,$(TOP_PARTS),$(part) $(call drop_partition_mw,$(part)_compact))

# Supply of the typical corner, at which the sign-off measures power
DROP_SUPPLY_VOLTS := 0.7

.PHONY: drop-trace-compact

drop-trace-compact: $(DROP_TRACE_COMPACT)/drop_trace.rpt

# The session runs with the GUI (offscreen), because labels on the drop maps
# can't be drawn without it
$(DROP_TRACE_COMPACT)/drop_trace.rpt runs/images/compact_drop_vdd.png runs/images/compact_drop_vss.png &: \
    $(COMPACT_TOP_ECO)/final/$(TOP_LEVEL).def $(foreach part,$(TOP_PARTS),$(COMPACT_ECO)/$(part)/views/$(part).lef) \
    $(DROP_POWER_COMPACT) runs/signoff.csv flow/lib/top_drop_trace.tcl
	@mkdir -p $(DROP_TRACE_COMPACT)
	LEVEL=$(TOP_LEVEL) VARIANT=compact DEF=$< PARTITION_BUILD=$(COMPACT_ECO) \
	  POWER_TABLE=$(DROP_POWER_COMPACT) PARTITION_POWER="$(DROP_PARTITIONS_COMPACT)" \
	  SUPPLY_VOLTS=$(DROP_SUPPLY_VOLTS) REPORT_DIR=$(DROP_TRACE_COMPACT) MAP_LAYER=M1 IMAGE_PIXELS=400 \
	  IMAGE_VDD=runs/images/compact_drop_vdd.png IMAGE_VSS=runs/images/compact_drop_vss.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui flow/lib/top_drop_trace.tcl > $(DROP_TRACE_COMPACT)/drop_trace.log 2>&1 \
	  || { tail -20 $(DROP_TRACE_COMPACT)/drop_trace.log; exit 1; }
	@cat $@

# The split-memory derivative's top, the same way
DROP_TRACE_RF64 := $(BUILD)/trace/rf64
DROP_POWER_RF64 ?= $(BUILD)/signoff/$(TOP_LEVEL)_rf64/power/instances.tsv
DROP_PARTITIONS_RF64 = $(foreach part,$(TOP_PARTS),$(part) $(call drop_partition_mw,$(part)_rf64))

.PHONY: drop-trace-rf64

drop-trace-rf64: $(DROP_TRACE_RF64)/drop_trace.rpt

$(DROP_TRACE_RF64)/drop_trace.rpt runs/images/rf64_drop_vdd.png runs/images/rf64_drop_vss.png &: \
    $(RF64_TOP_ECO)/final/$(TOP_LEVEL).def $(foreach part,$(TOP_PARTS),$(RF64_ECO)/$(part)/views/$(part).lef) \
    $(DROP_POWER_RF64) runs/signoff.csv flow/lib/top_drop_trace.tcl
	@mkdir -p $(DROP_TRACE_RF64)
	LEVEL=$(TOP_LEVEL) VARIANT=rf64 DEF=$< PARTITION_BUILD=$(RF64_ECO) \
	  POWER_TABLE=$(DROP_POWER_RF64) PARTITION_POWER="$(DROP_PARTITIONS_RF64)" \
	  SUPPLY_VOLTS=$(DROP_SUPPLY_VOLTS) REPORT_DIR=$(DROP_TRACE_RF64) MAP_LAYER=M1 IMAGE_PIXELS=400 \
	  IMAGE_VDD=runs/images/rf64_drop_vdd.png IMAGE_VSS=runs/images/rf64_drop_vss.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui flow/lib/top_drop_trace.tcl > $(DROP_TRACE_RF64)/drop_trace.log 2>&1 \
	  || { tail -20 $(DROP_TRACE_RF64)/drop_trace.log; exit 1; }
	@cat $@
