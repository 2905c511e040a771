# CTRL wait of release 1.3: a metal-only ECO on the top of release 1.2

# The frozen RTL and bench stay as they are. The copy under CTRL_SOURCES takes the ERROR
# response patch of release 1.1 and then the CTRL wait patch, and the ECO's synthesis,
# sign-off and tests read it.
CTRL_HOME := $(FLOW_ROOT)/build/ctrl_wait
CTRL_SOURCES := $(CTRL_HOME)/src
CTRL_PATCHES := $(FLOW_ROOT)/eco/ahb_error.patch $(FLOW_ROOT)/eco/ctrl_wait.patch
CTRL_DESIGN := $(CTRL_HOME)/design.json

.PHONY: ctrl-src ctrl-synth ctrl-edit ctrl-top test-ctrl test-ctrl-bad
ctrl-src ctrl-synth ctrl-edit ctrl-top test-ctrl test-ctrl-bad: SHELL := /bin/bash

ctrl-src:
	rm -rf $(CTRL_SOURCES) && mkdir -p $(CTRL_SOURCES)
	cp -r $(addprefix $(FLOW_ROOT)/,$(ECO_COPY)) $(CTRL_SOURCES)/
	for patch in $(CTRL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(CTRL_SOURCES) < $$patch || exit 1; \
	done
	$(PYTHON) $(FLOW_ROOT)/eco/design_copy.py $(CTRL_SOURCES)/design.json \
	  --prefix $(patsubst $(FLOW_ROOT)/%,%,$(abspath $(CTRL_SOURCES))) > $(CTRL_DESIGN)
	@echo "ctrl-src: patched sources in $(CTRL_SOURCES)"

# CI: the configuration's lock, design and bench on the patched copy
test-ctrl: ctrl-src
	@echo "test: signoff function checks of the CTRL wait"
	$(SIGNOFF) run signoff/row_updater_ctrl_wait.toml --only lock,design,bench \
	  --out build/signoff/row_updater_ctrl_wait.function

# The bench run commits must fail on the configuration crossing of release 1.2, which lets a
# CTRL write in the cycle after a commit overwrite the holding set.
CTRL_BAD_SOURCES := $(CTRL_HOME)/src_bad
test-ctrl-bad: ctrl-src
	@echo "test: bench run commits on the configuration crossing of release 1.2"
	rm -rf $(CTRL_BAD_SOURCES) && cp -r $(CTRL_SOURCES) $(CTRL_BAD_SOURCES)
	cp $(FLOW_ROOT)/rtl/config_crossing.sv $(CTRL_BAD_SOURCES)/rtl/config_crossing.sv
	if (cd $(CTRL_BAD_SOURCES) && $(PYTHON) tb/run_bench.py --work $(CTRL_HOME)/bench_bad --jobs $(BENCH_JOBS) \
	    --run +test=commits) > $(CTRL_HOME)/bench_bad.log 2>&1; then \
	  echo "test: commits passed on the crossing of release 1.2"; exit 1; fi
	grep "BENCH FAIL" $(CTRL_HOME)/bench_bad/run.test=commits.log
	@echo "test: commits failed on the crossing of release 1.2, as it must"

# Synthesis of the patched RTL with the top's own settings, which the ECO's equivalence check
# compares with the changed database. It runs again only when the content of what it reads
# changes.
CTRL_SYNTH_HOME := $(CTRL_HOME)/synth
CTRL_SYNTH_NETLIST := $(CTRL_SYNTH_HOME)/results/asap7/row_updater/base/1_2_yosys.v
CTRL_SYNTH_INPUTS = $(CTRL_SOURCES)/rtl/*.sv $(PARTITION_STUB) $(FLOW_ROOT)/flow/row_updater/config.mk \
	$(FLOW_ROOT)/flow/row_updater/flow.sdc $(FLOW_ROOT)/constraints/row_updater.func.sdc \
	$(SPARES_VIEWS)/update_partition_WC.lib $(SPARES_VIEWS)/update_partition_BC.lib
ctrl-synth: ctrl-src partition-stub
	source="$$(cat $(CTRL_SYNTH_INPUTS) | sha256sum)"; \
	if [ -f $(CTRL_SYNTH_NETLIST) ] && [ "$$source" = "$$(cat $(CTRL_SYNTH_HOME)/source.sha256 2>/dev/null)" ]; then \
	  echo "ctrl-synth: up to date"; exit 0; fi; \
	rm -rf $(CTRL_SYNTH_HOME) && mkdir -p $(CTRL_SYNTH_HOME); \
	sources="$$(ls $(CTRL_SOURCES)/rtl/*.sv | grep -v '/update_partition.sv$$' | tr '\n' ' ')$(PARTITION_STUB)"; \
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,row_updater,WORK_HOME=$(CTRL_SYNTH_HOME) PARTITION_VIEWS=$(SPARES_VIEWS) \
	  "VERILOG_FILES=$$sources" $(CTRL_SYNTH_HOME)/results/asap7/row_updater/base/1_synth.odb) \
	  > $(CTRL_SYNTH_HOME)/make_synth.log 2>&1; status=$$?; [ $$status = 0 ] || { tail -20 $(CTRL_SYNTH_HOME)/make_synth.log; exit $$status; }; \
	echo "$$source" > $(CTRL_SYNTH_HOME)/source.sha256
	@echo "ctrl-synth: $(CTRL_SYNTH_NETLIST)"

# The edit on the top of release 1.2: the new logic made from spare cells near the
# configuration crossing, their tie inputs freed, and the wires of every touched net taken
# off (flow/scripts/eco_ctrl_wait.tcl)
CTRL_RELEASED_ODB := $(SPARES_TOP_ODB)
CTRL_WORK := $(CTRL_HOME)/flow
CTRL_RESULTS := $(FLOW_BUILD)/row_updater/results/asap7/row_updater/ctrl_wait
CTRL_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/scripts/,eco_ctrl_wait.tcl route_touched.tcl route_touched.py eco_repair.tcl)
CTRL_ROUTE_ROUNDS ?= 10
CTRL_ROUTE_CORES ?= 8
ctrl_script = PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,row_updater,WORK_HOME=$(CTRL_WORK) $(SPARES_SETTINGS_row_updater) \
	run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2) $(3))

ctrl-edit:
	@mkdir -p $(CTRL_WORK)
	test -f $(CTRL_RELEASED_ODB) || { echo "ctrl-edit: no released database $(CTRL_RELEASED_ODB)"; exit 1; }
	$(call ctrl_script,eco_ctrl_wait.tcl,ctrl_edit,ECO_INPUT_ODB=$(CTRL_RELEASED_ODB) \
	  ECO_TOUCHED=$(CTRL_WORK)/touched.txt ECO_USED=$(CTRL_WORK)/used.txt ECO_OUTPUT_ODB=$(CTRL_WORK)/edit.odb) \
	  > $(CTRL_WORK)/edit.log 2>&1 || { tail -20 $(CTRL_WORK)/edit.log; exit 1; }
	grep "^ECO" $(CTRL_WORK)/edit.log

# Route the touched nets alone, time the result on its extraction, and finish it as the flow
# variant ctrl_wait. No cell is added, so nothing is repaired: a miss stops the stage. It runs
# again only when the released database or a script of the ECO changes.
ctrl-top: ctrl-edit ctrl-synth spares-views
	source="$$(cat $(CTRL_RELEASED_ODB) $(CTRL_SCRIPTS) | sha256sum) $(CTRL_ROUTE_ROUNDS) $(CTRL_ROUTE_CORES)"; \
	if [ -f $(CTRL_RESULTS)/6_final.gds ] && [ "$$source" = "$$(cat $(CTRL_RESULTS)/source.sha256 2>/dev/null)" ]; then \
	  echo "ctrl-top: up to date"; exit 0; fi; \
	rm -rf $(CTRL_RESULTS) && mkdir -p $(CTRL_RESULTS); \
	echo "ctrl-top: routing the $$(wc -l < $(CTRL_WORK)/touched.txt) touched nets"; \
	$(call ctrl_script,route_touched.tcl,ctrl_route,ROUTE_INPUT_ODB=$(CTRL_WORK)/edit.odb \
	  ROUTE_NETS=$(CTRL_WORK)/touched.txt ROUTE_OUTPUT_ODB=$(CTRL_WORK)/routed.odb \
	  ROUTE_WORK_DIR=$(CTRL_WORK)/route ROUTE_ROUNDS=$(CTRL_ROUTE_ROUNDS) ROUTE_MARKERS=guard \
	  NUM_CORES=$(CTRL_ROUTE_CORES)) > $(CTRL_WORK)/route.log 2>&1 || { tail -20 $(CTRL_WORK)/route.log; exit 1; }; \
	grep "^route_touched:" $(CTRL_WORK)/route.log | tail -2; \
	$(call ctrl_script,eco_repair.tcl,ctrl_extract,ECO_INPUT_ODB=$(CTRL_WORK)/routed.odb ECO_EXTRACT_ONLY=1 \
	  ECO_SDC=$(dir $(CTRL_RELEASED_ODB))6_final.sdc ECO_SPEF=$(CTRL_WORK)/routed.spef) \
	  > $(CTRL_WORK)/extract.log 2>&1 || { tail -20 $(CTRL_WORK)/extract.log; exit 1; }; \
	$(call ctrl_script,eco_repair.tcl,ctrl_timing,ECO_INPUT_ODB=$(CTRL_WORK)/routed.odb ECO_REPORT_ONLY=1 \
	  ECO_SDC=$(dir $(CTRL_RELEASED_ODB))6_final.sdc ECO_SPEF=$(CTRL_WORK)/routed.spef \
	  ECO_REPORT=$(CTRL_WORK)/paths.txt) \
	  > $(CTRL_WORK)/timing.log 2>&1 || { tail -20 $(CTRL_WORK)/timing.log; exit 1; }; \
	slack="$$(grep "^ECO before: setup" $(CTRL_WORK)/timing.log)"; \
	[ -n "$$slack" ] || { echo "ctrl-top: no slack line in $(CTRL_WORK)/timing.log"; exit 1; }; \
	echo "$$slack" | sed 's/^ECO before/ctrl-top: with its flow extraction/'; \
	echo "$$slack" | awk '{ sub(",", "", $$4); if ($$4 + 0 < 0 || $$6 + 0 < 0) exit 1 }' || \
	  { echo "ctrl-top: the ECO misses timing on its flow extraction"; exit 1; }; \
	cp $(CTRL_WORK)/routed.odb $(CTRL_RESULTS)/5_route.odb; \
	cp $(dir $(CTRL_RELEASED_ODB))6_final.sdc $(CTRL_RESULTS)/5_route.sdc; \
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,row_updater,$(SPARES_SETTINGS_row_updater) FLOW_VARIANT=ctrl_wait do-finish do-gds) \
	  > $(CTRL_WORK)/finish.log 2>&1 || { tail -20 $(CTRL_WORK)/finish.log; exit 1; }; \
	echo "$$source" > $(CTRL_RESULTS)/source.sha256
	@echo "ctrl-top: $(CTRL_RESULTS)/6_final.odb"

# Sign-off of the top of release 1.3: SIGNOFF_FLAG is --record, or --release for make release
.PHONY: signoff-ctrl-top ctrl-checks ctrl-spare-map-bad
signoff-ctrl-top ctrl-checks ctrl-spare-map-bad: SHELL := /bin/bash
signoff-ctrl-top:
	$(SIGNOFF) run signoff/row_updater_ctrl_wait.toml $(SIGNOFF_FLAG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# The project's scripts on the top of release 1.3, each with its results under CTRL_HOME:
# target checks, flat timing with the partition budgets of release 1.1, scan shift through
# every chain with the spare flops left out, four-state reset, the spare map with the spares
# that the ECO uses, and the non-default spacing check, each with its bad input
CTRL_TOP_ODB := $(CTRL_RESULTS)/6_final.odb
CTRL_USED := $(CTRL_WORK)/used.txt
CTRL_CHECK_SETTINGS = SKIP_PARTITION=1 TOP_SIGNOFF_VARIANT=ctrl_wait PARTITION_VIEWS=$(SPARES_VIEWS) \
	TARGETS_HOME=$(CTRL_HOME)/targets TARGETS_PARTITION_ODB=$(SPARES_PARTITION_ODB) \
	TARGETS_TOP_ODB=$(CTRL_TOP_ODB) TARGETS_PARTITION_SUMMARY=$(SPARES_HOME)/targets/targets_partition.txt \
	NETLIST_BUILD=$(CTRL_HOME)/netlist_sims SCAN_SPARES='$(SPARES_SCAN_FLOPS)' \
	PARTITION_NETLIST=$(call SPARES_RESULTS,update_partition)/6_final.v TOP_NETLIST=$(CTRL_RESULTS)/6_final.v \
	FLAT_HOME=$(CTRL_HOME)/flat_bad FLAT_SIGNOFF_HOME=$(CTRL_HOME)/flat \
	FLAT_TOP_NETLIST=$(CTRL_RESULTS)/6_final.v FLAT_TOP_SPEF=$(CTRL_RESULTS)/6_final.spef \
	FLAT_PARTITION_NETLIST=$(call SPARES_RESULTS,update_partition)/6_final.v \
	FLAT_PARTITION_SPEF=$(call SPARES_RESULTS,update_partition)/6_final.spef \
	FLAT_SIGNOFF_TIMING=$(FLOW_ROOT)/build/signoff/row_updater_ctrl_wait/timing FLAT_SIGNOFF_BUDGETS=$(CTRL_HOME)/budgets.rst \
	SPARE_MAP_ODB=$(CTRL_TOP_ODB) SPARE_MAP_OUT=$(CTRL_HOME)/spare_map SPARE_MAP_USED=$(CTRL_USED) \
	NDR_ODB=$(CTRL_TOP_ODB) NDR_OUT=$(CTRL_HOME)/ndr NDR_WAIVERS=$(FLOW_ROOT)/flow/ndr_waivers_top.txt
CTRL_TOP_CHECKS := $(addprefix ctrl-top-check-,targets-top targets-bad scan-shift-top reset-x-top \
	spare-map ndr-check ndr-check-bad) ctrl-spare-map-bad
# The flat timing shows the top sign-off's reference registers, so make signoff starts it
# once that run has timed the top.
CTRL_TOP_LATE_CHECKS := $(addprefix ctrl-top-check-,flat-timing-signoff flat-timing-bad)

.PHONY: $(filter ctrl-top-check-%,$(CTRL_TOP_CHECKS)) $(CTRL_TOP_LATE_CHECKS)
$(filter ctrl-top-check-%,$(CTRL_TOP_CHECKS)) $(CTRL_TOP_LATE_CHECKS): ctrl-top-check-%:
	$(MAKE) --no-print-directory $* $(CTRL_CHECK_SETTINGS)

# The spare map must fail when the list of used spares names one that is still tied off.
ctrl-spare-map-bad:
	@mkdir -p $(CTRL_HOME)/spare_map/bad
	test -s $(CTRL_USED) || { echo "ctrl-spare-map-bad: no list of used spares $(CTRL_USED)"; exit 1; }
	unused="$$($(spare_map) check $(CTRL_TOP_ODB) --list $(CTRL_HOME)/spare_map/bad/spares.txt --used $(CTRL_USED) \
	  > $(CTRL_HOME)/spare_map/bad/used.log 2>&1; awk '!/^#/ && $$NF ~ /=(one|zero)$$/ { print $$1; exit }' \
	  $(CTRL_HOME)/spare_map/bad/spares.txt)"; \
	[ -n "$$unused" ] || { echo "ctrl-spare-map-bad: no tied spare found"; exit 1; }; \
	{ cat $(CTRL_USED); echo "$$unused"; } > $(CTRL_HOME)/spare_map/bad/used_bad.txt; \
	if $(spare_map) check $(CTRL_TOP_ODB) --list $(CTRL_HOME)/spare_map/bad/spares_bad.txt --used \
	    $(CTRL_HOME)/spare_map/bad/used_bad.txt > $(CTRL_HOME)/spare_map/bad/used_bad.log 2>&1; then \
	  echo "ctrl-spare-map-bad: the map passed $$unused named as used"; exit 1; fi; \
	grep "^FAIL used" $(CTRL_HOME)/spare_map/bad/used_bad.log
	@echo "ctrl-spare-map-bad: the map failed a tied spare named as used, as it must"

# Every check of the top of release 1.3, one after another, without the sign-off run
ctrl-checks:
	failed=""; for step in $(CTRL_TOP_CHECKS) $(CTRL_TOP_LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ctrl-checks: failed:$$failed"; exit 1; fi
	@echo "ctrl-checks: every step passed"

# Hand-off of release 1.3: the top with the CTRL wait and the partition of release 1.2 with
# its views and the constraints that its sign-off reads, and the flat timing of the 1.3 top,
# checked against the sign-off records of the partition and of the 1.3 top
CTRL_HANDOFF_DIR := $(FLOW_ROOT)/build/handoff_1.3
CTRL_HANDOFF_TOP_INPUTS := $(filter-out row_updater.odb=% row_updater.gds=%,$(SPARES_HANDOFF_TOP_INPUTS)) \
	row_updater.odb=build/flow/row_updater/results/asap7/row_updater/ctrl_wait/6_final.odb \
	row_updater.gds=build/flow/row_updater/results/asap7/row_updater/ctrl_wait/6_final.gds

.PHONY: handoff-ctrl
handoff-ctrl:
	$(MAKE) --no-print-directory handoff TOP_SIGNOFF_VARIANT=ctrl_wait HANDOFF_DIR=$(CTRL_HANDOFF_DIR) \
	  PARTITION_VIEWS=$(SPARES_VIEWS) HANDOFF_ODB_update_partition=$(SPARES_PARTITION_ODB) \
	  HANDOFF_GDS_update_partition=$(call SPARES_RESULTS,update_partition)/6_final.gds \
	  HANDOFF_TOP_RECORD=$(FLOW_ROOT)/build/signoff/row_updater_ctrl_wait/report.json \
	  HANDOFF_PARTITION_RECORD=$(FLOW_ROOT)/build/signoff/update_partition_spares/report.json \
	  FLAT_HOME=$(CTRL_HOME)/flat 'HANDOFF_TOP_INPUTS=$(CTRL_HANDOFF_TOP_INPUTS)' \
	  'HANDOFF_PARTITION_INPUTS=$(SPARES_HANDOFF_PARTITION_INPUTS)' 'HANDOFF_FILES=$(ECO_HANDOFF_FILES)'

# Layout pictures of the change: the spare cluster and the touched nets on the top of
# release 1.2 and of release 1.3, with the four spares that the ECO uses marked
CTRL_PICTURE_WINDOW ?= 150,120,186,152
CTRL_PICTURE_DIR ?= $(CTRL_HOME)/pictures
.PHONY: ctrl-pictures
ctrl-pictures: SHELL := /bin/bash
ctrl-pictures:
	@mkdir -p $(CTRL_PICTURE_DIR)
	test -s $(CTRL_USED) && test -s $(CTRL_WORK)/touched.txt || { echo "ctrl-pictures: no ECO lists in $(CTRL_WORK)"; exit 1; }
	cells="$$(grep -v '^#' $(CTRL_USED) | tr '\n' ' ')"; nets="$$(tr '\n' ' ' < $(CTRL_WORK)/touched.txt)"; \
	for stage in before after; do \
	  database=$$([ $$stage = before ] && echo $(CTRL_RELEASED_ODB) || echo $(CTRL_TOP_ODB)); \
	  LAYOUT_ODB=$$database LAYOUT_DUMP=$(CTRL_PICTURE_DIR)/ctrl_wait_$$stage.layout \
	    LAYOUT_HIGHLIGHT="$$cells" LAYOUT_NETS="$$nets" \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/scripts/dump_layout.tcl \
	    > $(CTRL_PICTURE_DIR)/ctrl_wait_$$stage.log 2>&1 || { tail -5 $(CTRL_PICTURE_DIR)/ctrl_wait_$$stage.log; exit 1; }; \
	  grep -q "^highlight " $(CTRL_PICTURE_DIR)/ctrl_wait_$$stage.layout || { echo "ctrl-pictures: no used spare in the $$stage dump"; exit 1; }; \
	  $(PYTHON_EXE) $(FLOW_ROOT)/flow/save_layout.py $(CTRL_PICTURE_DIR)/ctrl_wait_$$stage.layout \
	    $(CTRL_PICTURE_DIR)/ctrl_wait_$$stage.png --window $(CTRL_PICTURE_WINDOW) \
	    --without strap_M5,strap_M6,strap_M7,strap_M8,strap_M9 || exit 1; \
	done
	@echo "ctrl-pictures: $(CTRL_PICTURE_DIR)/ctrl_wait_before.png $(CTRL_PICTURE_DIR)/ctrl_wait_after.png"

# Worst setup and hold at every fabric read data port and at the responses, on the top of
# release 1.2 and of release 1.3, each with the flow's extraction: CTRL_PORTS_DIR/ports.txt
# gives corner, check, port, release 1.2, release 1.3 and the change in ps
CTRL_PORTS_DIR ?= $(CTRL_HOME)/ports
ctrl_port_slack = $(call ctrl_script,report_port_slack.tcl,ports_$(1),PORTS_ODB=$(2) PORTS_SPEF=$(3) \
	PORTS_SDC=$(FLOW_ROOT)/constraints/row_updater.func.sdc PORTS_OUT=$(CTRL_PORTS_DIR)/$(1).txt) \
	> $(CTRL_PORTS_DIR)/$(1).log 2>&1 || { tail -5 $(CTRL_PORTS_DIR)/$(1).log; exit 1; }
.PHONY: ctrl-ports
ctrl-ports: SHELL := /bin/bash
ctrl-ports:
	@mkdir -p $(CTRL_PORTS_DIR)
	$(call ctrl_port_slack,released,$(CTRL_RELEASED_ODB),$(dir $(CTRL_RELEASED_ODB))6_final.spef)
	$(call ctrl_port_slack,ctrl_wait,$(CTRL_TOP_ODB),$(CTRL_RESULTS)/6_final.spef)
	paste $(CTRL_PORTS_DIR)/released.txt $(CTRL_PORTS_DIR)/ctrl_wait.txt | awk '{ \
	  if ($$1 != $$5 || $$2 != $$6 || $$3 != $$7) { print "ctrl-ports: the reports differ in order"; exit 1 } \
	  change = ($$4 == "none" || $$8 == "none") ? "-" : sprintf("%+.2f", $$8 - $$4); \
	  print $$1, $$2, $$3, $$4, $$8, change }' > $(CTRL_PORTS_DIR)/ports.txt
	@echo "ctrl-ports: $(CTRL_PORTS_DIR)/ports.txt (corner, check, port, release 1.2, release 1.3, change in ps)"
