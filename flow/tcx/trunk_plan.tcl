# planned core_clk trunk, in ps at SS, counted from the core_clk pin
# R runs from each region gate to its flip-flops and register-file clock pins
set trunk_segments {
    T0 {from core_clk to trunk_centre/Y plan 90}
    T1 {from trunk_centre/Y to {trunk_branch_upper/Y trunk_branch_lower/Y} plan 45}
    T2 {from trunk_branch_upper/Y to {u_ch0/core_clk u_ch1/core_clk u_staging0_gate.u_icg/CLK u_staging1_gate.u_icg/CLK} plan 35}
    T2 {from trunk_branch_lower/Y to {u_ch2/core_clk u_ch3/core_clk u_staging2_gate.u_icg/CLK u_staging3_gate.u_icg/CLK} plan 35}
    T3 {from trunk_centre/Y to u_output_gate.u_icg/CLK plan 80}
    R {from {u_ch*/u_clock_gate.u_icg/GCLK u_staging*_gate.u_icg/GCLK u_output_gate.u_icg/GCLK} to sinks plan 220 flop 390 ram 365 tolerance 25}
}
