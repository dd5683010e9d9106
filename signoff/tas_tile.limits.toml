kind = "block"
kit = "asap7"

cells = 52000

[limits]
# the tile's share of the 2% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# outline at RTL freeze: 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5900
