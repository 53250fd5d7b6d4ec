# TCX-CH channel partition, placed four times in the top
kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

[limits]
# half of the 3% static drop budget, the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0

# 1.0 GHz plus 300 ppm
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9997

# scan shift on every clock pin
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# outline at the RTL freeze: 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12872
