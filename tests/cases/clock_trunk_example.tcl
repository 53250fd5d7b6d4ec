# trunk table against pins of the current placed databases
# The early tree has no trunk cells yet, so the segments run from the port to the regional gates and the
# partition ports, where the trunk will end.
set trunk_segments {
    T2 {from core_clk to {u_ch*/core_clk u_staging*_gate.u_icg/CLK} plan 170}
    T3 {from core_clk to u_output_gate.u_icg/CLK plan 170}
    R {from {u_ch*/u_clock_gate.u_icg/GCLK u_staging*_gate.u_icg/GCLK u_output_gate.u_icg/GCLK} to sinks plan 220 flop 390 ram 365 tolerance 25}
}
