# pur_group: one channel group partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 25,000 cells
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Partition outline, fixed at RTL freeze: 1,966.56 x 506.52 um
[[goal]]
figure = "die_area_um2"
max = 996102

# Half of the 3% static drop budget, the top keeps the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
