include = "signoff/row_updater.limits.toml"
# The top of release 1.3: the top of release 1.2 with the CTRL wait of the register slave
# made in metal from its spare cells (eco/ctrl_wait.mk, make ctrl-top), holding the partition
# of release 1.2. Its design is the copy of the sources that make ctrl-src patches with the
# ERROR response and the CTRL wait.
design = "build/ctrl_wait/design.json"
# The top holds about 110,000 placed cells with its partitions: give every tool three times
# its usual time.
patience = 3

[files]
synth = "build/ctrl_wait/synth/results/asap7/row_updater/base/1_2_yosys.v"
odb = "build/flow/row_updater/results/asap7/row_updater/ctrl_wait/6_final.odb"
gds = "build/flow/row_updater/results/asap7/row_updater/ctrl_wait/6_final.gds"

# The top of release 1.2 is the start. The change is made in metal: spare cells are joined
# to the logic, and no cell is added, removed, moved or resized.
[frozen]
start = "build/flow/row_updater/results/asap7/row_updater/spares/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/row_updater.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/row_updater.shift.sdc"]

# The kit's fakeregfile model has other pins than its LEF, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The partition of release 1.2, with its spares, and its own sign-off run
[[macro]]
name = "update_partition"
lef = "build/flow/update_partition/views_spares/update_partition.lef"
gds = "build/flow/update_partition/results/asap7/update_partition/spares/6_final.gds"
lib = { slow = "build/flow/update_partition/views_spares/update_partition_WC.lib", fast = "build/flow/update_partition/views_spares/update_partition_BC.lib", typical = "build/flow/update_partition/views_spares/update_partition_TC.lib" }
report = "build/signoff/update_partition_spares/report.json"

# Port budgets that the specification's limits leave open: the functional ports in shift,
# the scan ports in functional operation, and the clock, reset and test inputs. Each repeats
# the budget that the constraints give.
[[timing.port]]
name = "rin*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rout*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

# The resets are asynchronous and bounded by set_max_delay, so they have no outside budget.
[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Mutants are drawn from the configuration crossing, which this release changes, and, as for
# release 1.1, from the register slave and the top's own glue, which sign-off cannot keep.
# Every other module that the top instantiates is that of release 1.0, whose configuration
# draws its mutants; modules below these are kept with them.
[[mutants.keep]]
module = "clock_gate"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "dispatcher"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "merge"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "north_output"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "south_input"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "status_crossing"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

[[mutants.keep]]
module = "update_partition"
reason = "unchanged since release 1.0, whose configuration (signoff/row_updater.toml) draws its mutants"

# Coverage exclusions, for code that no input sequence reaches
[[coverage.exclude]]
module = "config_crossing"
text = ["default: begin"]
reason = "state_q is reset to WAIT_ACK_LOW and every arm assigns one of the three used codes, so the fourth code never occurs"

[[coverage.exclude]]
module = "status_crossing"
text = ["default: begin"]
reason = "state_q is reset to WAIT_ACK_LOW and every arm assigns one of the three used codes, so the fourth code never occurs"

[[coverage.exclude]]
module = "fp32_mul_round"
text = ["assign result = (low_rounded[48] | low_rounded[47])"]
reason = "the rounding carry into bit 48 needs a significand product of at least 2^48 - 2^23, but two 24-bit significands give at most (2^24 - 1)^2 = 2^48 - 2^25 + 1"

[[coverage.exclude]]
module = "fp32_add"
text = ["assign low_result = fixed ? fixed_result : (low_underflow"]
reason = "low_underflow needs a far-path subtraction whose larger exponent field is 1, but the far path is taken only when the fields differ by two or more and a non-zero operand has a field of at least 1"

[[coverage.exclude]]
module = "row_table"
text = ["if (valid[i] & valid[j] & (tables[i] == tables[j])"]
reason = "helper of the assertion below it, true only if two valid entries hold the same table and row ID, which the assertion rules out"

[[coverage.exclude]]
module = "event_counter"
text = ["if (increment & low_full_q) begin"]
reason = "the upper half first counts after 65,536 events of one counter, over 8 million core_clk cycles of rows on one channel, far beyond a bench run"

# Ports that the register slave leaves unread or holds constant (the interface, AHB-Lite slave)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a word access, so the two low address bits and the size are not decoded, and NONSEQ and SEQ both start a transfer, so only htrans[1] is read"


# Clock-domain crossings between core_clk and fabric_clk (the plan, Clocking)
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge_q", "u_config_crossing.core_ready_q", "u_config_crossing.request_q", "u_status_crossing.acknowledge_q", "u_status_crossing.request_q"]
reason = "four-phase request and acknowledge flags of the configuration and status crossings, each through a two-stage synchronizer (sync_2ff)"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.holding_q"]
to = ["u_config_crossing.set0_q", "u_config_crossing.set1_q"]
reason = "the fabric-side holding set stays stable from the request until the acknowledge; the core sets load it through clock gates enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.snapshot_q"]
to = ["u_status_crossing.status_q"]
reason = "the core-side snapshot stays stable from the request until the acknowledge; the fabric status register loads it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1_q", "u_fabric_reset_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer on fabric_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the tester drives the registers' resets directly and holds them inactive while it shifts"

# Targets of the stage, set from the change before its run: no cell added, removed, moved or
# resized; the four nets of the new logic, the five nets that gain or lose a load (the idle
# state, pending, seen, holding-valid and core-ready) and at most the two tie nets of the
# cluster routed, and no other net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11
