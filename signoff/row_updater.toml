include = "signoff/row_updater.limits.toml"
design = "design.json"

[files]
synth = "build/flow/row_updater/results/asap7/row_updater/base/1_synth.v"
odb = "build/flow/row_updater/results/asap7/row_updater/base/6_final.odb"
gds = "build/flow/row_updater/results/asap7/row_updater/base/6_final.gds"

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

[[macro]]
name = "update_partition"
lef = "build/flow/update_partition/views/update_partition.lef"
gds = "build/flow/update_partition/results/asap7/update_partition/base/6_final.gds"
lib = { slow = "build/flow/update_partition/views/update_partition_SS.lib", fast = "build/flow/update_partition/views/update_partition_FF.lib", typical = "build/flow/update_partition/views/update_partition_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
