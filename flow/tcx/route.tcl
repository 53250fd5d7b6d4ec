# global routing
set clock_min_layer M4
set route_adjustment 0.25
set route_hold_margin 5

# The top is not repaired on its global routes, because the incremental router stopped here with GRT-0229
# (an edge usage of 65535 against 3400), and a fresh route after repair left 1,001 pins without routes.
# Its long wires are buffered at placement instead, and what is left is repaired after detailed routing.
set route_repair 0
