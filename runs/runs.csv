run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date
ch-synth-1,tcx_ch,1_synth,not run,not run,not run,not run,not run,5612.2,uncommitted,2026-12-22
ch-synth-2,tcx_ch,1_synth,not run,not run,not run,not run,not run,5348.0,uncommitted,2026-12-22
top-synth-1,tcx,1_synth,not run,not run,not run,not run,not run,2820.0,uncommitted,2026-12-22
ch-place-1,tcx_ch,5_place,-27.5,-829.9,35.5,not run,not run,6202.5,uncommitted,2026-12-22
ch-place-2,tcx_ch,5_place,-43.5,-2594.6,31.3,not run,not run,6209.7,uncommitted,2026-12-22
ch-place-2,tcx_ch,6_clock,-337.2,-689752.1,-0.6,not run,not run,6430.9,uncommitted,2026-12-22
ch-place-3,tcx_ch,5_place,8.2,0.0,40.5,not run,not run,6201.8,uncommitted,2026-12-22
ch-place-3,tcx_ch,6_clock,-211.5,-40966.4,-15.4,not run,not run,6423.3,uncommitted,2026-12-22
ch-place-4,tcx_ch,5_place,1.5,0.0,40.5,not run,not run,6196.8,uncommitted,2026-12-22
ch-place-4,tcx_ch,6_clock,-226.3,-157198.9,-33.0,not run,not run,6415.6,uncommitted,2026-12-22
ch-place-5,tcx_ch,5_place,-0.2,-0.2,40.5,not run,not run,6187.4,uncommitted,2026-12-22
ch-place-5,tcx_ch,6_clock,-212.6,-79226.3,-25.1,not run,not run,6410.5,uncommitted,2026-12-22
top-place-1,tcx,5_place,-15.2,-2257.6,11.6,not run,not run,3496.8,uncommitted,2026-12-22
top-place-1,tcx,6_clock,-635.8,-363531.1,-458.2,not run,not run,3680.3,uncommitted,2026-12-22
top-place-2,tcx,5_place,-120.9,-314971.7,12.2,not run,not run,3499.7,uncommitted,2026-12-22
top-place-2,tcx,6_clock,-752.8,-777516.0,-533.5,not run,not run,3681.8,uncommitted,2026-12-22
top-place-3,tcx,5_place,28.1,0.0,11.7,not run,not run,3467.5,uncommitted,2026-12-22
top-place-3,tcx,6_clock,-275.6,-17862.5,-540.3,not run,not run,3648.9,uncommitted,2026-12-22
