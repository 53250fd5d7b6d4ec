# a partition that starts fuller and routes on M7
set utilization 0.60
set max_layer M7
set supply_pin_layer M7
