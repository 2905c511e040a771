# Target checks and flat timing

TARGETS_HOME := $(FLOW_BUILD)/targets

# Databases and parasitics; the flow's own extraction lies beside a routed database
TARGETS_PARTITION_ODB ?= $(call FLOW_RESULTS,update_partition)/6_final.odb
TARGETS_TOP_ODB ?= $(TOP_SIGNOFF_RESULTS)/6_final.odb
TARGETS_PARTITION_SPEF ?= $(wildcard $(basename $(TARGETS_PARTITION_ODB)).spef)
TARGETS_TOP_SPEF ?= $(wildcard $(basename $(TARGETS_TOP_ODB)).spef)
TARGETS_PARTITION_SUMMARY ?= $(TARGETS_HOME)/targets_partition.txt

# Limits (Requirements, Targets); clock-pin slew is held only to the SDC's limit unless set here
TARGETS_UTILIZATION_PCT ?= 53
TARGETS_UTILIZATION_TOLERANCE_PCT ?= 3
TARGETS_INSERTION_PS ?= 600
TARGETS_SKEW_PS ?= 100
TARGETS_TAP_SPREAD_PS ?= 15
TARGETS_HOLD_BUFFER_PCT ?= 10
TARGETS_SLVT_PCT ?= 25
TARGETS_CLOCK_SLEW_PS ?=
TARGETS_ASPECT_MAX ?= 1.5
TARGETS_CHANNEL_UM ?= 12
# Outlines frozen at RTL freeze (Plan, Outline freeze)
TARGETS_OUTLINE_UM_update_partition ?= 128.412 142.83
TARGETS_OUTLINE_UM_row_updater ?= 331.236 300.24
TARGETS_LIMITS = TARGETS_UTILIZATION_PCT=$(TARGETS_UTILIZATION_PCT) \
	TARGETS_ASPECT_MAX=$(TARGETS_ASPECT_MAX) TARGETS_CHANNEL_UM=$(TARGETS_CHANNEL_UM) \
	TARGETS_UTILIZATION_TOLERANCE_PCT=$(TARGETS_UTILIZATION_TOLERANCE_PCT) \
	TARGETS_INSERTION_PS=$(TARGETS_INSERTION_PS) TARGETS_SKEW_PS=$(TARGETS_SKEW_PS) \
	TARGETS_TAP_SPREAD_PS=$(TARGETS_TAP_SPREAD_PS) TARGETS_HOLD_BUFFER_PCT=$(TARGETS_HOLD_BUFFER_PCT) \
	TARGETS_SLVT_PCT=$(TARGETS_SLVT_PCT) TARGETS_CLOCK_SLEW_PS=$(TARGETS_CLOCK_SLEW_PS)

# The partition's clock port driver (update_partition.clock.sdc) is left out. At the top the
# H-tree drives that pin, and the partition's latency is counted from the pin's arrival there.
TARGETS_SDC_update_partition = $(FLOW_ROOT)/constraints/update_partition.func.sdc
TARGETS_SDC_row_updater = $(FLOW_ROOT)/constraints/row_updater.func.sdc

# Check one level's targets: $(1) level, $(2) partition or top, $(3) database, $(4) SPEF,
# $(5) name of the log and figures, $(6) settings that override the limits
# The ORFS work folder moves to TARGETS_HOME, so that the run writes nothing beside the flow's.
targets_check = $(call flow_script,$(1),$(FLOW_ROOT)/flow/scripts/check_targets.tcl,$(5), \
	WORK_HOME=$(TARGETS_HOME)/$(1) TARGETS_LEVEL=$(2) TARGETS_ODB=$(3) TARGETS_SPEF=$(4) \
	'TARGETS_SDC=$(TARGETS_SDC_$(1))' TARGETS_SUMMARY=$(TARGETS_HOME)/$(5).txt \
	'TARGETS_OUTLINE_UM=$(TARGETS_OUTLINE_UM_$(1))' \
	TARGETS_PARTITION_SUMMARY=$(TARGETS_PARTITION_SUMMARY) $(TARGETS_LIMITS) $(6))

.PHONY: targets-partition targets-top targets-bad flat-timing
targets-partition targets-top targets-bad flat-timing: SHELL := /bin/bash

targets-partition:
	@mkdir -p $(TARGETS_HOME)
	$(call targets_check,update_partition,partition,$(TARGETS_PARTITION_ODB),$(TARGETS_PARTITION_SPEF),targets_partition)

# The top takes the partition's own latency from the figures of targets-partition.
targets-top:
	@mkdir -p $(TARGETS_HOME)
	$(call targets_check,row_updater,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),targets_top)

# Every check must fail on a bad input: each limit tightened on the partition, the tap,
# channel and outline limits on the top, and the partition before its clock tree, where no
# clock figure can be measured.
TARGETS_TIGHT = TARGETS_UTILIZATION_PCT=40 TARGETS_UTILIZATION_TOLERANCE_PCT=1 TARGETS_INSERTION_PS=50 \
	TARGETS_SKEW_PS=10 TARGETS_HOLD_BUFFER_PCT=0.1 TARGETS_SLVT_PCT=0.1 TARGETS_CLOCK_SLEW_PS=1 \
	TARGETS_ASPECT_MAX=1.05 'TARGETS_OUTLINE_UM=128.412 142.776'
TARGETS_BAD_RUNS = bad_limits bad_taps bad_unbuilt
TARGETS_BAD_FAILS_bad_limits = outline aspect utilization insertion_delay_core_clk skew_core_clk hold_buffers \
	slvt_share clock_slew
TARGETS_BAD_FAILS_bad_taps = outline channel tap_spread
TARGETS_BAD_FAILS_bad_unbuilt = insertion_delay_core_clk skew_core_clk
targets-bad:
	@mkdir -p $(TARGETS_HOME)
	@echo "targets-bad: partition with every limit tightened"
	$(call targets_check,update_partition,partition,$(TARGETS_PARTITION_ODB),$(TARGETS_PARTITION_SPEF),targets_bad_limits, \
	  $(TARGETS_TIGHT)) > $(TARGETS_HOME)/bad_limits.log 2>&1; \
	  echo $$? > $(TARGETS_HOME)/bad_limits.status
	@echo "targets-bad: top with the tap, channel and outline limits tightened"
	$(call targets_check,row_updater,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),targets_bad_taps, \
	  TARGETS_TAP_SPREAD_PS=0.01 TARGETS_CHANNEL_UM=9 'TARGETS_OUTLINE_UM=331.29 300.24') \
	  > $(TARGETS_HOME)/bad_taps.log 2>&1; \
	  echo $$? > $(TARGETS_HOME)/bad_taps.status
	@echo "targets-bad: partition before its clock tree"
	$(call targets_check,update_partition,partition,$(call FLOW_RESULTS,update_partition)/3_place.odb,,targets_bad_unbuilt) \
	  > $(TARGETS_HOME)/bad_unbuilt.log 2>&1; echo $$? > $(TARGETS_HOME)/bad_unbuilt.status
	for run in $(TARGETS_BAD_RUNS); do \
	  if [ "$$(cat $(TARGETS_HOME)/$$run.status)" = 0 ]; then echo "targets-bad: $$run passed"; exit 1; fi; \
	done
	$(foreach run,$(TARGETS_BAD_RUNS),$(foreach check,$(TARGETS_BAD_FAILS_$(run)), \
	  grep "^FAIL $(check):" $(TARGETS_HOME)/$(run).log || { echo "targets-bad: $(check) did not fail in $(run)"; exit 1; };))
	@echo "targets-bad: every check failed its bad input, as it must"

# Flat timing of the final netlists, one corner a run: setup at SS, hold at FF
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_RESULTS)/6_final.v
FLAT_PARTITION_NETLIST ?= $(call FLOW_RESULTS,update_partition)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_RESULTS)/6_final.spef
FLAT_PARTITION_SPEF ?= $(call FLOW_RESULTS,update_partition)/6_final.spef
# ideal only for a top that has no clock tree yet
FLAT_CLOCKS ?= propagated
FLAT_THREADS ?= $(FLOW_CORES)
FLAT_LIBERTY = $(shell $(call FLOW_ORFS,update_partition,print-$(1)_LIB_FILES) | sed -n 's/^$(1)_LIB_FILES: //p')
flat_run = FLAT_CORNER=$(1) FLAT_LIBERTY='$(call FLAT_LIBERTY,$(1))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_SDC=$(FLOW_ROOT)/constraints/row_updater.func.sdc FLAT_BOUNDARY_SPEF=$(TARGETS_HOME)/flat_boundary.spef \
	FLAT_SUMMARY=$(TARGETS_HOME)/flat_timing_$(1).txt \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLOW_ROOT)/flow/flat_timing.tcl \
	2>&1 | tee $(TARGETS_HOME)/flat_timing_$(1).log

flat-timing:
	@mkdir -p $(TARGETS_HOME)
	set -o pipefail; $(call flat_run,WC); setup=$$?; $(call flat_run,BC); hold=$$?; \
	  [ $$setup = 0 ] && [ $$hold = 0 ]
