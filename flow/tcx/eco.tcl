# long wires get repeaters every 60 um, since the routed layers are up to 1.4 times as resistive as the
# placement estimate, and a 250 um wire to a south scan pin lost 280 ps on its last segment
set max_wire_length 60

# placement repair
repair_design -max_wire_length $max_wire_length
free_slvt
repair_timing -setup -setup_margin 10
restrict_cells
