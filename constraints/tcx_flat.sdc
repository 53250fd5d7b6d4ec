# partition crossings
# The partition's own exceptions name its rx_clk, which is rx_clk0 to rx_clk3 at the top, so they are
# restated here for each copy, for flat timing only. Their reasons are those of the partition's constraints.
foreach channel {0 1 2 3} {
    set synchronizers [get_pins -of_objects [get_cells u_ch$channel/*sync_stage1*] -filter "lib_pin_name == D"]
    set buffer_entries [get_cells u_ch$channel/*elastic_buffer.entry*]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$channel] -to $synchronizers
    set_false_path -hold -from [get_clocks rx_clk$channel] -to $synchronizers
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizers
    set_false_path -hold -from [get_clocks core_clk] -to $synchronizers
    set_max_delay 1000 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
    set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]
}
