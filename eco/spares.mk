# Spare cells of release 1.2 in the base layers of both levels

# Each level's stage works on its released database and writes the flow variant spares: the
# clusters placed in the fill with the wires that they displace taken off
# (flow/scripts/spares_place.py), a second search for wires over the spares
# (spares_overlaps.py, which should find none), the fill put back (spares_fill.tcl), the tie
# nets and the displaced nets routed alone in batches (route_touched.tcl), the result timed
# on its extraction, and the flow's finishing steps. The partition's views are then written again, and the top's stage reads
# them and the partition's new GDS. Each stage runs again only when the content of its
# inputs changes.
SPARES_HOME := $(FLOW_ROOT)/build/spares
SPARES_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/spares
SPARES_INPUT_update_partition := $(call FLOW_RESULTS,update_partition)/6_final.odb
SPARES_INPUT_row_updater := $(ECO_RESULTS)/6_final.odb
SPARES_VIEWS := $(FLOW_BUILD)/update_partition/views_spares
SPARES_PARTITION_GDS := $(call SPARES_RESULTS,update_partition)/6_final.gds
# The top's flow reads the partition of release 1.2.
SPARES_SETTINGS_update_partition :=
SPARES_SETTINGS_row_updater := PARTITION_VIEWS=$(SPARES_VIEWS) ADDITIONAL_GDS=$(SPARES_PARTITION_GDS)

# Cluster grids (Plan, Spare cells), as x0 x_pitch columns y0 y_pitch rows in um. The
# partition's columns stand in the channels east of the macro columns and on their pitch,
# the top's in the spine, with a row of clusters along the channel on each side.
SPARES_GRID_update_partition := 11.956 13.392 9 10.165 17.5 8
SPARES_GRID_row_updater := 139.34 17.52 4 11.37 18.5 16;16.16 30 11 150.135 0 1
# How far a spare may go from its cluster's point (um, Manhattan). In the partition's narrow
# channels between the macro columns a flop found no room within 12 um. In the top's spine a
# flop went 24.9 um from its point with 25 um allowed, which left cells 28.8 um from the
# nearest spare flop.
SPARES_SEARCH_update_partition := 18
SPARES_SEARCH_row_updater := 12
# Clusters routed in one batch, and the threads of the routing step, fixed, since the
# router's result follows them. The router's memory grows with both: 24 clusters at 8
# threads took 24 GB, and the top's 64 spine clusters at 15 threads 41 GB, when the kernel
# stopped them. The partition's spares go in batches of 24 beside the top's flow; the top's
# are routed while nothing else runs, in two batches for the spine and one for the channel's
# row, since each batch spends about two minutes on the pin access of every cell.
SPARES_BATCH_update_partition := 24
SPARES_BATCH_row_updater := 32
SPARES_ROUTE_CORES_update_partition := 8
SPARES_ROUTE_CORES_row_updater := 12
SPARES_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/scripts/,spares_place.py spares_overlaps.py spares_fill.tcl \
	eco_overlaps.py route_touched.tcl route_touched.py eco_repair.tcl)
SPARES_ROUTE_ROUNDS ?= 10
# Each new rule marker of a round is guarded in the next. The default of route_touched
# releases a short held net and keeps a guard only on a long one, and drops a marker that
# no held net takes part in: a marker between two routed nets of the partition's first batch
# then came back in every round.
SPARES_ROUTE_MARKERS ?= guard

# A script of the stage in the level's flow environment: $(1) level, $(2) script, $(3) log
# name, $(4) settings. Placement and routing read no timing view, so that the top's can run
# before the partition's views of release 1.2 are written.
spares_script = PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,$(1),WORK_HOME=$(SPARES_HOME)/$(1)/flow \
	run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3) $(4))
spares_python = openroad -python -no_splash -exit $(FLOW_ROOT)/flow/scripts/$(1)

# Placement and routing of one level's spares: $(1) level. It writes routed.odb in the
# level's work folder and runs again only when its inputs' content changes.
define spares_route
	@mkdir -p $(SPARES_HOME)/$(1)
	test -f $(SPARES_INPUT_$(1)) || { echo "spares: no released database $(SPARES_INPUT_$(1))"; exit 1; }
	source="$$(cat $(SPARES_INPUT_$(1)) $(SPARES_SCRIPTS) | sha256sum) $(SPARES_GRID_$(1)) $(SPARES_SEARCH_$(1)) $(SPARES_ROUTE_ROUNDS) $(SPARES_ROUTE_MARKERS) $(SPARES_ROUTE_CORES_$(1)) $(SPARES_BATCH_$(1))"; \
	work=$(SPARES_HOME)/$(1); \
	if [ -f $$work/routed.odb ] && [ "$$source" = "$$(cat $$work/routed.sha256 2>/dev/null)" ]; then \
	  echo "spares: $(1): the routed spares are up to date"; exit 0; fi; \
	rm -rf $$work/route $$work/nets.txt.* $$work/routed_*.odb $$work/routed.odb $$work/routed.sha256; \
	echo "spares: $(1): placing the clusters"; \
	$(call spares_python,spares_place.py) $(SPARES_INPUT_$(1)) '$(SPARES_GRID_$(1))' $(SPARES_SEARCH_$(1)) $(SPARES_BATCH_$(1)) \
	  $$work/placed.odb $$work/nets.txt \
	  > $$work/place.log 2>&1 || { tail -20 $$work/place.log; exit 1; }; \
	grep -E "^spares: [0-9]+ (cells|nets|fill)" $$work/place.log; \
	$(call spares_python,spares_overlaps.py) $$work/placed.odb $$work/nets.txt $$work/overlaps.odb \
	  > $$work/overlaps.log 2>&1 || { tail -20 $$work/overlaps.log; exit 1; }; \
	tail -1 $$work/overlaps.log; \
	$(call spares_script,$(1),spares_fill.tcl,spares_fill,SPARES_INPUT_ODB=$$work/overlaps.odb \
	  SPARES_OUTPUT_ODB=$$work/filled.odb) > $$work/fill.log 2>&1 || { tail -20 $$work/fill.log; exit 1; }; \
	database=$$work/filled.odb; batch=1; \
	while [ -f $$work/nets.txt.$$batch ]; do \
	  echo "spares: $(1): routing batch $$batch, $$(wc -l < $$work/nets.txt.$$batch) nets"; \
	  $(call spares_script,$(1),route_touched.tcl,spares_route_$$batch,ROUTE_INPUT_ODB=$$database \
	    ROUTE_NETS=$$work/nets.txt.$$batch ROUTE_OUTPUT_ODB=$$work/routed_$$batch.odb \
	    ROUTE_WORK_DIR=$$work/route/$$batch ROUTE_ROUNDS=$(SPARES_ROUTE_ROUNDS) ROUTE_MARKERS=$(SPARES_ROUTE_MARKERS) \
	    NUM_CORES=$(SPARES_ROUTE_CORES_$(1))) \
	    > $$work/route_$$batch.log 2>&1 || { tail -20 $$work/route_$$batch.log; exit 1; }; \
	  grep "^route_touched:" $$work/route_$$batch.log | tail -2; \
	  database=$$work/routed_$$batch.odb; batch=$$((batch + 1)); \
	done; \
	cp $$database $$work/routed.odb; \
	echo "$$source" > $$work/routed.sha256
endef

# Timing of the routed spares on their extraction, and the flow's finishing steps as the
# variant spares: $(1) level, $(2) more inputs whose content the result depends on
define spares_finish
	source="$$(cat $(SPARES_HOME)/$(1)/routed.odb $(FLOW_ROOT)/flow/scripts/eco_repair.tcl $(2) | sha256sum) $(SPARES_SETTINGS_$(1))"; \
	if [ -f $(call SPARES_RESULTS,$(1))/6_final.gds ] && [ "$$source" = "$$(cat $(call SPARES_RESULTS,$(1))/source.sha256 2>/dev/null)" ]; then \
	  echo "spares: $(1) is up to date"; exit 0; fi; \
	work=$(SPARES_HOME)/$(1); rm -rf $(call SPARES_RESULTS,$(1)) && mkdir -p $(call SPARES_RESULTS,$(1)); \
	$(call spares_script,$(1),eco_repair.tcl,spares_extract,$(SPARES_SETTINGS_$(1)) ECO_INPUT_ODB=$$work/routed.odb ECO_EXTRACT_ONLY=1 \
	  ECO_SDC=$(dir $(SPARES_INPUT_$(1)))6_final.sdc ECO_SPEF=$$work/routed.spef) \
	  > $$work/extract.log 2>&1 || { tail -20 $$work/extract.log; exit 1; }; \
	$(call spares_script,$(1),eco_repair.tcl,spares_timing,$(SPARES_SETTINGS_$(1)) ECO_INPUT_ODB=$$work/routed.odb ECO_REPORT_ONLY=1 \
	  ECO_SDC=$(dir $(SPARES_INPUT_$(1)))6_final.sdc ECO_SPEF=$$work/routed.spef) \
	  > $$work/timing.log 2>&1 || { tail -20 $$work/timing.log; exit 1; }; \
	grep "^ECO before: setup" $$work/timing.log | sed 's/^ECO before/spares: $(1) with its flow extraction/'; \
	cp $$work/routed.odb $(call SPARES_RESULTS,$(1))/5_route.odb; \
	cp $(dir $(SPARES_INPUT_$(1)))6_final.sdc $(call SPARES_RESULTS,$(1))/5_route.sdc; \
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,$(1),$(SPARES_SETTINGS_$(1)) FLOW_VARIANT=spares do-finish do-gds) \
	  > $$work/finish.log 2>&1 || { tail -20 $$work/finish.log; exit 1; }; \
	echo "$$source" > $(call SPARES_RESULTS,$(1))/source.sha256
	@echo "spares: $(call SPARES_RESULTS,$(1))/6_final.odb"
endef

.PHONY: spares-partition-route spares-partition spares-views spares-top-route spares-top
spares-partition-route spares-partition spares-views spares-top-route spares-top: SHELL := /bin/bash

spares-partition-route:
	$(call spares_route,update_partition)

spares-partition: spares-partition-route
	$(call spares_finish,update_partition,)

# Timing views and abstract of the partition of release 1.2, one corner per session, as
# partition-abstract writes them for the released partition
spares-views: spares-partition
	@mkdir -p $(SPARES_VIEWS)
	source="$$(cat $(call SPARES_RESULTS,update_partition)/6_final.odb $(FLOW_ROOT)/flow/scripts/write_views.tcl \
	  $(FLOW_ROOT)/flow/update_partition/flow.sdc $(FLOW_ROOT)/constraints/update_partition.func.sdc | sha256sum)"; \
	if [ "$$source" = "$$(cat $(SPARES_VIEWS)/source.sha256 2>/dev/null)" ]; then \
	  echo "spares-views: up to date"; exit 0; fi; \
	rm -f $(SPARES_VIEWS)/source.sha256; \
	for corner in WC BC TC; do \
	  $(call flow_script,update_partition,$(FLOW_ROOT)/flow/scripts/write_views.tcl,views_spares_$$corner, \
	    WORK_HOME=$(SPARES_VIEWS)/work VIEW_ODB=$(call SPARES_RESULTS,update_partition)/6_final.odb VIEW_CORNER=$$corner \
	    VIEW_SDC=$(FLOW_ROOT)/flow/update_partition/flow.sdc VIEW_DIR=$(SPARES_VIEWS)) \
	    > $(SPARES_VIEWS)/views_$$corner.log 2>&1 || { tail -5 $(SPARES_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep "^Timing view:" $(SPARES_VIEWS)/views_$$corner.log; \
	done; \
	echo "$$source" > $(SPARES_VIEWS)/source.sha256
	# The abstract must be that of the released partition, since the top's database keeps it.
	cmp $(SPARES_VIEWS)/update_partition.lef $(PARTITION_VIEWS)/update_partition.lef
	@echo "spares-views: views in $(SPARES_VIEWS), abstract equal to the released one"

spares-top-route:
	$(call spares_route,row_updater)

# The top's extraction and final report time it with the partition's views of release 1.2,
# and its GDS takes in the partition's.
spares-top: spares-top-route spares-views
	$(call spares_finish,row_updater,$(SPARES_VIEWS)/update_partition_WC.lib \
	  $(SPARES_VIEWS)/update_partition_BC.lib $(SPARES_PARTITION_GDS))

# Sign-off of the 1.2 levels: SIGNOFF_FLAG is --record, or --release for make release
SIGNOFF_FLAG ?= --record
.PHONY: signoff-spares-partition signoff-spares-top test-spares
signoff-spares-partition signoff-spares-top test-spares: SHELL := /bin/bash
signoff-spares-partition:
	$(SIGNOFF) run signoff/update_partition_spares.toml $(SIGNOFF_FLAG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

signoff-spares-top:
	$(SIGNOFF) run signoff/row_updater_spares.toml $(SIGNOFF_FLAG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# CI: both 1.2 configurations' lock, design and bench; the top's reads the patched copy
test-spares: eco-src
	@echo "test: signoff function checks of the partition of release 1.2"
	$(SIGNOFF) run signoff/update_partition_spares.toml --only lock,design,bench \
	  --out build/signoff/update_partition_spares.function
	@echo "test: signoff function checks of the top of release 1.2"
	$(SIGNOFF) run signoff/row_updater_spares.toml --only lock,design,bench \
	  --out build/signoff/row_updater_spares.function

# The project's scripts on the 1.2 databases, each step with its results under SPARES_HOME:
# target checks, flat timing with the partition budgets of release 1.1, scan shift through
# every chain with the spare flops left out, four-state reset, the spare map and the
# non-default spacing check, each with its bad input
SPARES_PARTITION_ODB := $(call SPARES_RESULTS,update_partition)/6_final.odb
SPARES_TOP_ODB := $(call SPARES_RESULTS,row_updater)/6_final.odb
SPARES_SCAN_FLOPS := spare_*_flop
SPARES_CHECK_SETTINGS = SKIP_PARTITION=1 TOP_SIGNOFF_VARIANT=spares PARTITION_VIEWS=$(SPARES_VIEWS) \
	TARGETS_HOME=$(SPARES_HOME)/targets TARGETS_PARTITION_ODB=$(SPARES_PARTITION_ODB) \
	TARGETS_TOP_ODB=$(SPARES_TOP_ODB) TARGETS_PARTITION_SUMMARY=$(SPARES_HOME)/targets/targets_partition.txt \
	NETLIST_BUILD=$(SPARES_HOME)/netlist_sims SCAN_SPARES='$(SPARES_SCAN_FLOPS)' \
	PARTITION_NETLIST=$(call SPARES_RESULTS,update_partition)/6_final.v TOP_NETLIST=$(call SPARES_RESULTS,row_updater)/6_final.v \
	FLAT_HOME=$(SPARES_HOME)/flat_bad FLAT_SIGNOFF_HOME=$(SPARES_HOME)/flat \
	FLAT_TOP_NETLIST=$(call SPARES_RESULTS,row_updater)/6_final.v FLAT_TOP_SPEF=$(call SPARES_RESULTS,row_updater)/6_final.spef \
	FLAT_PARTITION_NETLIST=$(call SPARES_RESULTS,update_partition)/6_final.v \
	FLAT_PARTITION_SPEF=$(call SPARES_RESULTS,update_partition)/6_final.spef \
	FLAT_SIGNOFF_TIMING=$(FLOW_ROOT)/build/signoff/row_updater_spares/timing FLAT_SIGNOFF_BUDGETS=$(SPARES_HOME)/budgets.rst
SPARES_LEVEL_SETTINGS_partition = SPARE_MAP_ODB=$(SPARES_PARTITION_ODB) SPARE_MAP_OUT=$(SPARES_HOME)/spare_map/update_partition \
	NDR_ODB=$(SPARES_PARTITION_ODB) NDR_OUT=$(SPARES_HOME)/ndr/update_partition \
	NDR_WAIVERS=$(FLOW_ROOT)/flow/ndr_waivers_partition.txt
SPARES_LEVEL_SETTINGS_top = SPARE_MAP_ODB=$(SPARES_TOP_ODB) SPARE_MAP_OUT=$(SPARES_HOME)/spare_map/row_updater \
	NDR_ODB=$(SPARES_TOP_ODB) NDR_OUT=$(SPARES_HOME)/ndr/row_updater \
	NDR_WAIVERS=$(FLOW_ROOT)/flow/ndr_waivers_top.txt
SPARES_PARTITION_CHECKS := $(addprefix spares-partition-check-,targets-partition views-bad scan-shift-partition \
	scan-shift-bad reset-x-partition reset-x-bad spare-map spare-map-bad spare-pictures ndr-check ndr-check-bad)
SPARES_TOP_CHECKS := $(addprefix spares-top-check-,targets-top targets-bad scan-shift-top reset-x-top \
	spare-map spare-map-bad spare-pictures ndr-check ndr-check-bad)
# The flat timing shows the top sign-off's reference registers, so make signoff starts it
# once that run has timed the top.
SPARES_TOP_LATE_CHECKS := $(addprefix spares-top-check-,flat-timing-signoff flat-timing-bad)

.PHONY: spares-checks $(SPARES_PARTITION_CHECKS) $(SPARES_TOP_CHECKS) $(SPARES_TOP_LATE_CHECKS)
$(SPARES_PARTITION_CHECKS): spares-partition-check-%:
	$(MAKE) --no-print-directory $* $(SPARES_CHECK_SETTINGS) $(SPARES_LEVEL_SETTINGS_partition)

$(SPARES_TOP_CHECKS) $(SPARES_TOP_LATE_CHECKS): spares-top-check-%:
	$(MAKE) --no-print-directory $* $(SPARES_CHECK_SETTINGS) $(SPARES_LEVEL_SETTINGS_top)

# Every check of both levels, one after another, without the sign-off runs
spares-checks: SHELL := /bin/bash
spares-checks:
	failed=""; for step in $(SPARES_PARTITION_CHECKS) $(SPARES_TOP_CHECKS) $(SPARES_TOP_LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$step SKIP_PARTITION=1 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "spares-checks: failed:$$failed"; exit 1; fi
	@echo "spares-checks: every step passed"

# Hand-off of release 1.2: both levels with their spares, the partition's views of release
# 1.2 and the constraints that its sign-off reads, and the flat timing of the 1.2 top,
# checked against both 1.2 sign-off records
SPARES_HANDOFF_DIR := $(FLOW_ROOT)/build/handoff_1.2
SPARES_HANDOFF_TOP_INPUTS := \
	update_partition.lef=build/flow/update_partition/views_spares/update_partition.lef \
	update_partition_WC.lib=build/flow/update_partition/views_spares/update_partition_WC.lib \
	update_partition_TC.lib=build/flow/update_partition/views_spares/update_partition_TC.lib \
	update_partition_BC.lib=build/flow/update_partition/views_spares/update_partition_BC.lib \
	update_partition.gds=build/flow/update_partition/results/asap7/update_partition/spares/6_final.gds \
	row_updater.odb=build/flow/row_updater/results/asap7/row_updater/spares/6_final.odb \
	row_updater.gds=build/flow/row_updater/results/asap7/row_updater/spares/6_final.gds \
	row_updater.func.sdc=constraints/row_updater.func.sdc \
	row_updater.shift.sdc=constraints/row_updater.shift.sdc
SPARES_HANDOFF_PARTITION_INPUTS := \
	update_partition.odb=build/flow/update_partition/results/asap7/update_partition/spares/6_final.odb \
	update_partition.gds=build/flow/update_partition/results/asap7/update_partition/spares/6_final.gds \
	update_partition.func.signoff.sdc=constraints/update_partition.func.signoff.sdc \
	update_partition.shift.signoff.sdc=constraints/update_partition.shift.signoff.sdc \
	update_partition.clock.sdc=constraints/update_partition.clock.sdc

.PHONY: handoff-spares
handoff-spares:
	$(MAKE) --no-print-directory handoff TOP_SIGNOFF_VARIANT=spares HANDOFF_DIR=$(SPARES_HANDOFF_DIR) \
	  PARTITION_VIEWS=$(SPARES_VIEWS) HANDOFF_ODB_update_partition=$(SPARES_PARTITION_ODB) \
	  HANDOFF_GDS_update_partition=$(call SPARES_RESULTS,update_partition)/6_final.gds \
	  HANDOFF_TOP_RECORD=$(FLOW_ROOT)/build/signoff/row_updater_spares/report.json \
	  HANDOFF_PARTITION_RECORD=$(FLOW_ROOT)/build/signoff/update_partition_spares/report.json \
	  FLAT_HOME=$(SPARES_HOME)/flat 'HANDOFF_TOP_INPUTS=$(SPARES_HANDOFF_TOP_INPUTS)' \
	  'HANDOFF_PARTITION_INPUTS=$(SPARES_HANDOFF_PARTITION_INPUTS)' 'HANDOFF_FILES=$(ECO_HANDOFF_FILES)'
