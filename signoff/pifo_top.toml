include = "signoff/pifo_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/pifo_top/synth.v"
odb = "build/flow/pifo_top/final.odb"
gds = "build/flow/pifo_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pifo_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pifo_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/pifo_top_capture.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "pifo_partition"
lef = "build/flow/pifo_partition/views/pifo_partition.lef"
gds = "build/flow/pifo_partition/final.gds"
lib = { slow = "build/flow/pifo_partition/views/pifo_partition_ss.lib", fast = "build/flow/pifo_partition/views/pifo_partition_ff.lib", typical = "build/flow/pifo_partition/views/pifo_partition_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
