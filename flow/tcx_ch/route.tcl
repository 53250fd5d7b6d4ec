# global routing
set route_adjustment 0.25
set route_hold_margin 5
