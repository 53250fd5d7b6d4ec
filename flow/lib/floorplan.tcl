source flow/lib/common.tcl

read_libraries SS
read_physical_views
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints func

# synthesis buffers go, placement rebuffers from real distances
remove_buffers

# starting size, kept in the database for the floorplan check
set block [ord::get_db_block]
set synthesized [area_figures]
odb::dbDoubleProperty_create $block synthesized_cell_area [dict get $synthesized cell_area]
odb::dbDoubleProperty_create $block synthesized_macro_area [dict get $synthesized macro_area]
puts [format "synthesized: %d cells, %.1f um2 of cells, %.1f um2 of macros" \
    [dict get $synthesized cells] [dict get $synthesized cell_area] [dict get $synthesized macro_area]]

source flow/$level/floorplan.tcl

report_stage
save_stage
