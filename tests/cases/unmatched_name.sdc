# names a register that the partition does not have
set_false_path -hold -to [get_cells -hierarchical *no_such_register*]
