# pur_top: neighbor-sum tree, event path, spectrum, livetime and configuration around four pur_group partitions
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 28,000 cells of the top's own logic
cells = 56000

# Longest bound on an asynchronous reset input
[timing]
max_delay_ns = 6.666

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# ADC bank beside the west edge
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# Readout serializer across a channel
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

# Tester budget for scan shift at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained accepted-event rate, one event per four core cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 248

# Whole outline, SRAMs included, fixed at RTL freeze: 3,326.40 x 2,079.00 um
[[goal]]
figure = "die_area_um2"
max = 6915586

# Half of the 3% static drop budget, the partitions keep the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"
