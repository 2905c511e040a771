include = "signoff/update_partition.limits.toml"
# The partition of release 1.2: the released partition with its spare cells (eco/spares.mk,
# make spares-partition)
design = "designs/update_partition.json"

[files]
synth = "build/flow/update_partition/results/asap7/update_partition/base/1_2_yosys.v"
odb = "build/flow/update_partition/results/asap7/update_partition/spares/6_final.odb"
gds = "build/flow/update_partition/results/asap7/update_partition/spares/6_final.gds"

# The released partition (release 1.0) is the start. The spares are added in the fill, and
# no cell of the release moves.
[frozen]
start = "build/flow/update_partition/results/asap7/update_partition/base/6_final.odb"
# clock_tree and logic are not kept: sign-off counts each spare flop as a register added to
# the logic and a sink added to the clock tree (72 changes in each on the partition's first
# sign-off), although its clock is tied low.
keep = ["pins", "pin_order", "outline", "placement"]

# Sign-off reads the budgets of release 1.1. The flow's constraints keep those of release
# 1.0, from which the partition was built.
[[mode]]
name = "func"
sdc = ["constraints/update_partition.func.signoff.sdc", "constraints/update_partition.clock.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/update_partition.shift.signoff.sdc", "constraints/update_partition.clock.sdc"]

# The kit's fakeregfile model has other pins than its LEF, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Port budgets: every spine-side port has 0.667 ns outside the partition, and the scan
# ports 3 ns of the shift period. The spine delivers scan_in at least 15 ps after the mean
# arrival, which the first scan flop's hold needs.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.015, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.015, 0.667]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test_mode reaches the partition for the scan plan, but the partition has no reset
# synchronizer to bypass and no other use for it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets are synchronous and need no test bypass"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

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

[[coverage.exclude]]
module = "ahb_slave"
text = ["return REG_"]
reason = "word_index is called only with generate indices and is folded at elaboration, so it never runs; the top level already sets it aside as a constant function"

# Targets of the stage, set from the plan (Plan, Spare cells) before its run: 72 clusters of
# 16 cells; no cell of the release removed or moved; the 144 tie nets and the 39 nets whose
# wires the spares displace routed, and no other net.
[[goal]]
figure = "cells_added"
min = 1152
max = 1152

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 183
