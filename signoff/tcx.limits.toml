# Sapele-TCX top level with four TCX-CH partitions
kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own
cells = 30000

[limits]
# half of the 3% static drop budget, each partition takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "axi_clk"
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0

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

# capture streams, timed at the pin against their forwarded rx clock
[[timing.port]]
name = ["rx*_data*", "rx*_flags*", "rx*_valid"]
modes = ["func"]
input_ns = [0.25, 0.45]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# record output to the trace memory controller
[[timing.port]]
name = ["rec_data*", "rec_valid"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

# register block on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# time base
[[timing.port]]
name = "ts_value*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_beats_per_kcycle"
min = 998

# outline at the RTL freeze: 53% starting utilization, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 112652
