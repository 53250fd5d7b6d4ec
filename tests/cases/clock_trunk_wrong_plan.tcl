# T3 is planned far shorter than any tree can reach the output region gate
set trunk_segments {
    T3 {from core_clk to u_output_gate.u_icg/CLK plan 5}
    R {from u_output_gate.u_icg/GCLK to sinks flop 390 ram 365 tolerance 25}
}
