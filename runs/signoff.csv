name,figure,value
tcx,bench_beats_per_kcycle,999
tcx,bench_cycles,4390
tcx,bench_latency_cycles,22
tcx,bench_latency_empty_cycles,20
tcx,cell_area_um2,4192.73
tcx,core_area_um2,111118
tcx,die_area_um2,112651
tcx,excepted_endpoints,32
tcx,exceptions,7
tcx,hold_slack_ns,0.005036
tcx,max_delays_ns,1
tcx,period_ns,1
tcx,power_mw,438.719
tcx,setup_slack_ns,0.016842
tcx,synth_cells,22649
tcx,timed_endpoints,27695
tcx,wire_length_um,422335
tcx_ch,bench_beats_per_kcycle,999
tcx_ch,bench_cycles,4390
tcx_ch,bench_latency_cycles,22
tcx_ch,bench_latency_empty_cycles,20
tcx_ch,cell_area_um2,6625.39
tcx_ch,core_area_um2,12215.8
tcx_ch,die_area_um2,12866
tcx_ch,excepted_endpoints,1152
tcx_ch,exceptions,11
tcx_ch,hold_slack_ns,0.004927
tcx_ch,max_delays_ns,1
tcx_ch,period_ns,1
tcx_ch,power_mw,67.1772
tcx_ch,setup_slack_ns,0.007478
tcx_ch,synth_cells,45478
tcx_ch,timed_endpoints,37346
tcx_ch,wire_length_um,308586
