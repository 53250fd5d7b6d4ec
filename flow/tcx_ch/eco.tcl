# placement repair
repair_design
free_slvt
repair_timing -setup -setup_margin 10
restrict_cells
