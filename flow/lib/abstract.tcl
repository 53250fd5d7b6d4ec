source flow/lib/common.tcl

set corner $::env(CORNER)
file mkdir $build_dir/abstract

if {$::env(VIEW) eq "lef"} {
    read_db $build_dir/6_clock.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
    exit
}

# one corner a session, so each view keeps its own clock-to-output
read_libraries $corner
read_db $build_dir/6_clock.odb
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints func
# the top derates every instance, the partition included, so the view is written without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
