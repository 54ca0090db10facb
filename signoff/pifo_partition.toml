include = "signoff/pifo_partition.limits.toml"
design = "designs/pifo_partition.json"
patience = 3

[files]
synth = "build/flow/pifo_partition/synth.v"
odb = "build/flow/pifo_partition/final.odb"
gds = "build/flow/pifo_partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pifo_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pifo_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/pifo_partition_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
