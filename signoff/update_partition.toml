include = "signoff/update_partition.limits.toml"
design = "designs/update_partition.json"

[files]
synth = "build/flow/update_partition/results/asap7/update_partition/base/1_synth.v"
odb = "build/flow/update_partition/results/asap7/update_partition/base/6_final.odb"
gds = "build/flow/update_partition/results/asap7/update_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/update_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/update_partition.shift.sdc"]

# The kit's fakeregfile model has other pins than its LEF, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
