# Physical design flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_PYTHON ?= python3
FLOW_CORES ?= 8

# Flow settings given on make's command line, because the platform overwrites them.
# DFFHQx4 has no scan twin, so synthesis must use DFFHQN flops only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
# Extra ORFS settings for one run, as NAME=VALUE words; empty for the project's runs.
FLOW_SETTINGS ?=

# ORFS for one level: $(1) is the level, $(2) the ORFS target
FLOW_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
FLOW_LOGS = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
FLOW_COMMAND_LINE = NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_SETTINGS)
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	PROJECT_ROOT=$(FLOW_ROOT) $(FLOW_COMMAND_LINE) $(2)
FLOW_STAMP = $(FLOW_PYTHON) $(FLOW_ROOT)/flow/stage_stamp.py $(1) --level $(2) \
	--root $(FLOW_ROOT) --config $(FLOW_ROOT)/flow/$(2)/config.mk \
	--results $(call FLOW_RESULTS,$(2)) --stamps $(FLOW_BUILD)/$(2)/stamps \
	--setting "DONT_USE_CELLS=$(FLOW_DONT_USE)" $(foreach word,$(FLOW_SETTINGS),--setting "$(word)") $(3)

# Run ORFS up to one result, restarting from the first step whose inputs changed
# $(1) level, $(2) ORFS target, $(3) more stamp arguments
define flow_run
	@mkdir -p $(FLOW_BUILD)/$(1)
	$(call FLOW_STAMP,check,$(1),$(3))
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,$(1),$(2)) 2>&1 | tee $(FLOW_BUILD)/$(1)/make_$(notdir $(2)).log; \
	status=$${PIPESTATUS[0]}; $(call FLOW_STAMP,record,$(1),$(3)); exit $$status
endef

# Run a script in the level's ORFS environment: $(1) level, $(2) script, $(3) log name, $(4) settings
define flow_script
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4))
endef

# Record a placed database: figures in both modes, report excerpts and a layout picture
# $(1) level, $(2) database stem
define flow_record
	@mkdir -p $(FLOW_BUILD)/$(1)/record
	for mode in func shift; do \
	  $(call flow_script,$(1),$(FLOW_ROOT)/flow/scripts/report_place.tcl,report_$(2)_$$mode, \
	    REPORT_ODB=$(call FLOW_RESULTS,$(1))/$(2).odb \
	    REPORT_SDC=$(FLOW_ROOT)/constraints/$(1).$$mode.sdc \
	    REPORT_SUMMARY=$(FLOW_BUILD)/$(1)/record/$(2)_$$mode.txt) \
	    > $(FLOW_BUILD)/$(1)/record/$(2)_$$mode.log 2>&1 || exit 1; \
	done
	LAYOUT_ODB=$(call FLOW_RESULTS,$(1))/$(2).odb LAYOUT_DUMP=$(FLOW_BUILD)/$(1)/record/$(2).layout \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/dump_layout.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/save_layout.py $(FLOW_BUILD)/$(1)/record/$(2).layout \
	  $(FLOW_BUILD)/$(1)/record/$(2).png --without strap_M5,strap_M6,strap_M7,strap_M8,strap_M9
endef

# Check a placed database against the plan: $(1) level, $(2) plan level, $(3) database stem, $(4) legal
define flow_check
	$(call flow_script,$(1),$(FLOW_ROOT)/flow/check_placed.tcl,check_$(3)_func, \
	  CHECK_ODB=$(call FLOW_RESULTS,$(1))/$(3).odb CHECK_LEVEL=$(2) CHECK_LEGAL=$(4) \
	  CHECK_CONSTRAINTS_ONLY=0 CHECK_SDC=$(FLOW_ROOT)/constraints/$(1).func.sdc)
	$(call flow_script,$(1),$(FLOW_ROOT)/flow/check_placed.tcl,check_$(3)_shift, \
	  CHECK_ODB=$(call FLOW_RESULTS,$(1))/$(3).odb CHECK_LEVEL=$(2) CHECK_LEGAL=$(4) \
	  CHECK_CONSTRAINTS_ONLY=1 CHECK_SDC=$(FLOW_ROOT)/constraints/$(1).shift.sdc)
endef

FLOW_TARGETS := partition-synth partition-gpl partition-place partition-cts partition-grt partition-final \
	partition-eco partition-record partition-abstract \
	top-synth top-place top-cts top-grt top-final top-eco top-record
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS): SHELL := /bin/bash

# Partition
partition-synth:
	$(call flow_run,update_partition,synth)

partition-gpl:
	$(call flow_run,update_partition,$(call FLOW_RESULTS,update_partition)/3_3_place_gp.odb)
	$(call flow_check,update_partition,partition,3_3_place_gp,0)

partition-place:
	$(call flow_run,update_partition,place)
	$(call flow_check,update_partition,partition,3_place,1)

partition-cts: partition-place
	$(call flow_run,update_partition,cts)

partition-grt: partition-cts
	$(call flow_run,update_partition,$(call FLOW_RESULTS,update_partition)/5_1_grt.odb)

partition-final: partition-grt
	$(call flow_run,update_partition,finish)

# ECO on a routed level: repair hold and slew on its extraction, route the touched nets, and
# finish it as the flow variant eco. It runs again only when the routed database, the script
# or the settings change. $(1) level, $(2) hold margin in ps, $(3) constraints, or empty for
# the flow's, $(4) more settings of the script
FLOW_ECO_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco
flow_eco = @mkdir -p $(FLOW_ECO_RESULTS); \
	source="$$(cat $(call FLOW_RESULTS,$(1))/6_final.odb $(FLOW_ROOT)/flow/scripts/eco.tcl $(3) | sha256sum) $(2)"; \
	if [ -f $(FLOW_ECO_RESULTS)/6_final.gds ] && [ "$$source" = "$$(cat $(FLOW_ECO_RESULTS)/source.sha256 2>/dev/null)" ]; then \
	  echo "$(1) ECO is up to date"; exit 0; fi; \
	rm -f $(FLOW_ECO_RESULTS)/*; \
	$(call flow_script,$(1),$(FLOW_ROOT)/flow/scripts/eco.tcl,eco, \
	  ECO_INPUT_ODB=$(call FLOW_RESULTS,$(1))/6_final.odb ECO_HOLD_MARGIN_PS=$(2) 'ECO_SDC=$(3)' \
	  ECO_OUTPUT_ODB=$(FLOW_ECO_RESULTS)/5_route.odb $(4)) \
	  2>&1 | tee $(FLOW_BUILD)/$(1)/eco.log; status=$${PIPESTATUS[0]}; [ $$status = 0 ] || exit $$status; \
	PROJECT_ROOT=$(FLOW_ROOT) $(call FLOW_ORFS,$(1),FLOW_VARIANT=eco do-finish do-gds) \
	  2>&1 | tee -a $(FLOW_BUILD)/$(1)/eco.log; status=$${PIPESTATUS[0]}; [ $$status = 0 ] || exit $$status; \
	echo "$$source" > $(FLOW_ECO_RESULTS)/source.sha256

partition-eco: partition-final
	$(call flow_eco,update_partition,5,)

partition-record: partition-place
	$(call flow_record,update_partition,3_place)

# Timing views and abstract of the partition, one corner per session, from the database of
# PARTITION_VIEW_STAGE (3_place, 4_cts or 6_final); written again only when that stage's
# stamp, the view script or the partition's constraints change, so that the top restarts
# only then
PARTITION_VIEW_STAGE ?= 6_final
PARTITION_VIEWS := $(FLOW_BUILD)/update_partition/views
PARTITION_VIEW_STEP := $(if $(filter 3_place,$(PARTITION_VIEW_STAGE)),detail_place,$(if $(filter 4_cts,$(PARTITION_VIEW_STAGE)),cts,final))
PARTITION_VIEW_TARGET := $(if $(filter 3_place,$(PARTITION_VIEW_STAGE)),partition-place,$(if $(filter 4_cts,$(PARTITION_VIEW_STAGE)),partition-cts,partition-final))
PARTITION_VIEW_STAMP := $(FLOW_BUILD)/update_partition/stamps/$(PARTITION_VIEW_STEP).sha256
partition-abstract: $(if $(SKIP_PARTITION),,$(PARTITION_VIEW_TARGET))
	@mkdir -p $(PARTITION_VIEWS)
	echo "$(PARTITION_VIEW_STAGE) $$(cat $(PARTITION_VIEW_STAMP)) $$(cat $(FLOW_ROOT)/flow/scripts/write_views.tcl \
	  $(FLOW_ROOT)/flow/update_partition/flow.sdc $(FLOW_ROOT)/constraints/update_partition.func.sdc | sha256sum)" \
	  > $(PARTITION_VIEWS)/source.new
	if cmp -s $(PARTITION_VIEWS)/source.new $(PARTITION_VIEWS)/source.sha256 && \
	  ls $(foreach corner,WC BC TC,$(PARTITION_VIEWS)/update_partition_$(corner).lib) >/dev/null 2>&1; then \
	  echo "partition-abstract: views are up to date"; exit 0; fi; \
	rm -f $(PARTITION_VIEWS)/source.sha256; \
	for corner in WC BC TC; do \
	  $(call flow_script,update_partition,$(FLOW_ROOT)/flow/scripts/write_views.tcl,views_$$corner, \
	    VIEW_ODB=$(call FLOW_RESULTS,update_partition)/$(PARTITION_VIEW_STAGE).odb VIEW_CORNER=$$corner \
	    VIEW_SDC=$(FLOW_ROOT)/flow/update_partition/flow.sdc VIEW_DIR=$(PARTITION_VIEWS)) \
	    > $(PARTITION_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done; \
	mv $(PARTITION_VIEWS)/source.new $(PARTITION_VIEWS)/source.sha256

# The view script's annotation check must fail when the extraction is not read back.
.PHONY: views-bad
views-bad: SHELL := /bin/bash
views-bad: $(if $(SKIP_PARTITION),,partition-final)
	@mkdir -p $(FLOW_BUILD)/update_partition/views_bad
	if $(call flow_script,update_partition,$(FLOW_ROOT)/flow/scripts/write_views.tcl,views_bad, \
	    VIEW_ODB=$(call FLOW_RESULTS,update_partition)/6_final.odb VIEW_CORNER=WC VIEW_FAULT=no_spef \
	    VIEW_SDC=$(FLOW_ROOT)/flow/update_partition/flow.sdc VIEW_DIR=$(FLOW_BUILD)/update_partition/views_bad) \
	    > $(FLOW_BUILD)/update_partition/views_bad/views_bad.log 2>&1; then \
	  echo "views-bad: a view was written without parasitics"; exit 1; fi
	grep "^ERROR: .* drivers with loads have no parasitics" $(FLOW_BUILD)/update_partition/views_bad/views_bad.log
	@echo "views-bad: the annotation check failed, as it must"

# Port stub of the partition for the top's synthesis, written again when its header changes
PARTITION_STUB := $(FLOW_BUILD)/update_partition_stub.sv
.PHONY: partition-stub
partition-stub:
	@mkdir -p $(FLOW_BUILD)
	# Leave out the parameters too, since the views are built for the planned LANES only.
	{ echo "// Update partition ports, generated by flow/flow.mk from rtl/update_partition.sv"; \
	  awk '/^module update_partition/ { keep = 1 } /^#\($$/ { skip = 1 } \
	    keep && !skip { print } /^\) \($$/ { skip = 0; print "(" } keep && /^\);/ { exit }' \
	    $(FLOW_ROOT)/rtl/update_partition.sv; echo "endmodule"; } > $(PARTITION_STUB).new
	grep -q '^module update_partition' $(PARTITION_STUB).new
	if cmp -s $(PARTITION_STUB).new $(PARTITION_STUB); then rm $(PARTITION_STUB).new; \
	  else mv $(PARTITION_STUB).new $(PARTITION_STUB); fi

# Top level, placed from the partition's views; SKIP_PARTITION=1 takes the views as they stand
TOP_VIEW_FILES = --file $(PARTITION_VIEWS)/update_partition.lef \
	--file $(PARTITION_VIEWS)/update_partition_WC.lib --file $(PARTITION_VIEWS)/update_partition_BC.lib
top-synth: $(if $(SKIP_PARTITION),,partition-abstract) partition-stub
	$(call flow_run,row_updater,synth,$(TOP_VIEW_FILES))

top-place: $(if $(SKIP_PARTITION),,partition-abstract) partition-stub
	$(call flow_run,row_updater,place,$(TOP_VIEW_FILES))
	$(call flow_check,row_updater,top,3_place,1)

top-cts: top-place
	$(call flow_run,row_updater,cts,$(TOP_VIEW_FILES))

top-grt: top-cts
	$(call flow_run,row_updater,$(call FLOW_RESULTS,row_updater)/5_1_grt.odb,$(TOP_VIEW_FILES))

top-final: top-grt
	$(call flow_run,row_updater,finish,$(TOP_VIEW_FILES))

# The top's sign-off database: the routed one (base) or its ECO (eco). Sign-off reads the
# same variant (signoff/row_updater.toml, variable variant).
TOP_SIGNOFF_VARIANT ?= eco
TOP_SIGNOFF_RESULTS = $(FLOW_BUILD)/row_updater/results/asap7/row_updater/$(TOP_SIGNOFF_VARIANT)
# The top's ECO routes every net again from its guide: routing only the touched nets stopped
# at 571 violations (top-eco-7), as at 699 before (top-eco-6).
top-eco: top-final
	$(call flow_eco,row_updater,2,$(FLOW_ROOT)/constraints/row_updater.func.sdc,ECO_ROUTE_ALL=1)

top-record: top-place
	$(call flow_record,row_updater,3_place)

# Top netlist with the partition as a black box, for the early check in CI, which places no
# partition and so has no views
TOP_EARLY_HOME := $(FLOW_BUILD)/row_updater_early
TOP_EARLY_NETLIST := $(TOP_EARLY_HOME)/results/asap7/row_updater/base/1_2_yosys.v
.PHONY: top-synth-early
top-synth-early: SHELL := /bin/bash
top-synth-early: partition-stub
	@mkdir -p $(TOP_EARLY_HOME)
	PROJECT_ROOT=$(FLOW_ROOT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/row_updater/config.mk WORK_HOME=$(TOP_EARLY_HOME) \
	  PROJECT_ROOT=$(FLOW_ROOT) $(FLOW_COMMAND_LINE) SYNTH_BLACKBOXES=update_partition \
	  ADDITIONAL_LEFS= ADDITIONAL_LIBS= 'WC_LIB_FILES=$$(WC_NLDM_LIB_FILES)' \
	  'BC_LIB_FILES=$$(BC_NLDM_LIB_FILES)' $(TOP_EARLY_NETLIST) \
	  2>&1 | tee $(TOP_EARLY_HOME)/make_synth.log; exit $${PIPESTATUS[0]}
	# Drop the black box's parameter overrides, which OpenSTA's reader does not take.
	perl -0pe 's/update_partition #\((?:[^()]|\([^()]*\))*\) /update_partition /g' \
	  $(TOP_EARLY_NETLIST) > $(TOP_EARLY_HOME)/row_updater_early.v
	@test $$(grep -c '^  update_partition u_partition_' $(TOP_EARLY_HOME)/row_updater_early.v) -eq 4

# Hand-off views of both levels, each from its sign-off database: database, DEF, GDS, netlists,
# SPEF and SDC, the partition's LEF and Liberty, and the flat timing's reports (run
# make flat-timing first). HANDOFF_ODB_level and HANDOFF_GDS_level
# name other databases.
HANDOFF_DIR := $(FLOW_ROOT)/build/handoff
HANDOFF_RESULTS_update_partition = $(call FLOW_RESULTS,update_partition)
HANDOFF_RESULTS_row_updater = $(TOP_SIGNOFF_RESULTS)
HANDOFF_ODB_update_partition ?= $(HANDOFF_RESULTS_update_partition)/6_final.odb
HANDOFF_ODB_row_updater ?= $(HANDOFF_RESULTS_row_updater)/6_final.odb
HANDOFF_GDS_update_partition ?= $(HANDOFF_RESULTS_update_partition)/6_final.gds
HANDOFF_GDS_row_updater ?= $(HANDOFF_RESULTS_row_updater)/6_final.gds
.PHONY: handoff handoff-check handoff-bad
handoff handoff-check handoff-bad: SHELL := /bin/bash
# The ECO's top (variant ahb_error) is built by handoff-eco's own prerequisite, eco-top, and
# the levels of releases 1.2 and 1.3 (variants spares and ctrl_wait, with the partition's own
# views) by make release.
handoff: $(if $(filter eco,$(TOP_SIGNOFF_VARIANT)),top-eco,$(if $(filter ahb_error spares ctrl_wait,$(TOP_SIGNOFF_VARIANT)),,top-final)) \
	$(if $(filter spares ctrl_wait,$(TOP_SIGNOFF_VARIANT)),,partition-abstract)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(foreach level,update_partition row_updater, \
	  $(call flow_script,$(level),$(FLOW_ROOT)/flow/scripts/write_handoff.tcl,handoff, \
	    HANDOFF_ODB=$(HANDOFF_ODB_$(level)) \
	    HANDOFF_DIR=$(HANDOFF_DIR)) > $(HANDOFF_DIR)/$(level).log 2>&1 || exit 1; \
	  cp $(HANDOFF_ODB_$(level)) $(HANDOFF_DIR)/$(level).odb; \
	  cp $(HANDOFF_GDS_$(level)) $(HANDOFF_DIR)/$(level).gds; \
	  cp $(FLOW_ROOT)/constraints/$(level).*.sdc $(HANDOFF_DIR)/;)
	cp $(PARTITION_VIEWS)/update_partition.lef $(PARTITION_VIEWS)/update_partition_*.lib $(HANDOFF_DIR)/
	# Add the flat timing of both levels, each mode and corner in full: summary, log with the
	# worst paths, and the drivers without parasitics.
	for run in $(FLAT_RUNS); do \
	  for file in summary.txt flat.log unannotated.txt; do \
	    [ -f $(FLAT_HOME)/$$run/$$file ] || { echo "handoff: $(FLAT_HOME)/$$run/$$file is missing (make flat-timing)"; exit 1; }; \
	  done; \
	  mkdir -p $(HANDOFF_DIR)/flat_timing/$$run; \
	  cp $(FLAT_HOME)/$$run/summary.txt $(FLAT_HOME)/$$run/flat.log $(FLAT_HOME)/$$run/unannotated.txt \
	    $(HANDOFF_DIR)/flat_timing/$$run/; \
	done
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)
	@echo "handoff: views in $(HANDOFF_DIR)"

# Hand-off files against the inputs that each level's sign-off run read, as FILE=INPUT. The
# top's run names the partition's LEF, Liberty and GDS, so a match shows that the handed-off
# views assemble the signed-off top.
HANDOFF_TOP_RECORD ?= $(FLOW_ROOT)/build/signoff/row_updater/report.json
HANDOFF_PARTITION_RECORD ?= $(FLOW_ROOT)/build/signoff/update_partition/report.json
HANDOFF_VERDICTS := PASS OPEN
HANDOFF_TOP_INPUTS := \
	update_partition.lef=build/flow/update_partition/views/update_partition.lef \
	update_partition_WC.lib=build/flow/update_partition/views/update_partition_WC.lib \
	update_partition_TC.lib=build/flow/update_partition/views/update_partition_TC.lib \
	update_partition_BC.lib=build/flow/update_partition/views/update_partition_BC.lib \
	update_partition.gds=build/flow/update_partition/results/asap7/update_partition/base/6_final.gds \
	row_updater.odb=build/flow/row_updater/results/asap7/row_updater/$(TOP_SIGNOFF_VARIANT)/6_final.odb \
	row_updater.gds=build/flow/row_updater/results/asap7/row_updater/$(TOP_SIGNOFF_VARIANT)/6_final.gds \
	row_updater.func.sdc=constraints/row_updater.func.sdc \
	row_updater.shift.sdc=constraints/row_updater.shift.sdc
HANDOFF_PARTITION_INPUTS := \
	update_partition.odb=build/flow/update_partition/results/asap7/update_partition/base/6_final.odb \
	update_partition.gds=build/flow/update_partition/results/asap7/update_partition/base/6_final.gds \
	update_partition.func.sdc=constraints/update_partition.func.sdc \
	update_partition.shift.sdc=constraints/update_partition.shift.sdc \
	update_partition.clock.sdc=constraints/update_partition.clock.sdc
HANDOFF_READ_RECORD := import json, sys; record = json.load(open(sys.argv[1])); \
	print("verdict", record["verdict"]); [print(path, digest) for path, digest in record["inputs"].items()]

# Compare the manifest with one sign-off record: $(1) record, $(2) FILE=INPUT pairs
define handoff_compare
	inputs=$$($(FLOW_PYTHON) -c '$(HANDOFF_READ_RECORD)' $(1)) || exit 1; \
	verdict=$$(awk '$$1 == "verdict" { print $$2 }' <<< "$$inputs"); \
	report "$(1): $$verdict"; \
	[[ " $(HANDOFF_VERDICTS) " == *" $$verdict "* ]] || { report "FAIL verdict $$verdict"; failed=1; }; \
	for pair in $(2); do \
	  file=$${pair%%=*}; input=$${pair#*=}; \
	  listed=$$(awk -F, -v file=$$file '$$1 == file { print $$3 }' $(HANDOFF_DIR)/MANIFEST.csv); \
	  read=$$(awk -v input=$$input '$$1 == input { print $$2 }' <<< "$$inputs"); \
	  if [ -n "$$listed" ] && [ "$$listed" = "$$read" ]; then report "match $$file $$input $$listed"; \
	  else report "FAIL $$file ($${listed:-not handed off}) $$input ($${read:-not read})"; failed=1; fi; \
	done
endef

# Write the manifest of the hand-off files and compare it with both levels' sign-off records
HANDOFF_FILES := $(foreach level,update_partition row_updater, \
	$(addprefix $(level).,odb def gds v pg.v SS.spef TT.spef FF.spef func.sdc shift.sdc)) \
	update_partition.clock.sdc update_partition.lef $(foreach corner,WC TC BC,update_partition_$(corner).lib)
handoff-check:
	cd $(HANDOFF_DIR) && { echo "file,bytes,sha256"; \
	  for file in $(HANDOFF_FILES); do \
	    [ -f $$file ] || { echo "handoff: $$file is missing" >&2; exit 1; }; \
	    echo "$$file,$$(stat -L -c %s $$file),$$(sha256sum < $$file | cut -d ' ' -f 1)"; \
	  done; } > MANIFEST.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST.csv) - 1)) files in $(HANDOFF_DIR)/MANIFEST.csv"
	@rm -f $(HANDOFF_DIR)/signoff_match.txt; failed=0; \
	report() { echo "$$*" | tee -a $(HANDOFF_DIR)/signoff_match.txt; }; \
	$(call handoff_compare,$(HANDOFF_TOP_RECORD),$(HANDOFF_TOP_INPUTS)); \
	$(call handoff_compare,$(HANDOFF_PARTITION_RECORD),$(HANDOFF_PARTITION_INPUTS)); \
	if [ $$failed = 1 ]; then echo "handoff: the hand-off differs from what sign-off read"; exit 1; fi
	@echo "handoff: every file matches the sign-off records"

# The check must fail on a hand-off whose partition LEF differs from the signed-off one: a
# copy of HANDOFF_DIR, linked but for a LEF with another outline
HANDOFF_BAD_DIR := $(HANDOFF_DIR).bad
handoff-bad:
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	ln -s $(addprefix $(HANDOFF_DIR)/,$(filter-out update_partition.lef,$(HANDOFF_FILES))) $(HANDOFF_BAD_DIR)/
	sed 's/^  SIZE .*/  SIZE 100 BY 100 ;/' $(HANDOFF_DIR)/update_partition.lef > $(HANDOFF_BAD_DIR)/update_partition.lef
	! cmp -s $(HANDOFF_DIR)/update_partition.lef $(HANDOFF_BAD_DIR)/update_partition.lef
	if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD_DIR) \
	    > $(HANDOFF_BAD_DIR)/check.log 2>&1; then \
	  echo "handoff-bad: the check passed a changed LEF"; exit 1; fi
	test "$$(grep '^FAIL' $(HANDOFF_BAD_DIR)/signoff_match.txt | cut -d ' ' -f 2)" = update_partition.lef
	grep '^FAIL' $(HANDOFF_BAD_DIR)/signoff_match.txt
	@echo "handoff-bad: the check failed the changed LEF alone, as it must"
