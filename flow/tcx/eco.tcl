# long wires get repeaters every 60 um, since the routed layers are up to 1.4 times as resistive as the
# placement estimate, and a 250 um wire to a south scan pin lost 280 ps on its last segment
set max_wire_length 60

# test_mode
# Function mode ties test_mode low by case analysis, which hides its net from repair: one unbuffered net
# reached the test-mode pins of six clock gates across the die at 0.709 ns of slew. For this repair the net
# is free, with its setup left to scan shift, as scan_en's is; later stages keep the buffers.
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]

# placement repair
repair_design -max_wire_length $max_wire_length
free_slvt
repair_timing -setup -setup_margin 10
restrict_cells
