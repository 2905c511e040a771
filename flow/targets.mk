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
# H-tree layers (Requirements, Floorplan), and the reach from a pin within which other layers
# may be used. A reach of 2 um holds every via stack and pin jog of run top-route-3, while the
# shortest H-tree run, the centre branch, is about 10 um long.
TARGETS_HTREE_LAYER ?= M7
TARGETS_HTREE_SPINE_LAYER ?= M6
TARGETS_HTREE_PIN_UM ?= 2
# The root buffer stands 2.3 um west of the core_clk pin and 3 um into the core.
TARGETS_HTREE_ROOT_UM ?= 6
# Outlines frozen at RTL freeze (Plan, Outline freeze)
TARGETS_OUTLINE_UM_update_partition ?= 128.412 142.83
TARGETS_OUTLINE_UM_row_updater ?= 331.236 300.24
TARGETS_LIMITS = TARGETS_UTILIZATION_PCT=$(TARGETS_UTILIZATION_PCT) \
	TARGETS_ASPECT_MAX=$(TARGETS_ASPECT_MAX) TARGETS_CHANNEL_UM=$(TARGETS_CHANNEL_UM) \
	TARGETS_UTILIZATION_TOLERANCE_PCT=$(TARGETS_UTILIZATION_TOLERANCE_PCT) \
	TARGETS_INSERTION_PS=$(TARGETS_INSERTION_PS) TARGETS_SKEW_PS=$(TARGETS_SKEW_PS) \
	TARGETS_TAP_SPREAD_PS=$(TARGETS_TAP_SPREAD_PS) TARGETS_HOLD_BUFFER_PCT=$(TARGETS_HOLD_BUFFER_PCT) \
	TARGETS_SLVT_PCT=$(TARGETS_SLVT_PCT) TARGETS_CLOCK_SLEW_PS=$(TARGETS_CLOCK_SLEW_PS) \
	TARGETS_HTREE_LAYER=$(TARGETS_HTREE_LAYER) TARGETS_HTREE_SPINE_LAYER=$(TARGETS_HTREE_SPINE_LAYER) \
	TARGETS_HTREE_PIN_UM=$(TARGETS_HTREE_PIN_UM) TARGETS_HTREE_ROOT_UM=$(TARGETS_HTREE_ROOT_UM)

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
# channel and outline limits on the top, the partition before its clock tree, where no
# clock figure can be measured, and faults planted in the top's H-tree.
TARGETS_TIGHT = TARGETS_UTILIZATION_PCT=40 TARGETS_UTILIZATION_TOLERANCE_PCT=1 TARGETS_INSERTION_PS=50 \
	TARGETS_SKEW_PS=10 TARGETS_HOLD_BUFFER_PCT=0.1 TARGETS_SLVT_PCT=0.1 TARGETS_CLOCK_SLEW_PS=1 \
	TARGETS_ASPECT_MAX=1.05 'TARGETS_OUTLINE_UM=128.412 142.776'
TARGETS_BAD_RUNS = bad_limits bad_taps bad_unbuilt bad_htree bad_moved
TARGETS_BAD_FAILS_bad_limits = outline aspect utilization insertion_delay_core_clk skew_core_clk hold_buffers \
	slvt_share clock_slew
TARGETS_BAD_FAILS_bad_taps = outline channel tap_spread
TARGETS_BAD_FAILS_bad_unbuilt = insertion_delay_core_clk skew_core_clk
TARGETS_BAD_FAILS_bad_htree = htree_layers htree_spef
TARGETS_BAD_FAILS_bad_moved = tap_spread

# Faults are planted in copies of the routed top under TARGETS_HOME/db. The H-tree is first
# laid on M7 and the spine's M6, since the routed one fails the layer check on every long net
# (run top-route-3), and that copy is kept as a control that must pass it.
TARGETS_FAULT_HOME = $(TARGETS_HOME)/db
TARGETS_FAULT_NET = htree_bar_south
TARGETS_FAULT_SPINE_NET = htree_bar_north
TARGETS_FAULT_OVERSHOOT_UM = 10
TARGETS_FAULT_SPEF_NET = htree_trunk
TARGETS_FAULT_SPEF = $(TARGETS_FAULT_HOME)/top_no_$(TARGETS_FAULT_SPEF_NET).spef
TARGETS_FAULT_INST = htree_north
TARGETS_FAULT_MOVE_UM = 40
targets_fault = $(call targets_check,row_updater,top,$(TARGETS_TOP_ODB),,fault_$(1), \
	TARGETS_FAULT=$(2) TARGETS_FAULT_ODB=$(TARGETS_FAULT_HOME)/top_$(1).odb $(3)) > $(TARGETS_HOME)/fault_$(1).log 2>&1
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
	@echo "targets-bad: top with its H-tree on M7 and M6 (control)"
	@mkdir -p $(TARGETS_FAULT_HOME)
	$(call targets_fault,htree_control,htree_rerouted,TARGETS_FAULT_NET= TARGETS_FAULT_SPINE_NET= TARGETS_FAULT_OVERSHOOT_UM=0)
	$(call targets_check,row_updater,top,$(TARGETS_FAULT_HOME)/top_htree_control.odb,,targets_htree_control) \
	  > $(TARGETS_HOME)/htree_control.log 2>&1; echo $$? > $(TARGETS_HOME)/htree_control.status
	@echo "targets-bad: top with $(TARGETS_FAULT_NET) on M4, $(TARGETS_FAULT_SPINE_NET) on M6 out of the spine" \
	  "and no D_NET for $(TARGETS_FAULT_SPEF_NET) in its SPEF"
	$(call targets_fault,htree_m4,htree_rerouted,TARGETS_FAULT_NET=$(TARGETS_FAULT_NET) \
	  TARGETS_FAULT_SPINE_NET=$(TARGETS_FAULT_SPINE_NET) TARGETS_FAULT_OVERSHOOT_UM=$(TARGETS_FAULT_OVERSHOOT_UM))
	test -f "$(TARGETS_TOP_SPEF)"
	awk -v net=$(TARGETS_FAULT_SPEF_NET) '!body && NF == 2 && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" { body = 1; skip = ($$2 == id || $$2 == net) } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(TARGETS_TOP_SPEF) > $(TARGETS_FAULT_SPEF)
	$(call targets_check,row_updater,top,$(TARGETS_FAULT_HOME)/top_htree_m4.odb,$(TARGETS_FAULT_SPEF),targets_bad_htree) \
	  > $(TARGETS_HOME)/bad_htree.log 2>&1; echo $$? > $(TARGETS_HOME)/bad_htree.status
	@echo "targets-bad: top with $(TARGETS_FAULT_INST) $(TARGETS_FAULT_MOVE_UM) um north, on placement parasitics"
	$(call targets_fault,htree_moved,htree_moved,TARGETS_FAULT_INST=$(TARGETS_FAULT_INST) TARGETS_FAULT_MOVE_UM=$(TARGETS_FAULT_MOVE_UM))
	$(call targets_check,row_updater,top,$(TARGETS_FAULT_HOME)/top_htree_moved.odb,,targets_bad_moved) \
	  > $(TARGETS_HOME)/bad_moved.log 2>&1; echo $$? > $(TARGETS_HOME)/bad_moved.status
	for run in $(TARGETS_BAD_RUNS); do \
	  if [ "$$(cat $(TARGETS_HOME)/$$run.status)" = 0 ]; then echo "targets-bad: $$run passed"; exit 1; fi; \
	done
	$(foreach run,$(TARGETS_BAD_RUNS),$(foreach check,$(TARGETS_BAD_FAILS_$(run)), \
	  grep "^FAIL $(check):" $(TARGETS_HOME)/$(run).log || { echo "targets-bad: $(check) did not fail in $(run)"; exit 1; };))
	grep "^PASS htree_layers:" $(TARGETS_HOME)/htree_control.log || { echo "targets-bad: htree_layers failed its control"; exit 1; }
	grep "^PASS tap_spread:" $(TARGETS_HOME)/htree_control.log || { echo "targets-bad: tap_spread failed its control"; exit 1; }
	grep -E "^FAIL htree_layers: .* on 2 of [0-9]+ nets \(($(TARGETS_FAULT_NET)|$(TARGETS_FAULT_SPINE_NET)) [0-9.]+ um, ($(TARGETS_FAULT_NET)|$(TARGETS_FAULT_SPINE_NET)) [0-9.]+ um\)" \
	  $(TARGETS_HOME)/bad_htree.log || { echo "targets-bad: htree_layers did not fail on exactly its two faulty nets"; exit 1; }
	grep "^FAIL htree_spef: no D_NET .* for $(TARGETS_FAULT_SPEF_NET)$$" $(TARGETS_HOME)/bad_htree.log \
	  || { echo "targets-bad: htree_spef did not fail on $(TARGETS_FAULT_SPEF_NET) alone"; exit 1; }
	grep "^FAIL tap_spread: [0-9]" $(TARGETS_HOME)/bad_moved.log || { echo "targets-bad: tap_spread was not measured in bad_moved"; exit 1; }
	@echo "targets-bad: every check failed its bad input, as it must"

# Flat timing of the final netlists: setup and hold at SS and FF in both modes, one sta
# session for each mode and corner, two at once
FLAT_HOME ?= $(FLOW_BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_RESULTS)/6_final.v
FLAT_PARTITION_NETLIST ?= $(call FLOW_RESULTS,update_partition)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_RESULTS)/6_final.spef
FLAT_PARTITION_SPEF ?= $(call FLOW_RESULTS,update_partition)/6_final.spef
FLAT_SPEF_INSTANCES ?= u_partition_0 u_partition_1 u_partition_2 u_partition_3
FLAT_CONSTRAINTS ?= $(FLOW_ROOT)/constraints
FLAT_SIGNOFF_TIMING ?= $(FLOW_ROOT)/build/signoff/row_updater/timing
FLAT_BUDGETS ?= $(FLOW_ROOT)/doc/budgets.rst
FLAT_THREADS ?= 4
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
flat_liberty = $(shell $(call FLOW_ORFS,update_partition,print-$(1)_LIB_FILES) | sed -n 's/^$(1)_LIB_FILES: //p')
FLAT_LIBERTY_SS ?= $(call flat_liberty,WC)
FLAT_LIBERTY_FF ?= $(call flat_liberty,BC)

# One session: $(1) mode, $(2) corner, $(3) run folder, $(4) instances read with the partition's SPEF
flat_run = mkdir -p $(3) && rm -f $(3)/summary.txt && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY='$(FLAT_LIBERTY_$(2))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_SPEF_INSTANCES='$(4)' \
	FLAT_SDC=$(FLAT_CONSTRAINTS)/row_updater.$(1).sdc FLAT_PARTITION_SDC=$(FLAT_CONSTRAINTS)/update_partition.$(1).sdc \
	FLAT_SIGNOFF_TIMING=$(FLAT_SIGNOFF_TIMING) FLAT_RUN_HOME=$(3) /usr/bin/time -f 'flat $(1) $(2): %e s, %M kB' \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLOW_ROOT)/flow/flat_timing.tcl > $(3)/flat.log 2>&1

.PHONY: flat-timing flat-timing-bad flat-budgets $(FLAT_RUNS:%=flat-run-%)
flat-timing flat-timing-bad flat-budgets $(FLAT_RUNS:%=flat-run-%): SHELL := /bin/bash

$(FLAT_RUNS:%=flat-run-%): flat-run-%:
	@echo "flat-timing: $* started"
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_HOME)/$*,$(FLAT_SPEF_INSTANCES)); \
	  status=$$?; tail -1 $(FLAT_HOME)/$*/flat.log; sed -n '/^== Checks ==/,$$p' $(FLAT_HOME)/$*/summary.txt; \
	  exit $$status

flat-timing:
	@mkdir -p $(FLAT_HOME)
	$(MAKE) --no-print-directory -j2 -k $(FLAT_RUNS:%=flat-run-%); status=$$?; \
	  for run in $(FLAT_RUNS); do echo "flat-timing: $$run $$(tail -1 $(FLAT_HOME)/$$run/summary.txt)"; done; \
	  exit $$status

# The annotation check must fail when one copy of the partition is read without its SPEF.
flat-timing-bad:
	@mkdir -p $(FLAT_HOME)/bad_spef
	@echo "flat-timing-bad: func at SS with u_partition_2 left without its parasitics"
	@$(call flat_run,func,SS,$(FLAT_HOME)/bad_spef,$(filter-out u_partition_2,$(FLAT_SPEF_INSTANCES))); \
	  echo $$? > $(FLAT_HOME)/bad_spef/status
	sed -n '/^== Unannotated drivers ==/,/^$$/p' $(FLAT_HOME)/bad_spef/summary.txt
	if [ "$$(cat $(FLAT_HOME)/bad_spef/status)" = 0 ]; then echo "flat-timing-bad: the run passed"; exit 1; fi
	grep "^annotation  *FAIL" $(FLAT_HOME)/bad_spef/summary.txt || \
	  { echo "flat-timing-bad: the annotation check did not fail"; exit 1; }
	@echo "flat-timing-bad: the annotation check failed the missing parasitics, as it must"

# Partition budget tables from the summaries of the last flat-timing; FLAT_RUN names the
# run whose databases it read (for example top-route-3)
FLAT_RUN ?=
flat-budgets:
	$(PYTHON) $(FLOW_ROOT)/flow/scripts/write_budgets.py --run '$(FLAT_RUN)' --root $(FLOW_ROOT) --output $(FLAT_BUDGETS) \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_HOME)/$(run)/summary.txt)

# Hold classes and H-tree slew

# Both scripts run on any top database that the variables name, in func (and shift for the
# hold classes) at SS and FF, one corner per session, timed with the partition's current views
# (PARTITION_VIEWS). Each session's log and summary go to the output folder, and so does the
# ORFS work folder, so that nothing is written beside the flow's results.
HOLD_CLASSES_ODB ?=
HOLD_CLASSES_SPEF_SS ?=
HOLD_CLASSES_SPEF_FF ?=
HOLD_CLASSES_OUT ?= $(FLOW_BUILD)/hold_classes
HOLD_CLASSES_CORES ?= 4
HOLD_CLASSES_RUNS := func_SS func_FF shift_SS shift_FF
HTREE_SLEW_ODB ?=
HTREE_SLEW_SPEF_SS ?=
HTREE_SLEW_SPEF_FF ?=
HTREE_SLEW_OUT ?= $(FLOW_BUILD)/htree_slew
HTREE_SLEW_SDC ?= $(FLOW_ROOT)/constraints/row_updater.func.sdc
HTREE_SLEW_CORES ?= 4
HTREE_SLEW_CORNERS := SS FF
# The scripts run from the flow's folder: make every path absolute
override HOLD_CLASSES_ODB := $(abspath $(HOLD_CLASSES_ODB))
override HOLD_CLASSES_SPEF_SS := $(abspath $(HOLD_CLASSES_SPEF_SS))
override HOLD_CLASSES_SPEF_FF := $(abspath $(HOLD_CLASSES_SPEF_FF))
override HOLD_CLASSES_OUT := $(abspath $(HOLD_CLASSES_OUT))
override HTREE_SLEW_ODB := $(abspath $(HTREE_SLEW_ODB))
override HTREE_SLEW_SPEF_SS := $(abspath $(HTREE_SLEW_SPEF_SS))
override HTREE_SLEW_SPEF_FF := $(abspath $(HTREE_SLEW_SPEF_FF))
override HTREE_SLEW_OUT := $(abspath $(HTREE_SLEW_OUT))
override HTREE_SLEW_SDC := $(abspath $(HTREE_SLEW_SDC))
# ORFS library set of each corner
HOLD_SLEW_LIBRARIES_SS := WC
HOLD_SLEW_LIBRARIES_FF := BC

.PHONY: hold-classes htree-slew $(HOLD_CLASSES_RUNS:%=hold-classes-%) $(HTREE_SLEW_CORNERS:%=htree-slew-%)
hold-classes htree-slew $(HOLD_CLASSES_RUNS:%=hold-classes-%) $(HTREE_SLEW_CORNERS:%=htree-slew-%): SHELL := /bin/bash

# One hold-class session: $* is MODE_CORNER
$(HOLD_CLASSES_RUNS:%=hold-classes-%): hold-classes-%:
	@echo "hold-classes: $* started"
	@mkdir -p $(HOLD_CLASSES_OUT)
	$(call flow_script,row_updater,$(FLOW_ROOT)/flow/scripts/report_hold_classes.tcl,hold_classes_$*, \
	  WORK_HOME=$(HOLD_CLASSES_OUT)/work NUM_CORES=$(HOLD_CLASSES_CORES) HOLD_ODB=$(HOLD_CLASSES_ODB) \
	  HOLD_MODE=$(word 1,$(subst _, ,$*)) HOLD_CORNER=$(HOLD_SLEW_LIBRARIES_$(word 2,$(subst _, ,$*))) \
	  HOLD_PARASITICS=$(HOLD_CLASSES_SPEF_$(word 2,$(subst _, ,$*))) HOLD_SUMMARY=$(HOLD_CLASSES_OUT)/$*.txt) \
	  > $(HOLD_CLASSES_OUT)/$*.log 2>&1 || { tail -5 $(HOLD_CLASSES_OUT)/$*.log; exit 1; }
	@sed -n '/^Class /,/^$$/p' $(HOLD_CLASSES_OUT)/$*.txt

hold-classes:
	@test -n "$(HOLD_CLASSES_ODB)" || { echo "hold-classes: HOLD_CLASSES_ODB names no database"; exit 1; }
	@test -n "$(HOLD_CLASSES_SPEF_SS)" -a -n "$(HOLD_CLASSES_SPEF_FF)" || \
	  { echo "hold-classes: HOLD_CLASSES_SPEF_SS and HOLD_CLASSES_SPEF_FF must both name a SPEF"; exit 1; }
	@echo "hold-classes: $(HOLD_CLASSES_ODB) with the views in $(PARTITION_VIEWS)"
	$(MAKE) --no-print-directory $(HOLD_CLASSES_RUNS:%=hold-classes-%)
	@echo "hold-classes: summaries in $(HOLD_CLASSES_OUT)"

# One H-tree slew session: $* is the corner
$(HTREE_SLEW_CORNERS:%=htree-slew-%): htree-slew-%:
	@echo "htree-slew: $* started"
	@mkdir -p $(HTREE_SLEW_OUT)
	$(call flow_script,row_updater,$(FLOW_ROOT)/flow/scripts/report_htree_slew.tcl,htree_slew_$*, \
	  WORK_HOME=$(HTREE_SLEW_OUT)/work NUM_CORES=$(HTREE_SLEW_CORES) HTREE_SLEW_ODB=$(HTREE_SLEW_ODB) \
	  HTREE_SLEW_CORNER=$* HTREE_SLEW_SPEF=$(HTREE_SLEW_SPEF_$*) \
	  HTREE_SLEW_SDC=$(HTREE_SLEW_SDC) HTREE_SLEW_OUT=$(HTREE_SLEW_OUT)/htree_slew_$*.txt) \
	  > $(HTREE_SLEW_OUT)/htree_slew_$*.log 2>&1 || \
	  { grep -E '^(Error|\[ERROR|H-tree slew: FAIL)' $(HTREE_SLEW_OUT)/htree_slew_$*.log; exit 1; }
	@cat $(HTREE_SLEW_OUT)/htree_slew_$*.txt

htree-slew:
	@test -n "$(HTREE_SLEW_ODB)" || { echo "htree-slew: HTREE_SLEW_ODB names no database"; exit 1; }
	$(MAKE) --no-print-directory $(HTREE_SLEW_CORNERS:%=htree-slew-%)

# Partition budgets of release 1.1

# The partition's sign-off reads the budgets of release 1.1 (constraints/*.signoff.sdc), and
# its flow keeps those of release 1.0, so that the released databases stay as built. These
# targets time the flat netlists against the new budgets and write the partition's views
# with them. Each takes its databases as variables and writes only to its own folder.
FLAT_SIGNOFF_HOME ?= $(FLOW_BUILD)/flat_signoff
FLAT_SIGNOFF_BUDGETS ?= $(FLOW_ROOT)/doc/budgets.rst
PARTITION_SIGNOFF_VIEWS_ODB ?= $(call FLOW_RESULTS,update_partition)/6_final.odb
PARTITION_SIGNOFF_VIEWS ?= $(FLOW_BUILD)/update_partition_views_1.1
PARTITION_SIGNOFF_VIEWS_CORES ?= 4

# One session as flat_run, with the partition's sign-off budgets. The flat timing reads the
# budgets outside a sign-off session, so each run gets a copy of the constraints that sets
# the sign-off variables first: $(1) mode, $(2) corner, $(3) run folder
flat_signoff_run = mkdir -p $(3) && rm -f $(3)/summary.txt && \
	{ echo "set SIGNOFF_MODE $(1)"; echo "set SIGNOFF_CORNER $(2)"; \
	  cat $(FLOW_ROOT)/constraints/update_partition.$(1).signoff.sdc; } > $(3)/update_partition.sdc && \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY='$(FLAT_LIBERTY_$(2))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_SPEF_INSTANCES='$(FLAT_SPEF_INSTANCES)' \
	FLAT_SDC=$(FLAT_CONSTRAINTS)/row_updater.$(1).sdc FLAT_PARTITION_SDC=$(3)/update_partition.sdc \
	FLAT_SIGNOFF_TIMING=$(FLAT_SIGNOFF_TIMING) FLAT_RUN_HOME=$(3) /usr/bin/time -f 'flat $(1) $(2): %e s, %M kB' \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLOW_ROOT)/flow/flat_timing.tcl > $(3)/flat.log 2>&1

.PHONY: flat-timing-signoff flat-budgets-signoff flat-budgets-signoff-bad partition-views-signoff \
	$(FLAT_RUNS:%=flat-signoff-run-%)
flat-timing-signoff flat-budgets-signoff flat-budgets-signoff-bad partition-views-signoff \
	$(FLAT_RUNS:%=flat-signoff-run-%): SHELL := /bin/bash

$(FLAT_RUNS:%=flat-signoff-run-%): flat-signoff-run-%:
	@echo "flat-timing-signoff: $* started"
	@$(call flat_signoff_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_SIGNOFF_HOME)/$*); \
	  status=$$?; tail -1 $(FLAT_SIGNOFF_HOME)/$*/flat.log; sed -n '/^== Checks ==/,$$p' $(FLAT_SIGNOFF_HOME)/$*/summary.txt; \
	  exit $$status

# Two sessions at once take about 8 GB; FLAT_SIGNOFF_JOBS=1 runs them one by one.
FLAT_SIGNOFF_JOBS ?= 2
flat-timing-signoff:
	@mkdir -p $(FLAT_SIGNOFF_HOME)
	$(MAKE) --no-print-directory -j$(FLAT_SIGNOFF_JOBS) -k $(FLAT_RUNS:%=flat-signoff-run-%); status=$$?; \
	  for run in $(FLAT_RUNS); do echo "flat-timing-signoff: $$run $$(tail -1 $(FLAT_SIGNOFF_HOME)/$$run/summary.txt)"; done; \
	  exit $$status

# Budget tables from the summaries of the last flat-timing-signoff; FLAT_RUN names the run
# whose databases it read
flat-budgets-signoff:
	$(PYTHON) $(FLOW_ROOT)/flow/scripts/write_budgets.py --run '$(FLAT_RUN)' --root $(FLOW_ROOT) \
	  --timing-target flat-timing-signoff --budgets-target flat-budgets-signoff --output $(FLAT_SIGNOFF_BUDGETS) \
	  $(foreach run,$(FLAT_RUNS),$(FLAT_SIGNOFF_HOME)/$(run)/summary.txt)

# A reason must name a side over budget: one planted for a side within its budget must stop
# the tables.
flat-budgets-signoff-bad:
	@mkdir -p $(FLAT_SIGNOFF_HOME)/bad_reason
	for run in $(FLAT_RUNS); do \
	  sdc=$$(sed -n 's/^FLAT_PARTITION_SDC  *//p' $(FLAT_SIGNOFF_HOME)/$$run/summary.txt); \
	  { cat $$sdc; echo "# Over budget (row in, inside, hold at SS): planted"; } > $(FLAT_SIGNOFF_HOME)/bad_reason/$$run.sdc; \
	  mkdir -p $(FLAT_SIGNOFF_HOME)/bad_reason/$$run; \
	  sed "s|^FLAT_PARTITION_SDC  .*|FLAT_PARTITION_SDC  $(FLAT_SIGNOFF_HOME)/bad_reason/$$run.sdc|" \
	    $(FLAT_SIGNOFF_HOME)/$$run/summary.txt > $(FLAT_SIGNOFF_HOME)/bad_reason/$$run/summary.txt; \
	done
	if $(PYTHON) $(FLOW_ROOT)/flow/scripts/write_budgets.py --run planted --root $(FLOW_ROOT) \
	    --output $(FLAT_SIGNOFF_HOME)/bad_reason/budgets.rst $(foreach run,$(FLAT_RUNS),$(FLAT_SIGNOFF_HOME)/bad_reason/$(run)/summary.txt) \
	    > $(FLAT_SIGNOFF_HOME)/bad_reason/write_budgets.log 2>&1; then \
	  echo "flat-budgets-signoff-bad: the tables were written with a planted reason"; exit 1; fi
	grep "reasons for sides that meet their budget, or for no side: .*row in, inside, hold at SS" \
	  $(FLAT_SIGNOFF_HOME)/bad_reason/write_budgets.log
	@echo "flat-budgets-signoff-bad: the planted reason stopped the tables, as it must"

# Timing views of the partition with the sign-off budgets, one session for each corner, with
# the ORFS work folder under the views' own folder
partition-views-signoff:
	@mkdir -p $(PARTITION_SIGNOFF_VIEWS)
	for corner in WC BC TC; do \
	  echo "partition-views-signoff: $$corner from $(PARTITION_SIGNOFF_VIEWS_ODB)"; \
	  $(call flow_script,update_partition,$(FLOW_ROOT)/flow/scripts/write_views.tcl,views_$$corner, \
	    WORK_HOME=$(PARTITION_SIGNOFF_VIEWS)/work NUM_CORES=$(PARTITION_SIGNOFF_VIEWS_CORES) \
	    VIEW_ODB=$(PARTITION_SIGNOFF_VIEWS_ODB) VIEW_CORNER=$$corner \
	    VIEW_SDC=$(FLOW_ROOT)/constraints/update_partition.views.sdc VIEW_DIR=$(PARTITION_SIGNOFF_VIEWS)) \
	    > $(PARTITION_SIGNOFF_VIEWS)/views_$$corner.log 2>&1 || { tail -5 $(PARTITION_SIGNOFF_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep "^Timing view:" $(PARTITION_SIGNOFF_VIEWS)/views_$$corner.log; \
	done
	@echo "partition-views-signoff: views in $(PARTITION_SIGNOFF_VIEWS)"
