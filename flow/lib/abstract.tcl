source flow/lib/common.tcl

set corner $::env(CORNER)
set source $::env(SOURCE)
file mkdir $build_dir/$abstract_dir

if {$::env(VIEW) eq "lef"} {
    read_db $build_dir/$source.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$abstract_dir/$level.lef
    exit
}

# one corner a session, so each view keeps its own clock-to-output
read_libraries $corner
read_db $build_dir/$source.odb
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints func
# The top derates every instance, the partition included, so the view is written without derates; its
# check arcs then take the level's derate below.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[file exists $build_dir/$source.spef]} {
    read_spef $build_dir/$source.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$abstract_dir/${level}_$corner.lib

# the view's setup and hold arcs take the partition's own derate (flow/lib/view_derate.tcl)
source flow/lib/view_derate.tcl
apply_view_derate $build_dir/$abstract_dir/${level}_$corner.lib $corner

# the mean insertion of the flip-flops, which the top's regions are balanced to
if {$corner eq "SS"} {
    source flow/lib/clock_tree.tcl
    set insertion [open $build_dir/$abstract_dir/$level.insertion w]
    puts $insertion [format "%.1f" [mean_arrival [clock_sink_pins core_clk]]]
    close $insertion
    # and the earliest and latest with the level's derate, as region R is measured, which the top's ECO
    # centres on the region. The pin takes the edge that the top's band tap gives it (14.9 ps at
    # u_ch0/core_clk, flat, release 1.3): with the constraints' edge the partition read 187.9 to 226.9 ps
    # from its pin, with a 15 ps edge 191.4 to 230.4 ps, and the scratch top of 4574b67 about 193 to 232 ps.
    set_input_transition 15 [get_ports core_clk]
    set_timing_derate -early $view_derate_early
    set_timing_derate -late $view_derate_late
    set spread [open $build_dir/$abstract_dir/$level.insertion_spread w]
    puts $spread [format "%.1f %.1f" {*}[arrival_spread [clock_sink_pins core_clk]]]
    close $spread
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}
