source flow/lib/common.tcl

set eco_hold_margin 5

# The repair round is off. On the routed partition its detailed route reported broken connectivity on
# nets that repair had not touched and then crashed (signal 11), so this stage only extracts and reports.
set eco_repair 0

# both corners, timed on wires extracted from the detailed routes
define_corners SS FF
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build_dir/7_route.odb

# the routed database is kept as it is until a repair changes it, because extraction drops the router's
# patches from the session's wires
write_db $build_dir/$stage.odb

set ::clock_tree_built 1
read_constraints func
restrict_cells
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "stage %s: routed wns %.1f hold %.1f" $stage $setup $hold]

# repair round
# Only cells that repair adds or resizes move, and only their nets are routed again. The rows are filled
# again afterwards.
if {$eco_repair && ($setup < 0 || $hold < 0)} {
    remove_fillers
    global_route -start_incremental
    free_slvt
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
    repair_timing -setup -setup_margin 0
    restrict_cells
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    save_stage
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage
