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

.PHONY: all test test-function test-mutants test-early test-check-fails test-netlist signoff

all: partition-record top-record

# CI: everything that runs in well under an hour on a fresh checkout
test: test-function test-eco cases-check model-test test-lanes2 test-proofs partition-gpl test-early test-check-fails test-netlist test-mutants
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

# Every level from its sources to GDS, the ECO of release 1.1 on the released top, the
# sign-off command on each, and the project's own scripts. The partition's steps run while the top is built (without entering the partition's
# flow again); the top's steps and the ECO's follow, side by side. Each
# step runs even when an earlier one fails, and the target fails at the end.
SIGNOFF_PARTITION_STEPS := signoff-partition targets-partition views-bad scan-shift-partition \
	scan-shift-bad reset-x-partition reset-x-bad
SIGNOFF_TOP_STEPS := signoff-top targets-top targets-bad flat-timing flat-timing-bad scan-shift-top reset-x-top
# Release 1.1: the ERROR response ECO on the released top, its sign-off and the project's
# scripts on its databases (eco/eco.mk)
SIGNOFF_ECO_STEPS := eco-top signoff-eco eco-checks
SIGNOFF_STEPS := $(SIGNOFF_PARTITION_STEPS) $(SIGNOFF_TOP_STEPS) $(SIGNOFF_ECO_STEPS)
SIGNOFF_LOG := $(FLOW_BUILD)/signoff_partition_steps.log
SIGNOFF_TOP_LOG := $(FLOW_BUILD)/signoff_top_steps.log
# The 1.0 top's steps and the ECO's steps run side by side, each sign-off run on 7 cores
SIGNOFF_SHARED_JOBS := 7
SIGNOFF_JOBS ?=
signoff_steps = failed=""; for step in $(1); do \
	  $(MAKE) --no-print-directory $$step $(2) PARTITION_NETLIST=$(call FLOW_RESULTS,update_partition)/6_final.v \
	    TOP_NETLIST=$(TOP_SIGNOFF_RESULTS)/6_final.v || failed="$$failed $$step"; \
	done
signoff: SHELL := /bin/bash
signoff: partition-final
	rm -f $(SIGNOFF_LOG).failed
	( $(call signoff_steps,$(SIGNOFF_PARTITION_STEPS),SKIP_PARTITION=1); echo "$$failed" > $(SIGNOFF_LOG).failed ) \
	  > $(SIGNOFF_LOG) 2>&1 & partition_steps=$$!; \
	$(MAKE) --no-print-directory $(if $(filter eco,$(TOP_SIGNOFF_VARIANT)),top-eco,top-final) || top_failed=1; \
	wait $$partition_steps; cat $(SIGNOFF_LOG); \
	[ -f $(SIGNOFF_LOG).failed ] || { echo "signoff: the partition's steps left no result"; exit 1; }; \
	[ -z "$$top_failed" ] || { echo "signoff: the top was not built"; exit 1; }; \
	rm -f $(SIGNOFF_TOP_LOG).failed; \
	( $(call signoff_steps,$(SIGNOFF_TOP_STEPS),SIGNOFF_JOBS=$(SIGNOFF_SHARED_JOBS)); echo "$$failed" > $(SIGNOFF_TOP_LOG).failed ) \
	  > $(SIGNOFF_TOP_LOG) 2>&1 & top_steps=$$!; \
	failed=""; for step in $(SIGNOFF_ECO_STEPS); do \
	  $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(SIGNOFF_SHARED_JOBS) || failed="$$failed $$step"; done; \
	wait $$top_steps; cat $(SIGNOFF_TOP_LOG); \
	[ -f $(SIGNOFF_TOP_LOG).failed ] || { echo "signoff: the top's steps left no result"; exit 1; }; \
	failed="$$(cat $(SIGNOFF_LOG).failed)$$(cat $(SIGNOFF_TOP_LOG).failed)$$failed"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
	@echo "signoff: every step passed"

signoff-partition:
	$(SIGNOFF) run signoff/update_partition.toml --record

signoff-top:
	$(SIGNOFF) run signoff/row_updater.toml -D variant=$(TOP_SIGNOFF_VARIANT) --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
