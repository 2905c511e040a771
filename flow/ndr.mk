# Non-default spacing of the clock trees

# Each target takes its database as NDR_ODB and writes only to NDR_OUT. The file needs no
# other part of the Makefile, so it also runs as make -f flow/ndr.mk.
NDR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NDR_OPENROAD ?= openroad
NDR_SCRIPT := $(NDR_ROOT)/flow/scripts/check_ndr_spacing.py
ndr_run = $(NDR_OPENROAD) -python -no_splash -exit $(NDR_SCRIPT) $(1)
# Optional: the level's waiver file (flow/ndr_waivers_LEVEL.txt), pairs listed with a reason
NDR_WAIVERS ?=

.PHONY: ndr-check ndr-check-bad ndr-inputs
ndr-check ndr-check-bad: SHELL := /bin/bash

ndr-inputs:
	@test -n "$(NDR_ODB)" || { echo "ndr: NDR_ODB names no database"; exit 1; }
	@test -n "$(NDR_OUT)" || { echo "ndr: NDR_OUT names no output folder"; exit 1; }

# Check every net with a non-default rule against all other metal of the database
ndr-check: ndr-inputs
	@mkdir -p $(NDR_OUT)
	$(call ndr_run,check $(NDR_ODB) $(NDR_OUT)/ndr_spacing.txt $(NDR_WAIVERS)) 2>&1 | tee $(NDR_OUT)/ndr_check.log; \
	exit $${PIPESTATUS[0]}

# Plant a signal wire and a special wire one nm too near two rule nets in a copy of the
# database. The check must fail on the copy (status 1) and list both planted shapes.
NDR_BAD = $(NDR_OUT)/bad
ndr-check-bad: ndr-inputs
	@mkdir -p $(NDR_BAD)
	rm -f $(NDR_BAD)/planted.odb $(NDR_BAD)/planted.planted $(NDR_BAD)/ndr_spacing.txt
	$(call ndr_run,plant $(NDR_ODB) $(NDR_BAD)/planted.odb) 2>&1 | tee $(NDR_BAD)/plant.log; \
	exit $${PIPESTATUS[0]}
	$(call ndr_run,check $(NDR_BAD)/planted.odb $(NDR_BAD)/ndr_spacing.txt $(NDR_WAIVERS)) > $(NDR_BAD)/ndr_check.log 2>&1; \
	status=$$?; grep -E '^check_ndr_spacing: (FAIL|PASS|ERROR)' $(NDR_BAD)/ndr_check.log; \
	[ $$status = 1 ] || { echo "ndr-check-bad: the check ended with status $$status, not 1"; exit 1; }; \
	while IFS= read -r line; do \
	  grep -qF "$$line" $(NDR_BAD)/ndr_spacing.txt || { echo "ndr-check-bad: not listed: $$line"; exit 1; }; \
	  echo "ndr-check-bad: listed: $$line"; \
	done < $(NDR_BAD)/planted.planted
	@echo "ndr-check-bad: PASS: the check failed on the planted copy and listed both planted shapes"
