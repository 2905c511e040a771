# Row updater

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include tests/cases.mk
include tests/lanes.mk
include model/murphi/model.mk
include flow/flow.mk
include flow/targets.mk
include tests/netlist/netlist.mk
include eco/eco.mk
include eco/spares.mk
include eco/ctrl_wait.mk
include flow/spares_map.mk
include flow/ndr.mk

.PHONY: all test test-function test-mutants test-early test-check-fails test-netlist signoff

all: partition-record top-record

# CI: everything that runs in well under an hour on a fresh checkout
test: test-function test-eco test-spares test-ctrl test-ctrl-bad cases-check model-test test-lanes2 test-proofs partition-gpl test-early test-check-fails test-netlist test-mutants
	@echo "test: all checks passed"

# lock, design.json and the bench on both levels, and RTL coverage at the top, whose bench
# runs the whole RTL (frozen RTL). Runs with --only write to folders of their own, so that
# they leave a whole run's reports in build/signoff/NAME alone.
test-function:
	@echo "test: signoff function checks of update_partition"
	$(SIGNOFF) run signoff/update_partition.toml --only lock,design,bench \
	  --out build/signoff/update_partition.function
	@echo "test: signoff function checks and coverage of row_updater"
	$(SIGNOFF) run signoff/row_updater.toml --only lock,design,bench,coverage \
	  --out build/signoff/row_updater.function

# mutants of the whole RTL, judged by the bench at the top
test-mutants:
	@echo "test: mutants"
	$(SIGNOFF) run signoff/row_updater.toml --only mutants --out build/signoff/row_updater.mutants

# constraints and taps of each level before routing: the partition on its placed database,
# the top on its netlist with the partitions as black boxes
test-early: partition-gpl top-synth-early
	@echo "test: early sign-off of update_partition on its placed database"
	$(SIGNOFF) run signoff/update_partition.toml --early $(call FLOW_RESULTS,update_partition)/3_3_place_gp.odb
	@echo "test: early sign-off of row_updater on its netlist"
	$(SIGNOFF) run signoff/row_updater.toml --early $(TOP_EARLY_HOME)/row_updater_early.v

# the floorplan check must fail on a database that breaks the plan: the floorplan before
# macro placement, with every macro at the origin and no scan chain
test-check-fails: partition-gpl
	@echo "test: the floorplan check on a bad database"
	if $(call flow_script,update_partition,$(FLOW_ROOT)/flow/check_placed.tcl,check_bad_input, \
	    CHECK_ODB=$(call FLOW_RESULTS,update_partition)/2_1_floorplan.odb CHECK_LEVEL=partition \
	    CHECK_LEGAL=0 CHECK_CONSTRAINTS_ONLY=0 \
	    CHECK_SDC=$(FLOW_ROOT)/constraints/update_partition.func.sdc) > $(FLOW_BUILD)/check_bad_input.log 2>&1; then \
	  echo "test: the floorplan check passed a bad database"; exit 1; fi
	grep "^FAIL" $(FLOW_BUILD)/check_bad_input.log
	@echo "test: the floorplan check failed the bad database, as it must"

# scan shift and four-state reset on the partition's placed netlist, each also seen to fail
# on a broken copy
test-netlist: partition-gpl
	@echo "test: scan shift and four-state reset on the partition's netlist"
	$(MAKE) --no-print-directory scan-shift-partition scan-shift-bad reset-x-partition reset-x-bad

# Release 1.3: every level from its sources to GDS, the ECO of release 1.1 on the released
# top, the spares of release 1.2 on both levels (eco/spares.mk), the CTRL wait of release 1.3
# on the top (eco/ctrl_wait.mk), the sign-off command on the 1.3 levels (the partition of
# release 1.2 and the top of release 1.3) and the project's scripts on their databases. The
# partition's chain (its spares, views, sign-off and scripts) runs while the top is built;
# the top's spares and CTRL wait follow, then its sign-off beside its scripts and, once the
# sign-off has timed the top, its flat timing. At most one top-level sign-off runs at a time.
# Each step runs even when an earlier one fails, and the target fails at the end.
# SIGNOFF_FLAG is --record for make signoff and --release for make release.
SIGNOFF_FLAG ?= --record
SIGNOFF_PARTITION_STEPS := spares-partition spares-views signoff-spares-partition $(SPARES_PARTITION_CHECKS)
SIGNOFF_TOP_STEPS := $(CTRL_TOP_CHECKS)
SIGNOFF_LOG := $(FLOW_BUILD)/signoff_partition_steps.log
SIGNOFF_TOP_LOG := $(FLOW_BUILD)/signoff_top_steps.log
SIGNOFF_LATE_LOG := $(FLOW_BUILD)/signoff_flat_steps.log
# The flat timing shows the top sign-off's reference registers, so it starts once that run
# has written its timing tables.
SIGNOFF_TOP_TIMING := $(FLOW_ROOT)/build/signoff/row_updater_ctrl_wait/timing
# The top's sign-off runs on 12 cores beside its scripts, as in its development run
# (spares-top-1), whose drc, the longest check, spreads its windows over every core it has.
SIGNOFF_TOP_JOBS := 12
SIGNOFF_JOBS ?=
signoff_steps = failed=""; for step in $(1); do \
	  $(3) $(MAKE) --no-print-directory $$step $(2) || failed="$$failed $$step"; \
	done
# The partition's chain runs at a lower priority than the top's build beside it, which is the
# release's critical path. Priority changes no result, since every step's thread count is fixed.
SIGNOFF_PARTITION_NICE := nice -n 10
signoff: SHELL := /bin/bash
signoff: partition-final
	rm -f $(SIGNOFF_LOG).failed $(SIGNOFF_TOP_LOG).failed $(SIGNOFF_LATE_LOG).failed
	( $(call signoff_steps,$(SIGNOFF_PARTITION_STEPS),SKIP_PARTITION=1 SIGNOFF_FLAG=$(SIGNOFF_FLAG),$(SIGNOFF_PARTITION_NICE)); \
	  echo "$$failed" > $(SIGNOFF_LOG).failed ) > $(SIGNOFF_LOG) 2>&1 & partition_steps=$$!; \
	failed=""; \
	$(MAKE) --no-print-directory top-eco || failed="$$failed top-eco"; \
	[ -n "$$failed" ] || $(MAKE) --no-print-directory eco-top || failed="$$failed eco-top"; \
	wait $$partition_steps; cat $(SIGNOFF_LOG); \
	[ -f $(SIGNOFF_LOG).failed ] || { echo "signoff: the partition's steps left no result"; exit 1; }; \
	[ -z "$$failed" ] || { echo "signoff: failed:$$failed"; exit 1; }; \
	$(MAKE) --no-print-directory spares-top SKIP_PARTITION=1 || { echo "signoff: failed: spares-top"; exit 1; }; \
	$(MAKE) --no-print-directory ctrl-top SKIP_PARTITION=1 || { echo "signoff: failed: ctrl-top"; exit 1; }; \
	( $(call signoff_steps,$(SIGNOFF_TOP_STEPS),SKIP_PARTITION=1); echo "$$failed" > $(SIGNOFF_TOP_LOG).failed ) \
	  > $(SIGNOFF_TOP_LOG) 2>&1 & top_steps=$$!; \
	rm -rf $(SIGNOFF_TOP_TIMING); \
	$(MAKE) --no-print-directory signoff-ctrl-top SIGNOFF_FLAG=$(SIGNOFF_FLAG) SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) \
	  & signoff_run=$$!; \
	for run in func/SS func/FF shift/SS shift/FF; do \
	  while [ ! -f $(SIGNOFF_TOP_TIMING)/$$run/sta.tsv ] && kill -0 $$signoff_run 2>/dev/null; do sleep 20; done; \
	done; \
	( $(call signoff_steps,$(CTRL_TOP_LATE_CHECKS),SKIP_PARTITION=1); echo "$$failed" > $(SIGNOFF_LATE_LOG).failed ) \
	  > $(SIGNOFF_LATE_LOG) 2>&1 & late_steps=$$!; \
	wait $$signoff_run || failed="$$failed signoff-ctrl-top"; \
	wait $$top_steps; cat $(SIGNOFF_TOP_LOG); \
	[ -f $(SIGNOFF_TOP_LOG).failed ] || { echo "signoff: the top's steps left no result"; exit 1; }; \
	wait $$late_steps; cat $(SIGNOFF_LATE_LOG); \
	[ -f $(SIGNOFF_LATE_LOG).failed ] || { echo "signoff: the flat timing left no result"; exit 1; }; \
	failed="$$(cat $(SIGNOFF_LOG).failed)$$(cat $(SIGNOFF_TOP_LOG).failed)$$(cat $(SIGNOFF_LATE_LOG).failed)$$failed"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
	@echo "signoff: every step passed"

# The release: the chain of make signoff with the release bars of sign-off at both 1.3
# levels, then the hand-off of release 1.3, in one invocation
.PHONY: release
release: SHELL := /bin/bash
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAG=--release
	$(MAKE) --no-print-directory handoff-ctrl SKIP_PARTITION=1
	@echo "release: release 1.3 built, signed off and handed off"

# Sign-off of the earlier releases on the same build folder: release 1.0's partition and top,
# release 1.1's top (its partition is release 1.0's) and release 1.2's top (its partition is
# that of release 1.3). Each builds what it lacks first.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2
signoff-1.0 signoff-1.1 signoff-1.2: SHELL := /bin/bash
signoff-1.0: top-eco
	$(MAKE) --no-print-directory signoff-partition SKIP_PARTITION=1
	$(MAKE) --no-print-directory signoff-top SKIP_PARTITION=1 TOP_SIGNOFF_VARIANT=eco

signoff-1.1: eco-top
	$(MAKE) --no-print-directory signoff-eco

signoff-1.2: spares-top
	$(MAKE) --no-print-directory signoff-spares-top SKIP_PARTITION=1

# The project's scripts on the databases of release 1.0 and of release 1.1 (eco-checks)
CHECKS_1.0 := targets-partition views-bad scan-shift-partition scan-shift-bad reset-x-partition reset-x-bad \
	targets-top targets-bad flat-timing flat-timing-bad scan-shift-top reset-x-top
.PHONY: checks-1.0
checks-1.0: SHELL := /bin/bash
checks-1.0:
	$(call signoff_steps,$(CHECKS_1.0),SKIP_PARTITION=1 TOP_SIGNOFF_VARIANT=eco \
	  PARTITION_NETLIST=$(call FLOW_RESULTS,update_partition)/6_final.v \
	  TOP_NETLIST=$(FLOW_BUILD)/row_updater/results/asap7/row_updater/eco/6_final.v); \
	if [ -n "$$failed" ]; then echo "checks-1.0: failed:$$failed"; exit 1; fi
	@echo "checks-1.0: every step passed"

signoff-partition:
	$(SIGNOFF) run signoff/update_partition.toml --record

signoff-top:
	$(SIGNOFF) run signoff/row_updater.toml -D variant=$(TOP_SIGNOFF_VARIANT) --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
