# global routing
set route_adjustment 0.25
