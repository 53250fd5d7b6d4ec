source flow/lib/common.tcl
source flow/lib/clock_tree.tcl

# both corners, so that hold is repaired at FF while setup is repaired at SS
define_corners SS FF
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $build_dir/5_place.odb
read_constraints func
restrict_cells

source flow/$level/clock.tcl

# port budgets now count from the built tree
# the constraints bring back the platform's clock wire estimate, so the tree's own layer is set again
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/$stage.latency.rpt
report_clock_skew -setup -digits 1 > $build_dir/reports/$stage.skew.rpt

# timing repair
# hold is repaired with a margin for routing and for the top's flat view of the partition
repair_design
free_slvt
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin 0
restrict_cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
report_stage
save_stage
