# a time base bound that no path from the pins can meet
set_max_delay 50 -ignore_clock_latency -from [get_ports {ts_value[*]}]
