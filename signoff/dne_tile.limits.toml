kind = "block"
kit = "asap7"
cells = 48000                  # twice the tile's estimate of 24,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]
