# T1 ends on a buffer that the design does not contain
set trunk_segments {
    T0 {from core_clk to u_output_gate.u_icg/CLK plan 170}
    T1 {from core_clk to no_such_trunk_buffer/A plan 45}
    R {from u_output_gate.u_icg/GCLK to sinks flop 390 ram 365 tolerance 25}
}
