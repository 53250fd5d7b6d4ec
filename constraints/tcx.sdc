# clocks
# axi_clk is divided from the same source as core_clk, so both rise together at 0
if {$mode eq "scan"} {
    set core_period 10000
    set axi_period 10000
    set rx_period 10000
} else {
    set core_period 1000
    set axi_period 2000
    set rx_period 999.7
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach channel {0 1 2 3} {
    create_clock -name rx_clk$channel -period $rx_period [get_ports rx_clk$channel]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 60 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# the register files have a typical view only, so they take twice the derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test mode
# test_mode holds every clock gate open in scan shift and is tied low in function
if {$mode eq "scan"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set core_scan_inputs [get_ports {test_mode scan_en}]
set core_scan_outputs {}
set axi_scan_inputs [get_ports {scan_in[55]}]
set axi_scan_outputs [get_ports {scan_out[55]}]
foreach bit {48 49 50 51 52 53 54} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}

# each partition takes scan bits 12n to 12n+11, its four rx chains first
foreach channel {0 1 2 3} {
    set rx_edge($channel) [at_mean_arrival rx_clk$channel]
    set rx_inputs($channel) [get_ports "rx${channel}_data\[*\] rx${channel}_flags\[*\] rx${channel}_valid"]
    set rx_scan_inputs($channel) {}
    set rx_scan_outputs($channel) {}
    for {set bit [expr {12 * $channel}]} {$bit < 12 * $channel + 12} {incr bit} {
        if {$bit < 12 * $channel + 4} {
            lappend rx_scan_inputs($channel) [get_ports "scan_in\[$bit\]"]
            lappend rx_scan_outputs($channel) [get_ports "scan_out\[$bit\]"]
        } else {
            lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
            lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
        }
    }
}

if {$mode eq "scan"} {
    foreach channel {0 1 2 3} {
        set_input_delay {*}$rx_edge($channel) -max 4000 [concat $rx_inputs($channel) $rx_scan_inputs($channel)]
        set_input_delay {*}$rx_edge($channel) -min 0 [concat $rx_inputs($channel) $rx_scan_inputs($channel)]
        set_output_delay {*}$rx_edge($channel) -max 4000 $rx_scan_outputs($channel)
        set_output_delay {*}$rx_edge($channel) -min 0 $rx_scan_outputs($channel)
    }
    set core_inputs [concat [get_ports {rec_ready ts_value[*]}] $core_scan_inputs]
    set core_outputs [concat [get_ports {rec_data[*] rec_valid}] $core_scan_outputs]
    set_input_delay {*}$core_edge -max 4000 $core_inputs
    set_input_delay {*}$core_edge -min 0 $core_inputs
    set_output_delay {*}$core_edge -max 4000 $core_outputs
    set_output_delay {*}$core_edge -min 0 $core_outputs
    set_input_delay {*}$axi_edge -max 4000 [concat $axi_inputs $axi_scan_inputs]
    set_input_delay {*}$axi_edge -min 0 [concat $axi_inputs $axi_scan_inputs]
    set_output_delay {*}$axi_edge -max 4000 [concat $axi_outputs $axi_scan_outputs]
    set_output_delay {*}$axi_edge -min 0 [concat $axi_outputs $axi_scan_outputs]
} else {
    # capture streams, at the pin against their forwarded clocks
    foreach channel {0 1 2 3} {
        set_input_delay -clock rx_clk$channel -max 450 $rx_inputs($channel)
        set_input_delay -clock rx_clk$channel -min 250 $rx_inputs($channel)
    }

    # record output
    set_output_delay {*}$core_edge -max 400 [get_ports {rec_data[*] rec_valid}]
    set_output_delay {*}$core_edge -min 0 [get_ports {rec_data[*] rec_valid}]
    set_input_delay {*}$core_edge -max 450 [get_ports rec_ready]
    set_input_delay {*}$core_edge -min 0 [get_ports rec_ready]

    # register block
    set_input_delay {*}$axi_edge -max 1000 $axi_inputs
    set_input_delay {*}$axi_edge -min 0 $axi_inputs
    set_output_delay {*}$axi_edge -max 1000 $axi_outputs
    set_output_delay {*}$axi_edge -min 0 $axi_outputs

    # time base
    set_input_delay {*}$core_edge -max 550 [get_ports {ts_value[*]}]
    set_input_delay {*}$core_edge -min 0 [get_ports {ts_value[*]}]

    # test ports
    foreach channel {0 1 2 3} {
        set_input_delay {*}$rx_edge($channel) -max 400 $rx_scan_inputs($channel)
        set_input_delay {*}$rx_edge($channel) -min 0 $rx_scan_inputs($channel)
        set_output_delay {*}$rx_edge($channel) -max 400 $rx_scan_outputs($channel)
        set_output_delay {*}$rx_edge($channel) -min 0 $rx_scan_outputs($channel)
    }
    set_input_delay {*}$core_edge -max 400 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0 $core_scan_inputs
    set_output_delay {*}$core_edge -max 400 $core_scan_outputs
    set_output_delay {*}$core_edge -min 0 $core_scan_outputs
    set_input_delay {*}$axi_edge -max 800 $axi_scan_inputs
    set_input_delay {*}$axi_edge -min 0 $axi_scan_inputs
    set_output_delay {*}$axi_edge -max 800 $axi_scan_outputs
    set_output_delay {*}$axi_edge -min 0 $axi_scan_outputs
}

# asynchronous resets
# core_rst_n and axi_rst_n are asynchronous and reach only the reset synchronizers of their own clocks.
# The bound keeps their removal paths short. The input delays of 0 only name the launching domains, so
# that no endpoint behind a reset reads as unconstrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
foreach channel {0 1 2 3} {
    set_input_delay 0 -clock rx_clk$channel [get_ports rx${channel}_rst_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Each rx reset goes straight to its partition, which synchronizes it on both sides of the EB.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
set_false_path -hold -from [get_ports {rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
