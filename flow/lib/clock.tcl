source flow/lib/common.tcl

open_stage 5_place
restrict_cells
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
estimate_parasitics -placement

source flow/$level/clock.tcl

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/$stage.latency.rpt
report_clock_skew -setup -digits 1 > $build_dir/reports/$stage.skew.rpt
report_cts -out_file $build_dir/reports/$stage.cts.rpt
global_connect
report_stage
save_stage
