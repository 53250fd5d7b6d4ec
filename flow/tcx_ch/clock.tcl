# early tree
# clock wires are estimated on M5, which has a third of the platform's default clock resistance
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
