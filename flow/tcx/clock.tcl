# early tree
# the partitions' core_clk pins are sinks of the tree like any macro's clock pin
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
