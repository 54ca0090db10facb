kind = "block"
kit = "asap7"
cells = 46000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.1199
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
corner = "SS"
