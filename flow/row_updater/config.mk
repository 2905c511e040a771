# Row updater top level

export PLATFORM = asap7
export DESIGN_NAME = row_updater
export DESIGN_NICKNAME = row_updater

# Sources: the partition is a hardened block, read from the views of the placed partition.
# Synthesis reads a stub with the partition's ports in place of its RTL, because slang keeps
# the genvar of the partition's generate loop as a parameter of the black box, which the
# partition's Liberty view does not have.
export VERILOG_FILES ?= $(filter-out %/update_partition.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
  $(PROJECT_ROOT)/build/flow/update_partition_stub.sv
export SDC_FILE = $(PROJECT_ROOT)/flow/row_updater/flow.sdc
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/update_partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/update_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/update_partition_WC.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/update_partition_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/update_partition_BC.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# Until the outline is frozen, top_outline.tcl builds it around the partitions.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_partitions.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl

# Placement
export SCAN_CHAINS = core_clk:8,9,10 fabric_clk:11
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
# Repair slew with 40% in hand and capacitance with 20%. At 20% the long nets from the
# spine's south end to the north partitions' pins came out up to 20% over the slew limit
# at SS once extracted, against their estimate after global routing (run top-route-2).
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl
# No setup repair before the tree: with an ideal clock, OpenSTA counts the partitions'
# internal clock latency into no launch and against every capture, so paths into the
# partitions read hundreds of picoseconds worse than they are. Repair follows the tree.
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree
# top_htree.tcl builds the core clock's H-tree and roots the spine's local trees, which the
# tree builder completes. The SDC is read again once the tree is built, and timing is
# repaired only after that.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_htree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_cts.tcl
export FLOW_SDC = $(PROJECT_ROOT)/flow/row_updater/cts.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Repair hold with 10 ps in hand for the difference between the flow's parasitics and
# sign-off's extraction (the partition missed by 1.8 ps with 5 ps in run partition-route-1).
export HOLD_SLACK_MARGIN = 10
# The partition's registers are clocked 240 ps after its clock pin at SS on average (mean
# over its registers with its routed parasitics, run partition-route-2, flow/targets.mk), so
# the spine's groups are padded to meet them.
export TOP_PARTITION_LATENCY_PS = 240

# Routing
# Global routing estimates wires with RC fitted to the extraction. The H-tree gets its own
# guides on M7 and M6 before detailed routing, since the global router gives every clock
# net one layer range.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_htree_route.tcl

# Final report and GDS: the partitions' layout comes from the routed partition.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/update_partition/results/asap7/update_partition/base/6_final.gds
# The partitions' GDS holds the kit's fakeregfile as an empty cell, since it has no layout.
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_report_rc.tcl
