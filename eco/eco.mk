# ECO of release 1.1: the AHB-Lite ERROR response on the released top

# The frozen RTL and bench stay as they are. The change is a patch that applies to a copy of
# the sources under ECO_HOME, which the ECO's synthesis, sign-off and tests read.
ECO_HOME := $(FLOW_ROOT)/build/eco
ECO_SOURCES := $(ECO_HOME)/src
ECO_PATCH := $(FLOW_ROOT)/eco/ahb_error.patch
ECO_DESIGN := $(ECO_HOME)/design.json
ECO_COPY := rtl tb model tests design.json

.PHONY: eco-src eco-synth eco-test
eco-src eco-synth eco-test: SHELL := /bin/bash

eco-src:
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(addprefix $(FLOW_ROOT)/,$(ECO_COPY)) $(ECO_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH)
	$(PYTHON) $(FLOW_ROOT)/eco/design_copy.py $(ECO_SOURCES)/design.json \
	  --prefix $(patsubst $(FLOW_ROOT)/%,%,$(abspath $(ECO_SOURCES))) > $(ECO_DESIGN)
	@echo "eco-src: patched sources in $(ECO_SOURCES)"

# Synthesis of the patched RTL with the top's own settings, which the ECO's equivalence check
# compares with the changed database
ECO_SYNTH_HOME := $(ECO_HOME)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_HOME)/results/asap7/row_updater/base/1_2_yosys.v
# It runs again only when the content of what it reads changes.
ECO_SYNTH_INPUTS = $(ECO_SOURCES)/rtl/*.sv $(PARTITION_STUB) $(FLOW_ROOT)/flow/row_updater/config.mk \
	$(FLOW_ROOT)/flow/row_updater/flow.sdc $(FLOW_ROOT)/constraints/row_updater.func.sdc \
	$(PARTITION_VIEWS)/update_partition_WC.lib $(PARTITION_VIEWS)/update_partition_BC.lib
eco-synth: eco-src partition-stub
	# Take the copy's RTL, found once the patch has been applied, with the partition's stub.
	source="$$(cat $(ECO_SYNTH_INPUTS) | sha256sum)"; \
	if [ -f $(ECO_SYNTH_NETLIST) ] && [ "$$source" = "$$(cat $(ECO_SYNTH_HOME)/source.sha256 2>/dev/null)" ]; then \
	  echo "eco-synth: up to date"; exit 0; fi; \
	rm -rf $(ECO_SYNTH_HOME) && mkdir -p $(ECO_SYNTH_HOME); \
	sources="$$(ls $(ECO_SOURCES)/rtl/*.sv | grep -v '/update_partition.sv$$' | tr '\n' ' ')$(PARTITION_STUB)"; \
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,row_updater,WORK_HOME=$(ECO_SYNTH_HOME) \
	  "VERILOG_FILES=$$sources" $(ECO_SYNTH_HOME)/results/asap7/row_updater/base/1_synth.odb) \
	  2>&1 | tee $(ECO_SYNTH_HOME)/make_synth.log; status=$${PIPESTATUS[0]}; [ $$status = 0 ] || exit $$status; \
	echo "$$source" > $(ECO_SYNTH_HOME)/source.sha256
	@echo "eco-synth: $(ECO_SYNTH_NETLIST)"

# The ECO on the released top's database: the new logic placed and its nets routed, the
# extraction's hold and slew repair, and the finishing steps, as the flow variant ahb_error
ECO_RELEASED_ODB := $(FLOW_BUILD)/row_updater/results/asap7/row_updater/eco/6_final.odb
ECO_WORK := $(ECO_HOME)/flow
ECO_RESULTS := $(FLOW_BUILD)/row_updater/results/asap7/row_updater/ahb_error
ECO_PHASE_REGISTER := u_ahb_slave.phase_error_q$$_DFFE_PP_
ECO_SECOND_REGISTER := u_ahb_slave.error_second_q$$_*
# The worst setup path of release 1.0 ends at this port; the ECO must not make it worse, and
# its last logic gate is given the x2 size in place (flow/scripts/eco_ahb_error.tcl).
ECO_KEEP_PORT := ahb_hrdata[9]
eco_script = PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,row_updater,WORK_HOME=$(ECO_WORK) run \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2) $(3))

# Take the wires off every net that runs over a cell that the ECO placed: $(1) the database
# before the change, $(2) the changed one, rewritten in place, $(3) the list of touched nets
eco_overlaps = openroad -python -no_splash -exit $(FLOW_ROOT)/flow/scripts/eco_overlaps.py $(1) $(2) $(3) $(2)

.PHONY: eco-edit
eco-edit: SHELL := /bin/bash
eco-edit: eco-synth
	@mkdir -p $(ECO_WORK)
	$(PYTHON) $(FLOW_ROOT)/flow/scripts/eco_cone.py $(ECO_SYNTH_NETLIST) '$(ECO_PHASE_REGISTER)' \
	  --named '$(ECO_SECOND_REGISTER)' > $(ECO_WORK)/cone.txt
	$(call eco_script,eco_ahb_error.tcl,eco_edit,ECO_INPUT_ODB=$(ECO_RELEASED_ODB) \
	  ECO_CONE=$(ECO_WORK)/cone.txt 'ECO_KEEP_PORT=$(ECO_KEEP_PORT)' \
	  ECO_TOUCHED=$(ECO_WORK)/touched.txt ECO_OUTPUT_ODB=$(ECO_WORK)/eco_edit.odb) \
	  2>&1 | tee $(ECO_WORK)/eco_edit.log; status=$${PIPESTATUS[0]}; [ $$status = 0 ] || exit $$status; \
	$(call eco_overlaps,$(ECO_RELEASED_ODB),$(ECO_WORK)/eco_edit.odb,$(ECO_WORK)/touched.txt) \
	  2>&1 | tee -a $(ECO_WORK)/eco_edit.log; exit $${PIPESTATUS[0]}

# Paths that the ECO is judged on (the fabric read data, the two responses, the new
# registers and their scan hops), read on a database with its flow extraction:
# ECO_PATHS_ODB, ECO_PATHS_SPEF and the report ECO_PATHS_OUT
.PHONY: eco-paths
eco-paths: SHELL := /bin/bash
eco-paths:
	@mkdir -p $(ECO_WORK) $(dir $(ECO_PATHS_OUT))
	$(call eco_script,eco_repair.tcl,eco_paths,ECO_INPUT_ODB=$(ECO_PATHS_ODB) ECO_SPEF=$(ECO_PATHS_SPEF) \
	  ECO_SDC=$(FLOW_ROOT)/constraints/row_updater.func.sdc ECO_REPORT=$(ECO_PATHS_OUT) ECO_REPORT_ONLY=1) \
	  2>&1 | tee $(basename $(ECO_PATHS_OUT)).log; exit $${PIPESTATUS[0]}

# Route the touched nets alone, time the result on its extraction and repair it, at most
# three rounds, then finish it as the flow variant ahb_error. It runs again only when the
# released database, the patched synthesis or a script of the ECO changes.
ECO_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/scripts/,eco_ahb_error.tcl eco_fill.tcl eco_cone.py \
	eco_overlaps.py eco_repair.tcl route_touched.tcl route_touched.py)
# Repair hold only where the extraction misses it. The released top reads +0.5 ps on a merge
# scan hop at FF with the flow's extraction (+4.6 ps in sign-off), and a margin would add
# hold buffers on paths that the ECO does not touch (two in run top-error-1).
ECO_HOLD_MARGIN_PS ?= 0
# The router's own check misses corner spacing against held wires, so each round answers the
# new markers and routes again (runs/top_error.rst).
ECO_ROUTE_ROUNDS ?= 10
route_touched = $(call eco_script,route_touched.tcl,route_$(1),ROUTE_INPUT_ODB=$(2) ROUTE_NETS=$(3) \
	ROUTE_OUTPUT_ODB=$(4) ROUTE_WORK_DIR=$(ECO_WORK)/route_$(1) ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS)) > $(ECO_WORK)/route_$(1).log 2>&1 || { tail -20 $(ECO_WORK)/route_$(1).log; exit 1; }
eco_repair = $(call eco_script,eco_repair.tcl,extract_$(1),ECO_INPUT_ODB=$(2) ECO_EXTRACT_ONLY=1 \
	ECO_SDC=$(FLOW_ROOT)/constraints/row_updater.func.sdc ECO_SPEF=$(ECO_WORK)/route_$(1).spef) \
	> $(ECO_WORK)/extract_$(1).log 2>&1 || { tail -20 $(ECO_WORK)/extract_$(1).log; exit 1; }; \
	$(call eco_script,eco_repair.tcl,repair_$(1),ECO_INPUT_ODB=$(2) ECO_SPEF=$(ECO_WORK)/route_$(1).spef \
	ECO_SDC=$(FLOW_ROOT)/constraints/row_updater.func.sdc ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	ECO_REPORT=$(ECO_WORK)/paths_$(1).txt ECO_TOUCHED=$(ECO_WORK)/touched_$(1).txt \
	ECO_OUTPUT_ODB=$(ECO_WORK)/repair_$(1).odb) > $(ECO_WORK)/repair_$(1).log 2>&1 || { tail -20 $(ECO_WORK)/repair_$(1).log; exit 1; }

.PHONY: eco-top
eco-top: SHELL := /bin/bash
eco-top: eco-edit
	source="$$(cat $(ECO_RELEASED_ODB) $(ECO_WORK)/cone.txt $(ECO_SCRIPTS) | sha256sum) $(ECO_HOLD_MARGIN_PS) $(ECO_ROUTE_ROUNDS) $(ECO_KEEP_PORT)"; \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$source" = "$$(cat $(ECO_RESULTS)/source.sha256 2>/dev/null)" ]; then \
	  echo "eco-top: up to date"; exit 0; fi; \
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS); \
	echo "eco-top: routing the $$(wc -l < $(ECO_WORK)/touched.txt) touched nets"; \
	$(call route_touched,1,$(ECO_WORK)/eco_edit.odb,$(ECO_WORK)/touched.txt,$(ECO_WORK)/route_1.odb); \
	database=$(ECO_WORK)/route_1.odb; \
	for round in 1 2 3; do \
	  echo "eco-top: timing round $$round"; \
	  $(call eco_repair,$$round,$$database); \
	  grep "^ECO" $(ECO_WORK)/repair_$$round.log; \
	  if [ ! -s $(ECO_WORK)/touched_$$round.txt ]; then break; fi; \
	  $(call eco_overlaps,$$database,$(ECO_WORK)/repair_$$round.odb,$(ECO_WORK)/touched_$$round.txt) \
	    > $(ECO_WORK)/overlaps_$$round.log 2>&1 || { tail -20 $(ECO_WORK)/overlaps_$$round.log; exit 1; }; \
	  [ $$round != 3 ] || { echo "eco-top: still repairing after three rounds"; exit 1; }; \
	  next=$$((round + 1)); \
	  $(call route_touched,$$next,$(ECO_WORK)/repair_$$round.odb,$(ECO_WORK)/touched_$$round.txt,$(ECO_WORK)/route_$$next.odb); \
	  database=$(ECO_WORK)/route_$$next.odb; \
	done; \
	cp $(ECO_WORK)/repair_$$round.odb $(ECO_RESULTS)/5_route.odb; \
	cp $(dir $(ECO_RELEASED_ODB))6_final.sdc $(ECO_RESULTS)/5_route.sdc; \
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,row_updater,FLOW_VARIANT=ahb_error do-finish do-gds) \
	  > $(ECO_WORK)/finish.log 2>&1 || { tail -20 $(ECO_WORK)/finish.log; exit 1; }; \
	echo "$$source" > $(ECO_RESULTS)/source.sha256
	@echo "eco-top: $(ECO_RESULTS)/6_final.odb"

# Sign-off of the ECO's top and the project's own scripts on its databases, each with its
# results beside the release's rather than over them
ECO_CHECK_SETTINGS = TOP_SIGNOFF_VARIANT=ahb_error TARGETS_HOME=$(ECO_HOME)/targets \
	TARGETS_PARTITION_SUMMARY=$(FLOW_BUILD)/targets/targets_partition.txt \
	FLAT_SIGNOFF_HOME=$(ECO_HOME)/flat FLAT_SIGNOFF_TIMING=$(FLOW_ROOT)/build/signoff/row_updater_eco/timing \
	FLAT_SIGNOFF_BUDGETS=$(ECO_HOME)/budgets.rst NETLIST_BUILD=$(ECO_HOME)/netlist_sims \
	TOP_NETLIST=$(ECO_RESULTS)/6_final.v PARTITION_NETLIST=$(call FLOW_RESULTS,update_partition)/6_final.v
# Flat timing reads the partition budgets of release 1.1 (constraints/*.signoff.sdc).
ECO_CHECK_STEPS := targets-top flat-timing-signoff scan-shift-top reset-x-top

.PHONY: signoff-eco eco-checks test-eco
signoff-eco eco-checks test-eco: SHELL := /bin/bash
signoff-eco:
	$(SIGNOFF) run signoff/row_updater_eco.toml --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

eco-checks:
	failed=""; for step in $(ECO_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(ECO_CHECK_SETTINGS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi
	@echo "eco-checks: every step passed"

# CI: the ECO configuration's lock, design and bench on the patched copy
test-eco: eco-src
	@echo "test: signoff function checks of the ERROR response ECO"
	$(SIGNOFF) run signoff/row_updater_eco.toml --only lock,design,bench --out build/signoff/row_updater_eco.function

# Hand-off of release 1.1: the ECO's top, the partition with the constraints that its sign-off
# now reads, and the flat timing of the ECO's top, checked against both sign-off records
ECO_HANDOFF_DIR := $(FLOW_ROOT)/build/handoff_1.1
ECO_HANDOFF_PARTITION_INPUTS := \
	update_partition.odb=build/flow/update_partition/results/asap7/update_partition/base/6_final.odb \
	update_partition.gds=build/flow/update_partition/results/asap7/update_partition/base/6_final.gds \
	update_partition.func.signoff.sdc=constraints/update_partition.func.signoff.sdc \
	update_partition.shift.signoff.sdc=constraints/update_partition.shift.signoff.sdc \
	update_partition.clock.sdc=constraints/update_partition.clock.sdc
ECO_HANDOFF_FILES := $(HANDOFF_FILES) update_partition.func.signoff.sdc update_partition.shift.signoff.sdc

.PHONY: handoff-eco
handoff-eco: eco-top
	$(MAKE) --no-print-directory handoff TOP_SIGNOFF_VARIANT=ahb_error HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_TOP_RECORD=$(FLOW_ROOT)/build/signoff/row_updater_eco/report.json FLAT_HOME=$(ECO_HOME)/flat \
	  'HANDOFF_PARTITION_INPUTS=$(ECO_HANDOFF_PARTITION_INPUTS)' 'HANDOFF_FILES=$(ECO_HANDOFF_FILES)'

# Layout pictures of the register slave's window before and after the ECO, and of the ECO's
# whole top with its H-tree (runs/images, drawn by flow/scripts/dump_layout.tcl and
# flow/save_layout.py): the ECO's new and resized cells in red, and in the window the wires
# of every net that it routed again.
ECO_PICTURE_WINDOW ?= 132,122,160,152
ECO_PICTURE_DIR ?= $(ECO_HOME)/pictures
.PHONY: eco-pictures
eco-pictures: SHELL := /bin/bash
eco-pictures:
	@mkdir -p $(ECO_PICTURE_DIR)
	resized="$$(sed -n 's/^ECO: \([^ ]*\) on the path of .* in place.*/\1/p; s/^ECO: dummy load \([^ ]*\) on .* to .*/\1/p' $(ECO_WORK)/eco_edit.log | tr '\n' ' ')"; \
	[ -n "$$resized" ] || { echo "eco-pictures: no resized cell in $(ECO_WORK)/eco_edit.log"; exit 1; }; \
	nets="$$(cat $(ECO_WORK)/touched.txt $(wildcard $(ECO_WORK)/touched_*.txt) | sort -u | tr '\n' ' ')"; \
	cells="eco_* u_ahb_slave.phase_error_q* u_ahb_slave.error_second_q* $$resized"; \
	for stage in before after; do \
	  database=$$([ $$stage = before ] && echo $(ECO_RELEASED_ODB) || echo $(ECO_RESULTS)/6_final.odb); \
	  LAYOUT_ODB=$$database LAYOUT_DUMP=$(ECO_PICTURE_DIR)/eco_slave_$$stage.layout \
	    LAYOUT_HIGHLIGHT="$$cells" LAYOUT_NETS="$$nets" \
	    openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/dump_layout.tcl \
	    > $(ECO_PICTURE_DIR)/eco_slave_$$stage.log 2>&1 || { tail -5 $(ECO_PICTURE_DIR)/eco_slave_$$stage.log; exit 1; }; \
	  $(PYTHON_EXE) $(FLOW_ROOT)/flow/save_layout.py $(ECO_PICTURE_DIR)/eco_slave_$$stage.layout \
	    $(ECO_PICTURE_DIR)/eco_slave_$$stage.png --window $(ECO_PICTURE_WINDOW) \
	    --without strap_M5,strap_M6,strap_M7,strap_M8,strap_M9 || exit 1; \
	done; \
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_DUMP=$(ECO_PICTURE_DIR)/eco_top.layout \
	  LAYOUT_HIGHLIGHT="$$cells" LAYOUT_NETS="htree_*" \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/dump_layout.tcl \
	  > $(ECO_PICTURE_DIR)/eco_top.log 2>&1 || { tail -5 $(ECO_PICTURE_DIR)/eco_top.log; exit 1; }; \
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/save_layout.py $(ECO_PICTURE_DIR)/eco_top.layout \
	  $(ECO_PICTURE_DIR)/eco_top.png --without strap_M5,strap_M6,strap_M7,strap_M8,strap_M9
	@echo "eco-pictures: $(ECO_PICTURE_DIR)/eco_slave_before.png $(ECO_PICTURE_DIR)/eco_slave_after.png $(ECO_PICTURE_DIR)/eco_top.png"

# Worst setup and hold slack at every fabric read data port and at both responses, on the
# released top and on the ECO's, each with the flow's extraction (runs/top_error.rst, Paths
# before and after): $(ECO_HOME)/ports/released.txt and ahb_error.txt side by side in
# ports.txt
ECO_PORTS_DIR ?= $(ECO_HOME)/ports
port_slack = $(call eco_script,report_port_slack.tcl,ports_$(1),PORTS_ODB=$(2) PORTS_SPEF=$(3) \
	PORTS_SDC=$(FLOW_ROOT)/constraints/row_updater.func.sdc PORTS_OUT=$(ECO_PORTS_DIR)/$(1).txt) \
	> $(ECO_PORTS_DIR)/$(1).log 2>&1 || { tail -5 $(ECO_PORTS_DIR)/$(1).log; exit 1; }
.PHONY: eco-ports
eco-ports: SHELL := /bin/bash
eco-ports:
	@mkdir -p $(ECO_PORTS_DIR)
	$(call port_slack,released,$(dir $(ECO_RELEASED_ODB))6_final.odb,$(dir $(ECO_RELEASED_ODB))6_final.spef)
	$(call port_slack,ahb_error,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef)
	paste $(ECO_PORTS_DIR)/released.txt $(ECO_PORTS_DIR)/ahb_error.txt | awk '{ \
	  if ($$1 != $$5 || $$2 != $$6 || $$3 != $$7) { print "eco-ports: the reports differ in order"; exit 1 } \
	  change = ($$4 == "none" || $$8 == "none") ? "-" : sprintf("%+.2f", $$8 - $$4); \
	  print $$1, $$2, $$3, $$4, $$8, change }' > $(ECO_PORTS_DIR)/ports.txt
	@echo "eco-ports: $(ECO_PORTS_DIR)/ports.txt (corner, check, port, released, ECO, change in ps)"

# Pin map of the ECO's top (doc/integration.rst, Pins): pins and places dumped from the
# released top and from the ECO's (flow/scripts/dump_pins.tcl), compared line for line, and
# summed by edge, layer and channel (flow/scripts/pin_map.py). The summary script is first
# run on two planted bad dumps, on which it must fail.
ECO_PIN_MAP_DIR ?= $(ECO_HOME)/pin_map
.PHONY: eco-pin-map
eco-pin-map: SHELL := /bin/bash
eco-pin-map:
	@mkdir -p $(ECO_PIN_MAP_DIR)
	printf 'die 0 0 10 10\npin a SIGNAL INPUT M4 0 1 0.1 1.1\ngarbage line\n' > $(ECO_PIN_MAP_DIR)/bad_unparsed.txt
	printf 'die 0 0 10 10\n' > $(ECO_PIN_MAP_DIR)/bad_empty.txt
	for bad in unparsed empty; do \
	  if python3 $(FLOW_ROOT)/flow/scripts/pin_map.py $(ECO_PIN_MAP_DIR)/bad_$$bad.txt > /dev/null; then \
	    echo "eco-pin-map: the pin map passed the bad dump $$bad"; exit 1; fi; \
	done
	@echo "eco-pin-map: the pin map failed both bad dumps, as it must"
	for stage in released ahb_error; do \
	  database=$$([ $$stage = released ] && echo $(ECO_RELEASED_ODB) || echo $(ECO_RESULTS)/6_final.odb); \
	  PIN_MAP_ODB=$$database PIN_MAP_PINS=$(ECO_PIN_MAP_DIR)/pins_$$stage.txt \
	    PIN_MAP_PLACES=$(ECO_PIN_MAP_DIR)/places_$$stage.txt \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/flow/scripts/dump_pins.tcl \
	    > $(ECO_PIN_MAP_DIR)/dump_$$stage.log 2>&1 || { tail -5 $(ECO_PIN_MAP_DIR)/dump_$$stage.log; exit 1; }; \
	done
	cmp $(ECO_PIN_MAP_DIR)/pins_released.txt $(ECO_PIN_MAP_DIR)/pins_ahb_error.txt
	grep '^partition' $(ECO_PIN_MAP_DIR)/places_released.txt > $(ECO_PIN_MAP_DIR)/partitions_released.txt
	grep '^partition' $(ECO_PIN_MAP_DIR)/places_ahb_error.txt | cmp - $(ECO_PIN_MAP_DIR)/partitions_released.txt
	python3 $(FLOW_ROOT)/flow/scripts/pin_map.py $(ECO_PIN_MAP_DIR)/pins_ahb_error.txt > $(ECO_PIN_MAP_DIR)/pin_map.txt
	cat $(ECO_PIN_MAP_DIR)/places_ahb_error.txt $(ECO_PIN_MAP_DIR)/pin_map.txt
	@echo "eco-pin-map: pins and partitions equal to the released top's; $(ECO_PIN_MAP_DIR)/pin_map.txt"
