kind = "block"
kit = "asap7"
# planned size, corrected from the first synthesis of the frozen RTL (87,612
# cells: the regressor's Farrow interpolators and the 32 gradient multipliers)
cells = 88000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[limits]
# static drop, 3% a rail in all: 2.4% in the top grid and 0.6% inside a tile
ir_drop_pct = 2.4

[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_rail_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline: 4:1, with the eight tiles in one row
[[goal]]
figure = "die_area_um2"
max = 201900
