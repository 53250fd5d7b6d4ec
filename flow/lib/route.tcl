source flow/lib/common.tcl

set ::clock_tree_built 1
open_stage 6_clock
source flow/$level/route.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# global route
# a stage that overflows stops here, before the detailed router spends an hour on it
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
global_route -congestion_report_file $build_dir/reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage
write_db $build_dir/${stage}_global.odb

# filler before detailed routing, so that the router sees every row filled
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect

detailed_route -bottom_routing_layer M2 -top_routing_layer $max_layer \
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
