kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# outline fixed at RTL freeze: 443.44 x 443.36 um at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 196604
