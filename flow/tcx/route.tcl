# global routing
set clock_min_layer M4
set route_adjustment 0.25
set route_hold_margin 5
set route_repair_rounds 2
