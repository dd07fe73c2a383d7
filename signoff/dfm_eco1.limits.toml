# dfm_eco1: limits of the top level after ECO 1, the same as the top's, from the specification

kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

# Core clock 1.06 GHz, ring clock 200 MHz; scan shift runs both at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets by interface
[[timing.port]]
name = ["op_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Layers and supply
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 1.5                  # the top's share of 3%; the tile has the other 1.5%

# Sustained workload: results per 100 cycles with the result port always ready
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Outline at RTL freeze: eight tiles at 56% and the top's own logic at 54%
# give a die of 454.194 x 104.22 um (47,336 um2); the bound adds grid rounding
[[goal]]
figure = "die_area_um2"
max = 47400.0
