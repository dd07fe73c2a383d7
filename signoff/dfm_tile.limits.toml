# dfm_tile: limits of the array tile, from the specification

kind = "block"
kit = "asap7"
cells = 42000                      # twice the tile estimate of 21,000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Layers and supply
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.5                  # the tile's share of 3%; the top has the other 1.5%

# Outline at RTL freeze: the tile's cells at 56% and a ratio of 2.3 give
# 40.932 x 92.34 um (3,779.7 um2); the bound adds grid rounding
[[goal]]
figure = "die_area_um2"
max = 3785.0
