set hard_blocks {tcx_ch}

# floorplan
set utilization 0.53
set die_margin 1.08
set macro_halo 2.16
set macro_channel 6.48
set partition_channel 8.1
set buffer_strip 4.32
set spine_width 10.8
set pin_sides {
    top {s_axi_* ts_value* core_clk axi_clk core_rst_n axi_rst_n}
    bottom {test_mode scan_en scan_in* scan_out*}
}
set pin_layers {M4 M5}
set max_layer M7

# power grid
set supply_pin_layer M7
set strap_pitch 5.4
# M7 straps every 5.4 um: at 10.8 um, M6 carried about 0.85 of the 2.04% drop in sign-off, between the M7
# straps and the partitions' M6 supply pins and the register files' straps (ideal-M6 analysis of that run)
set top_strap_pitch 5.4
# the grid stage's M7 straps: the first VSS strap's centre past the core edge, and VSS to VDD centre
set top_strap_offset 1.0
set top_strap_pair 0.768

# placement
set place_density 0.62

# capture inputs held from 0 ps in scan shift
set scan_hold_inputs {
    rx_clk0 {rx0_data[*] rx0_flags[*] rx0_valid}
    rx_clk1 {rx1_data[*] rx1_flags[*] rx1_valid}
    rx_clk2 {rx2_data[*] rx2_flags[*] rx2_valid}
    rx_clk3 {rx3_data[*] rx3_flags[*] rx3_valid}
}

# scan chains by clock, and the scan_in bits that start them
set scan_chains {
    core_clk {48 49 50 51 52 53 54}
    axi_clk {55}
}
# the top's own chains end on the south edge, beside its other scan pins
set scan_sides {
    core_clk bottom
    axi_clk bottom
}
set scan_band 2.16
set scan_chain_limit 800
