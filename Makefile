# Row updater

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include tests/cases.mk
include model/murphi/model.mk
include flow/flow.mk

.PHONY: all test test-function test-mutants test-early views signoff

all: partition-record top-record

# CI: everything that runs in well under an hour on a fresh checkout
test: test-function cases-check model-test partition-gpl test-early test-mutants
	@echo "test: all checks passed"

# lock, design.json and the bench on both levels
test-function:
	@echo "test: signoff function checks of update_partition"
	$(SIGNOFF) run signoff/update_partition.toml --only lock,design,bench
	@echo "test: signoff function checks of row_updater"
	$(SIGNOFF) run signoff/row_updater.toml --only lock,design,bench

# mutants of the whole RTL, judged by the bench at the top
test-mutants:
	@echo "test: mutants"
	$(SIGNOFF) run signoff/row_updater.toml --only mutants

# constraints and taps of each level before routing
test-early: partition-gpl
	@echo "test: early sign-off of update_partition on its placed database"
	$(SIGNOFF) run signoff/update_partition.toml --early $(call FLOW_RESULTS,update_partition)/3_3_place_gp.odb
