# Update partition

export PLATFORM = asap7
export DESIGN_NAME = update_partition
export DESIGN_NICKNAME = update_partition

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/update_partition/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Libraries and corners
# LVT gives the flops and clock buffers; SLVT is kept for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the timing views.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The reciprocal square root seed table is a 256 x 25 bit ROM, which maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# Until the outline is frozen, partition_outline.tcl sizes it from the netlist.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/partition_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/partition_macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/partition_pdn.tcl

# Placement
export SCAN_CHAINS = core_clk:0,1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/partition_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
# Stop the routability rounds at a weighted congestion of 1.10. In the first full run they
# stalled at 1.08 for six rounds of a minute each and inflated no cell.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.10
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl
# Repair slew and capacitance with 20% in hand: run partition-route-1 met the 320 ps limit
# on global-route parasitics and read 360 ps on one 105-pin net after detailed routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Clock tree
# The SDC is read again once the tree is built, so that the port budgets follow it, and
# timing is repaired only after that.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/partition_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/partition_post_cts.tcl
export FLOW_SDC = $(PROJECT_ROOT)/flow/update_partition/cts.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Run partition-route-1 repaired hold with a margin of 5 ps at global route and missed by
# 1.8 ps at FF in sign-off's extraction; hold inside a partition also reads 4 to 6 ps worse
# in flat timing than alone. 12 ps covers both.
export HOLD_SLACK_MARGIN = 12

# Routing and finishing
# The kit's fakeregfile has no layout, so the merge gets an empty cell for it.
export GDS_ALLOW_EMPTY = fakeregfile.*
