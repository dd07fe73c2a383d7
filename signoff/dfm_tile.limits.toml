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
