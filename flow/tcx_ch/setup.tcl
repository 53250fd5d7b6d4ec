set hard_blocks {}

# floorplan
set utilization 0.53
set die_margin 1.08
set macro_halo 2.16
set macro_channel 6.48
set macro_routing_margin 5.4
set dictionary_center 0.5
set gate_offset 2.16
set bank_macros {
    0 {*g_bank*\[0*.u_macro}
    1 {*g_bank*\[1*.u_macro}
}
set pin_sides {
    left {rx_clk rx_rst_n rx_data* rx_flags* rx_valid}
    right {core_clk core_rst out_data* out_valid resync resync_ack active cfg_* evt_*}
    bottom {test_mode scan_en scan_in* scan_out*}
}
set pin_layers {M4 M5}
set max_layer M6

# power grid
set supply_pin_layer M6
set strap_pitch 5.4

# placement
set place_density 0.62

# clock tree balance: the tree's root split in two halves at the clock stage, and the subtrees padded on
# global routes at the route stage (run record of region R). On that tree the routed partition read -9.0 ps
# of setup and an ECO round with clones ended at -32.4 ps (runs ch-eco-12, ch-eco2-12); with setup repaired
# by sizing alone its two rounds ended at +2.9 ps, and sign-off passed on a scratch build (ch-final-11,
# gated flip-flops 215.2 to 256.4 ps against 212.7 to 275.5 ps in release 1.1). 0 builds release 1.1's tree.
set clock_tree_balance 1

# capture inputs held from 0 ps in scan shift
set scan_hold_inputs {rx_clk {rx_data[*] rx_flags[*] rx_valid}}

# scan chains by clock, and the scan_in bits that start them
set scan_chains {
    rx_clk {0 1 2 3}
    core_clk {4 5 6 7 8 9 10 11}
}
# the edge where each clock's chains begin and end: the rx chains beside the rx pins, the core chains facing
# the top's spine
set scan_sides {
    rx_clk left
    core_clk right
}
set scan_band 2.16
set scan_chain_limit 800
