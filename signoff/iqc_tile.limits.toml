kind = "block"
kit = "asap7"
cells = 56000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
# static drop, 3% a rail in all: 0.6% inside a tile and 2.4% in the top grid
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline: 1:2 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 14840
