# timing is switched off through the output region gate, so every register behind it is left without a clock
set_disable_timing [get_cells u_output_gate.u_icg]
