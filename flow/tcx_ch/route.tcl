# global routing
set clock_min_layer M5
set route_adjustment 0.25
set route_hold_margin 5
# Setup margin of the repair on global routes. Repaired to +3.1 to +5.2 ps there, the partition's routed
# extraction read 14.2 to 23.0 ps less (release 1.1's route -14.8 ps, ch-route-14 -9.0 ps, ch-route-15
# -17.8 ps), and an ECO round that has to resize two hundred cells tends to stop on DRT-1231. The repair
# therefore aims 20 ps above zero here (15 ps in its pass after hold repair), leaving the ECO a few ps.
set route_setup_margin 20
set route_repair_rounds 2

# clock balance on global routes (flow/lib/route.tcl): the level-5 subtrees of the gated tree are padded
# towards the sink-weighted 80th percentile of their means, and each last pad then takes the size of the
# trim cells that lands nearest; a BUFx4 pad took 22 ps there. With the root
# split, that took the flip-flops from 208.9-280.8 ps to 233.1-276.7 ps on global routes. Leaves are not
# padded: a pad ahead of a leaf routes its parent net again, and on this partition that delayed the parent's
# far leaves from 276.7 to 286.6 ps while the earliest leaves came only from 233.1 to 239.4 ps (run record
# of region R). The ungated flip-flops' root is left as the clock stage padded it: two route-stage pads put
# those eight flip-flops at 261.5 ps extracted, above every gated one (256.4 ps; ch-final-11, flat with
# top-final-7's top), where the clock stage's pads alone had left them 10.7 ps below the gated mean in
# release 1.1; they are brought to the gated flip-flops at the first ECO round instead (below).
if {$clock_tree_balance} {
set clock_balance {patterns {*gated_clk} quantile 0.8 pad_delay 22
    cell BUFx4_ASAP7_75t_SL prefix clock_balance
    trim {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
        BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}}
}

# ungated flip-flops at the first ECO round (flow/lib/eco.tcl)
# The eight ungated flip-flops are padded at the clock stage to the gated flip-flops' mean on the placement
# estimate, and once routed and extracted they come about 30 ps ahead of the gated ones: 355.4 to 357.6 ps
# flat with the top, against 366.7 to 407.7 ps for the gated flip-flops and region R's 390 +/- 25 ps (scratch
# top on the derated views, runs ch-final-13 and top-final-10; release 1.2 the same). Their pad chain is
# therefore brought to the middle of the gated flip-flops' arrivals on the routed database's extraction, by
# whole pads and the last pad's size, as the top does with its regions (flow/tcx/route.tcl).
set ungated_pad_cell BUFx4_ASAP7_75t_SL
set ungated_pad_delay 22
set ungated_trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
proc eco_clock_regions {} {
    global ungated_pad_cell ungated_pad_delay ungated_trim_cells
    set block [ord::get_db_block]
    set ungated_net [$block findNet clock_ungated_net]
    set gate [lindex [get_cells -hierarchical *u_icg] 0]
    if {$ungated_net eq "NULL" || $gate eq ""} {
        error "clock regions: no ungated clock net or no clock gate"
    }
    set gated_net [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
    retrim_region_pads [list [list ungated $ungated_net clock_pad_ungated]] [mid_arrival [sinks_below $gated_net]] \
        $ungated_pad_cell $ungated_pad_delay $ungated_trim_cells
}

