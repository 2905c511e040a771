# Netlist simulations: scan shift and four-state reset

FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
PYTHON ?= python3

NETLIST_DIR := $(FLOW_ROOT)/tests/netlist
NETLIST_BUILD := $(FLOW_BUILD)/netlist_sims
NETLIST_JOBS ?= 3
NETLIST_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Databases to write netlists from, the latest stage that exists
PARTITION_ODB ?= $(firstword $(wildcard $(addprefix $(call NETLIST_RESULTS,update_partition)/, \
	6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))
TOP_ODB ?= $(firstword $(wildcard $(addprefix $(call NETLIST_RESULTS,row_updater)/, \
	6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))

# Netlists to simulate; give a flow's 6_final.v here to skip writing one
PARTITION_NETLIST ?= $(NETLIST_BUILD)/update_partition.v
TOP_NETLIST ?= $(NETLIST_BUILD)/row_updater.v

.PHONY: netlist-partition netlist-top scan-shift-partition scan-shift-top scan-shift-bad \
	reset-x-partition reset-x-top reset-x-bad
netlist-partition netlist-top scan-shift-partition scan-shift-top scan-shift-bad \
	reset-x-partition reset-x-top reset-x-bad: SHELL := /bin/bash

# Write a netlist from a copy of a database, since the flow may rewrite it meanwhile
# $(1) level, $(2) database, $(3) netlist
define netlist_write
	@test -n "$(2)" || { echo "netlist: no database of $(1)"; exit 1; }
	@mkdir -p $(NETLIST_BUILD)/db
	cp $(2) $(NETLIST_BUILD)/db/$(1).odb
	echo "$(2)" > $(NETLIST_BUILD)/db/$(1).source
	PROJECT_ROOT=$(FLOW_ROOT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(NETLIST_BUILD)/orfs/$(1) \
	  PROJECT_ROOT=$(FLOW_ROOT) NUM_CORES=1 run RUN_SCRIPT=$(NETLIST_DIR)/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=write_netlist NETLIST_ODB=$(NETLIST_BUILD)/db/$(1).odb \
	  NETLIST_VERILOG=$(3) > $(NETLIST_BUILD)/write_$(1).log 2>&1 || \
	  { tail -20 $(NETLIST_BUILD)/write_$(1).log; exit 1; }
	@echo "netlist: $(3) from $(2)"
endef

netlist-partition:
	$(call netlist_write,update_partition,$(PARTITION_ODB),$(NETLIST_BUILD)/update_partition.v)

netlist-top:
	$(call netlist_write,row_updater,$(TOP_ODB),$(NETLIST_BUILD)/row_updater.v)

$(NETLIST_BUILD)/update_partition.v:
	$(call netlist_write,update_partition,$(PARTITION_ODB),$@)

$(NETLIST_BUILD)/row_updater.v:
	$(call netlist_write,row_updater,$(TOP_ODB),$@)

# Run a script with its log: $(1) script, $(2) work folder, $(3) arguments
netlist_sim = mkdir -p $(NETLIST_BUILD)/$(2) && TMPDIR=/tmp $(PYTHON) $(NETLIST_DIR)/$(1) $(3) \
	--work $(NETLIST_BUILD)/$(2) 2>&1 | tee $(NETLIST_BUILD)/$(2)/run.log; exit $${PIPESTATUS[0]}

# Scan shift; SCAN_SPARES names the spare scan flops (release 1.2), which are on no chain
SCAN_SPARES ?=
scan-shift-partition: $(PARTITION_NETLIST)
	$(call netlist_sim,scan_shift.py,scan_partition,$(PARTITION_NETLIST) --jobs $(NETLIST_JOBS) \
	  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)'))

scan-shift-top: $(TOP_NETLIST) $(PARTITION_NETLIST)
	$(call netlist_sim,scan_shift.py,scan_top,$(TOP_NETLIST) --partition $(PARTITION_NETLIST) \
	  --jobs $(NETLIST_JOBS) $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)'))

# The shift must fail with one SI of partition chain 1 tied low, while chain 0 still passes.
scan-shift-bad: $(PARTITION_NETLIST)
	if ($(call netlist_sim,scan_shift.py,scan_bad,$(PARTITION_NETLIST) --break-chain 1 \
	    --jobs $(NETLIST_JOBS) $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)'))); then \
	  echo "scan-shift-bad: the shift passed a broken chain"; exit 1; fi
	grep -q "^check: chain 0: PASS" $(NETLIST_BUILD)/scan_bad/run.log
	grep "^check: chain 1: FAIL" $(NETLIST_BUILD)/scan_bad/run.log
	@echo "scan-shift-bad: the shift failed the broken chain, as it must"

# Four-state reset
reset-x-partition: $(PARTITION_NETLIST)
	$(call netlist_sim,reset_x.py,reset_partition,$(PARTITION_NETLIST))

reset-x-top: $(TOP_NETLIST) $(PARTITION_NETLIST)
	$(call netlist_sim,reset_x.py,reset_top,$(TOP_NETLIST) --partition $(PARTITION_NETLIST))

# The reset check must fail with the reset branch of upd_valid's register tied inactive.
reset-x-bad: $(PARTITION_NETLIST)
	if ($(call netlist_sim,reset_x.py,reset_bad,$(PARTITION_NETLIST) --tie-reset upd_valid)); then \
	  echo "reset-x-bad: the reset check passed a missing reset"; exit 1; fi
	grep "^check: upd_valid: FAIL" $(NETLIST_BUILD)/reset_bad/run.log
	@echo "reset-x-bad: the reset check failed the missing reset, as it must"
