# clocks
if {$mode eq "scan"} {
    set core_period 10000
    set rx_period 10000
} else {
    set core_period 1000
    set rx_period 999.7
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# the register files have a typical view only, so they take twice the derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test mode
# test_mode holds the clock gate open in scan shift and is tied low in function
if {$mode eq "scan"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# the abstract views are written without the driver, which the timing model would add to every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rx_edge [at_mean_arrival rx_clk]

set rx_inputs [get_ports {rx_data[*] rx_flags[*] rx_valid}]
set core_inputs [get_ports {core_rst resync cfg_*}]
set core_outputs [get_ports {out_data[*] out_valid resync_ack active evt_*}]

# scan bits 0 to 3 are the rx chains, 4 to 11 the core chains
set rx_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_scan_inputs [get_ports {test_mode scan_en scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

if {$mode eq "scan"} {
    set_input_delay {*}$rx_edge -max 4000 [concat $rx_inputs $rx_scan_inputs]
    set_input_delay {*}$rx_edge -min 0 [concat $rx_inputs $rx_scan_inputs]
    set_output_delay {*}$rx_edge -max 4000 $rx_scan_outputs
    set_output_delay {*}$rx_edge -min 0 $rx_scan_outputs
    set_input_delay {*}$core_edge -max 4000 [concat $core_inputs $core_scan_inputs]
    set_input_delay {*}$core_edge -min 0 [concat $core_inputs $core_scan_inputs]
    set_output_delay {*}$core_edge -max 4000 [concat $core_outputs $core_scan_outputs]
    set_output_delay {*}$core_edge -min 0 [concat $core_outputs $core_scan_outputs]
} else {
    # capture stream, at the pin against its forwarded clock
    set_input_delay -clock rx_clk -max 450 $rx_inputs
    set_input_delay -clock rx_clk -min 250 $rx_inputs

    # from top registers
    # the register block that drives cfg_* sits up to 200 um away under the top's north pins
    set_input_delay {*}$core_edge -max 400 $core_inputs
    set_input_delay {*}$core_edge -min 0 $core_inputs

    # to the staging
    # these outputs leave registers at the east edge, so the top keeps 700 ps of the cycle
    set_output_delay {*}$core_edge -max 700 $core_outputs
    set_output_delay {*}$core_edge -min 0 $core_outputs

    # test ports
    set_input_delay {*}$rx_edge -max 400 $rx_scan_inputs
    set_input_delay {*}$rx_edge -min 0 $rx_scan_inputs
    set_output_delay {*}$rx_edge -max 400 $rx_scan_outputs
    set_output_delay {*}$rx_edge -min 0 $rx_scan_outputs
    set_input_delay {*}$core_edge -max 400 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0 $core_scan_inputs
    set_output_delay {*}$core_edge -max 400 $core_scan_outputs
    set_output_delay {*}$core_edge -min 0 $core_scan_outputs
}

# clock crossings
# only the D pins of the first stages, so that scan shift into a synchronizer keeps its own checks
set synchronizers [get_pins -of_objects [get_cells -hierarchical *sync_stage1*] -filter "lib_pin_name == D"]
set buffer_entries [get_cells -hierarchical *elastic_buffer.entry*]

# The write pointer (Gray) and the stop acknowledgement cross from the rx side into two-flop synchronizers
# on core_clk. One period keeps the pointer bits within one core cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to $synchronizers
set_false_path -hold -from [get_clocks rx_clk] -to $synchronizers

# The read pointer (Gray), the flush request and the capture enable cross from core_clk into
# synchronizers on rx_clk, under the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $synchronizers

# An EB entry is read on core_clk two or more core cycles after its write, once the synchronized write
# pointer shows it. One period keeps the word settled well inside that window.
set_max_delay 1000 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]

# rx_rst_n is asynchronous. It reaches only the rx reset synchronizer and the core-side synchronizer that
# reports it, so it is bounded like the other crossings. Its input delay of 0 only names the launching
# domain, so that no endpoint behind it reads as unconstrained.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
