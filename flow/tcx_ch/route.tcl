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
# release 1.1.
if {$clock_tree_balance} {
set clock_balance {patterns {*gated_clk} quantile 0.8 pad_delay 22
    cell BUFx4_ASAP7_75t_SL prefix clock_balance
    trim {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
        BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}}
}
