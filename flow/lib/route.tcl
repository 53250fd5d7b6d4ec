source flow/lib/common.tcl
source flow/lib/clock_tree.tcl

# both corners, so that hold is repaired at FF while setup is repaired at SS
define_corners SS FF
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build_dir/6_clock.odb
set ::clock_tree_built 1
read_constraints func
source flow/$level/route.tcl
restrict_cells
set_routing_layers -signal M2-$max_layer -clock $clock_min_layer-$max_layer

# global route
# a stage that overflows stops here, before the detailed router spends an hour on it
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
global_route -congestion_report_file $build_dir/reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing

# clock balance on global routes
# The global routes show the detours that the placement estimate misses, such as the runs round and over the
# register files. Subtrees more than half a pad ahead of the target (a quantile of the subtrees' means) are
# padded at their input, each last pad taking the size that lands nearest the target; where the level asks,
# leaves a whole pad or more ahead of it and flip-flops hung straight on branch nets follow. The pads are
# routed incrementally before any repair.
if {[info exists clock_balance]} {
    set sinks [clock_sink_pins core_clk]
    proc report_balance {when} {
        lassign [arrival_spread $::sinks] earliest latest
        puts [format "stage %s: core_clk flip-flops on global routes %s: %.1f to %.1f ps, mean %.1f" $::stage $when $earliest $latest \
            [mean_arrival $::sinks]]
    }
    report_balance "before balance"
    set units {}
    foreach pattern [dict get $clock_balance patterns] {
        lappend units {*}[leaf_parents $pattern]
    }
    global_route -start_incremental
    set pads [pad_early_subtrees $units [dict get $clock_balance quantile] [dict get $clock_balance pad_delay] \
        [dict get $clock_balance cell] [dict get $clock_balance prefix]]
    restrict_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/$stage.congestion_balance.rpt
    estimate_parasitics -global_routing
    report_balance "with [llength $pads] subtrees padded towards [format %.1f $subtree_target] ps"
    trim_subtree_pads $pads $subtree_target [dict get $clock_balance trim]
    report_balance "with the subtrees' last pads trimmed"
    if {[dict exists $clock_balance leaf_pattern]} {
        set leaves [lmap {name leaf} [tree_leaves [dict get $clock_balance leaf_pattern]] {dict get $leaf inst}]
        global_route -start_incremental
        set pads [pad_early_subtrees $leaves 0 [dict get $clock_balance pad_delay] [dict get $clock_balance cell] \
            [dict get $clock_balance prefix]_leaf 1.0 $subtree_target]
        restrict_cells
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/reports/$stage.congestion_balance_leaves.rpt
        estimate_parasitics -global_routing
        report_balance "with [llength $pads] leaves padded"
        trim_subtree_pads $pads $subtree_target [dict get $clock_balance trim]
        report_balance "with the leaves' last pads trimmed"
    }
    if {[dict exists $clock_balance branch_flops]} {
        global_route -start_incremental
        set count [pad_early_branch_flops [dict get $clock_balance branch_flops] $subtree_target [dict get $clock_balance pad_delay] \
            [dict get $clock_balance cell] [dict get $clock_balance prefix]_flop]
        restrict_cells
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/reports/$stage.congestion_balance_flops.rpt
        estimate_parasitics -global_routing
        report_balance "with $count pads ahead of flip-flops on branch nets"
    }
    # Pads made by the database left the estimator inconsistent for the repair that follows (EST-0104 in
    # repair_design); estimating once on placement and again on the global routes resets it.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    report_balance "balanced"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/${stage}_before_repair.setup.rpt

# repair against the routed wires
# Cells that repair changes are routed again incrementally, and a second round repairs what the new routes
# moved. Repair keeps every buffer, because removing one during an incremental route underflowed the
# router's edge usage (GRT-0229, usage 65535).
for {set round 0} {$round < $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design
    free_slvt
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_buffer_removal
    # hold repair may not spend setup slack: on a repair round's estimate, hold buffers once took 180 ps
    # from a partition output's setup; what hold repair leaves here goes to the ECO stage's extraction
    repair_timing -hold -hold_margin $route_hold_margin -skip_buffer_removal
    repair_timing -setup -setup_margin [expr {$route_setup_margin - 5}] -skip_buffer_removal
    restrict_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/$stage.congestion_repair$round.rpt
    estimate_parasitics -global_routing
    puts [format "stage %s: repair round %d wns %.1f hold %.1f" $stage $round [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_stage
write_db $build_dir/${stage}_global.odb

# filler before detailed routing, so that the router sees every row filled
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

detailed_route \
    -output_drc $build_dir/reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1

# the router's own count of what it left
set violations 0
if {[file exists $build_dir/reports/$stage.drc.rpt]} {
    set report [open $build_dir/reports/$stage.drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
puts "stage $stage: router violations $violations"
save_stage
