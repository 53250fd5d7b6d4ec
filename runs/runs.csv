run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date,cells,utilization_pct,early
ch-synth-1,tcx_ch,1_synth,not run,not run,not run,not run,not run,5612.2,uncommitted,2026-12-22,42826,53.0,not run
ch-synth-2,tcx_ch,1_synth,not run,not run,not run,not run,not run,5348.0,uncommitted,2026-12-22,41150,53.0,not run
top-synth-1,tcx,1_synth,not run,not run,not run,not run,not run,2820.0,uncommitted,2026-12-22,20853,53.0,not run
ch-place-1,tcx_ch,5_place,-27.5,-829.9,35.5,not run,not run,6202.5,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-2,tcx_ch,5_place,-43.5,-2594.6,31.3,not run,not run,6209.7,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-2,tcx_ch,6_clock,-337.2,-689752.1,-0.6,not run,not run,6430.9,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-3,tcx_ch,5_place,8.2,0.0,40.5,not run,not run,6201.8,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-3,tcx_ch,6_clock,-211.5,-40966.4,-15.4,not run,not run,6423.3,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-4,tcx_ch,5_place,1.5,0.0,40.5,not run,not run,6196.8,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-4,tcx_ch,6_clock,-226.3,-157198.9,-33.0,not run,not run,6415.6,uncommitted,2026-12-22,not recorded,not recorded,not recorded
ch-place-5,tcx_ch,5_place,-0.2,-0.2,40.5,not run,not run,6187.4,uncommitted,2026-12-22,44551,59.9,PARTIAL
ch-place-5,tcx_ch,6_clock,-212.6,-79226.3,-25.1,not run,not run,6410.5,uncommitted,2026-12-22,45900,61.7,not run
top-place-1,tcx,5_place,-15.2,-2257.6,11.6,not run,not run,3496.8,uncommitted,2026-12-22,not recorded,not recorded,FAIL
top-place-1,tcx,6_clock,-635.8,-363531.1,-458.2,not run,not run,3680.3,uncommitted,2026-12-22,not recorded,not recorded,not recorded
top-place-2,tcx,5_place,-120.9,-314971.7,12.2,not run,not run,3499.7,uncommitted,2026-12-22,not recorded,not recorded,not recorded
top-place-2,tcx,6_clock,-752.8,-777516.0,-533.5,not run,not run,3681.8,uncommitted,2026-12-22,not recorded,not recorded,not recorded
top-place-3,tcx,5_place,28.1,0.0,11.7,not run,not run,3467.5,uncommitted,2026-12-22,24751,53.6,FAIL
top-place-3,tcx,6_clock,-275.6,-17862.5,-540.3,not run,not run,3648.9,uncommitted,2026-12-22,25813,53.7,not run
ch-synth-3,tcx_ch,1_synth,not run,not run,not run,not run,not run,5352.3,f0cde7d,2026-12-22,41191,53.0,not run
ch-place-6,tcx_ch,5_place,-36.8,-36.8,40.5,not run,not run,6190.2,f0cde7d,2026-12-22,44605,59.9,PARTIAL
ch-place-6,tcx_ch,6_clock,-86.0,-57059.1,-25.3,not run,not run,6408.7,f0cde7d,2026-12-22,45934,61.6,not run
top-synth-2,tcx,1_synth,not run,not run,not run,not run,not run,2807.0,f0cde7d,2026-12-22,20807,52.9,not run
top-place-4,tcx,5_place,5.2,0.0,11.9,not run,not run,3468.4,f0cde7d,2026-12-22,24844,53.5,FAIL
top-place-5,tcx,5_place,5.2,0.0,11.9,not run,not run,3468.4,f0cde7d+tcx.sdc,2026-12-22,24844,53.5,PARTIAL
top-place-5,tcx,6_clock,-312.6,-28356.4,-469.5,not run,not run,3657.2,f0cde7d+tcx.sdc,2026-12-22,25934,53.6,not run
ch-place-7,tcx_ch,5_place,8.2,0.0,17.2,not run,not run,6186.1,cf7292e,2026-12-22,44565,59.8,PARTIAL
ch-place-7,tcx_ch,6_clock,-61.3,-55098.6,-76.8,not run,not run,6404.5,cf7292e,2026-12-22,45869,61.6,not run
top-place-6,tcx,5_place,2.2,0.0,11.6,not run,not run,3456.4,cf7292e,2026-12-22,24756,53.5,PARTIAL
ch-place-8,tcx_ch,5_place,7.9,0.0,-8.7,not run,not run,6191.6,b872d71,2026-12-23,44587,59.9,not run
ch-clock-1,tcx_ch,6_clock,-45.1,-234.4,-19.6,not run,not run,6583.1,b872d71,2026-12-23,47570,63.1,not run
ch-route-1,tcx_ch,7_route,-102.4,-1473.7,-14.4,5601,not run,6583.1,b872d71,2026-12-23,47570,63.1,not run
ch-place-9,tcx_ch,5_place,10.2,0.0,-8.7,not run,not run,6169.6,0f9d031,2026-12-23,44345,59.7,not run
ch-clock-2,tcx_ch,6_clock,2.2,0.0,1.3,not run,not run,6429.9,0f9d031,2026-12-23,45649,61.8,not run
ch-route-2,tcx_ch,7_route,-41.0,-285.6,-38.0,0,not recorded,6438.1,uncommitted,2026-12-23,45742,61.9,not run
ch-route-3,tcx_ch,7_route,-41.0,-285.6,-38.0,0,0,6438.1,772f048,2026-12-23,45742,61.9,not run
ch-final-1,tcx_ch,8_final,-33.6,-226.8,-30.7,0,0,6438.1,772f048,2026-12-23,45742,61.9,not run
top-place-7,tcx,5_place,12.4,0.0,12.1,not run,not run,3491.4,0f9d031,2026-12-23,25004,53.5,not run
top-clock-2,tcx,6_clock,8.5,0.0,5.5,not run,not run,3722.5,0f9d031,2026-12-23,26641,53.7,not run
top-route-1,tcx,7_route,not run,not run,not run,0,not run,3722.5,uncommitted,2026-12-23,26641,53.7,not run
top-route-2,tcx,7_route,-356.5,-3585.3,-8.8,0,not run,3745.3,uncommitted,2026-12-23,26844,53.7,not run
top-place-9,tcx,5_place,6.6,0.0,12.2,not run,not run,3887.3,772f048,2026-12-23,27720,53.9,not run
top-clock-3,tcx,6_clock,8.1,0.0,5.6,not run,not run,4121.6,772f048,2026-12-23,29408,54.1,not run
top-route-3,tcx,7_route,-754.6,-13131.4,-12.2,0,0,4121.6,772f048,2026-12-23,29408,54.1,not run
ch-final-2,tcx_ch,8_final,-2.5,-2.5,-6.4,0,0,6725.1,9fa7431,2026-12-23,50874,64.2,not run
top-final-2,tcx,8_final,-99.6,-1313.2,-2.9,0,0,4507.8,9fa7431,2026-12-23,41506,54.4,not run
ch-route-4,tcx_ch,7_route,-56.5,-56.5,5.1,0,0,6689.9,c8da019,2026-12-23,49214,63.9,not run
ch-eco-1,tcx_ch,7_eco,11.4,0.0,5.0,0,0,6745.5,uncommitted,2026-12-23,51086,64.4,not run
ch-route-5,tcx_ch,7_route,5.1,0.0,-0.4,0,0,6681.0,e6965a6,2026-12-23,49191,63.9,not run
ch-final-3,tcx_ch,8_final,-5.1,-16.7,1.5,0,0,6735.0,e6965a6,2026-12-23,51043,64.3,not run
ch-route-6,tcx_ch,7_route,-0.4,-0.4,4.9,0,0,6688.5,uncommitted,2026-12-23,49173,63.9,not run
ch-final-4,tcx_ch,8_final,-11.0,-18.4,-5.6,0,0,6742.5,uncommitted,2026-12-23,51025,64.4,not run
top-place-10,tcx,5_place,-4.0,-4.0,11.9,not run,not run,3969.9,e6965a6,2026-12-23,29124,54.0,not run
top-clock-4,tcx,6_clock,8.7,0.0,-4.6,not run,not run,4217.3,e6965a6,2026-12-23,30957,54.2,not run
top-route-4,tcx,7_route,-520.3,-2540.2,5.0,0,0,4261.2,e6965a6,2026-12-23,31189,54.2,not run
top-final-3,tcx,8_final,-231.0,-872.1,5.0,0,0,4581.7,e6965a6,2026-12-23,42132,54.5,not run
ch-place-10,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,2e9e90a,2026-12-23,44655,59.8,not run
ch-clock-3,tcx_ch,6_clock,9.7,0.0,6.1,not run,not run,6609.8,2132a61,2026-12-23,48215,63.3,not run
ch-exp-slvt,tcx_ch,7_route,0.6,0.0,5.0,0,0,6643.2,uncommitted,2026-12-23,48489,63.6,not run
ch-route-7,tcx_ch,7_route,-25.6,-458.2,-9.0,0,0,6677.7,2132a61,2026-12-23,48791,63.8,not run
ch-eco-2,tcx_ch,7_eco,-9.8,-23.6,-7.5,0,367,6677.7,6148978,2026-12-23,48791,63.8,not run
ch-eco-3,tcx_ch,7_eco,-9.8,-23.6,-7.5,0,367,6677.7,b5699af,2026-12-23,48791,63.8,not run
ch-final-6,tcx_ch,8_final,-10.6,-37.9,-6.8,0,0,10228.5,b316319,2026-12-23,177758,92.9,not run
ch-clock-3r,tcx_ch,6_clock,9.7,0.0,6.1,not run,not run,6609.8,944157c,2026-12-24,48215,63.3,not run
ch-route-7r,tcx_ch,7_route,-25.6,-458.2,-9.0,0,stopped in detailed route,6677.7,944157c,2026-12-24,48791,63.8,not run
ch-clock-4,tcx_ch,6_clock,8.0,0.0,6.1,not run,not run,6610.7,946a9de,2026-12-24,48216,63.3,not run
ch-route-8,tcx_ch,7_route,3.1,0.0,5.1,0,0,6640.9,946a9de,2026-12-24,48469,63.5,not run
ch-eco-5,tcx_ch,7_eco,5.8,0.0,4.6,0,0,10228.5,946a9de,2026-12-24,178682,92.9,not run
ch-eco2-1,tcx_ch,7_eco2,5.8,0.0,4.6,0,0,10228.5,946a9de,2026-12-24,178682,92.9,not run
ch-final-7,tcx_ch,8_final,5.8,0.0,4.6,0,0,10228.5,946a9de,2026-12-24,178682,92.9,not run
top-place-11,tcx,5_place,6.6,0.0,11.9,not run,not run,3953.1,946a9de,2026-12-24,29045,53.9,not run
top-clock-5,tcx,6_clock,7.2,0.0,3.3,not run,not run,4229.4,946a9de,2026-12-24,31259,54.2,not run
top-route-5,tcx,7_route,6.2,0.0,5.0,0,0,4248.4,946a9de,2026-12-24,31519,54.2,not run
top-eco-1,tcx,7_eco,-15.4,-38.1,-26.8,0,0,45924.6,946a9de,2026-12-24,1467161,91.7,not run
top-eco2-1,tcx,7_eco2,6.2,0.0,-0.9,0,0,45924.6,946a9de,2026-12-24,1466888,91.7,not run
top-final-4,tcx,8_final,6.2,0.0,-0.9,0,0,45924.6,946a9de,2026-12-24,1466888,91.7,not run
top-clock-6a,tcx,6_clock,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,2026-12-24,not recorded,not recorded,not run
top-clock-6b,tcx,6_clock,-6.5,-7.5,-0.5,not run,not run,4409.5,uncommitted,2026-12-24,33969,54.3,not run
top-clock-6c,tcx,6_clock,12.1,0.0,5.8,not run,not run,4166.4,uncommitted,2026-12-24,30452,54.1,not run
ch-place-11,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,218c8f8,2026-12-24,44655,59.8,not run
ch-clock-5,tcx_ch,6_clock,8.0,0.0,6.1,not run,not run,6610.7,218c8f8,2026-12-24,48216,63.3,not run
ch-route-9,tcx_ch,7_route,3.1,0.0,5.1,0,0,6640.9,218c8f8,2026-12-24,48469,63.5,not run
ch-eco-6,tcx_ch,7_eco,5.8,0.0,4.6,0,0,10228.5,218c8f8,2026-12-24,178682,92.9,not run
ch-eco2-2,tcx_ch,7_eco2,5.8,0.0,4.6,0,0,10228.5,218c8f8,2026-12-24,178682,92.9,not run
ch-final-8,tcx_ch,8_final,5.8,0.0,4.6,0,0,10228.5,218c8f8,2026-12-24,178682,92.9,not run
top-place-12,tcx,5_place,9.6,0.0,12.1,not run,not run,3936.2,218c8f8,2026-12-24,28875,53.9,not run
top-clock-6,tcx,6_clock,9.9,0.0,4.9,not run,not run,4186.6,218c8f8,2026-12-24,30713,54.1,not run
top-route-6,tcx,7_route,6.7,0.0,5.6,0,0,4188.7,218c8f8,2026-12-24,30735,54.1,not run
top-eco-2,tcx,7_eco,1.6,0.0,-4.8,0,0,45924.6,218c8f8,2026-12-24,1468255,91.7,not run
top-eco2-2,tcx,7_eco2,6.8,0.0,5.0,0,0,45924.6,218c8f8,2026-12-24,1468236,91.7,not run
top-final-5,tcx,8_final,6.8,0.0,5.0,0,0,45924.6,218c8f8,2026-12-24,1468236,91.7,not run
ch-place-12,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,862fe60,2026-12-24,44655,59.8,not run
ch-clock-6,tcx_ch,6_clock,8.0,0.0,6.1,not run,not run,6610.7,862fe60,2026-12-24,48216,63.3,not run
ch-route-10,tcx_ch,7_route,3.1,0.0,5.1,0,0,6640.9,862fe60,2026-12-24,48469,63.5,not run
ch-eco-7,tcx_ch,7_eco,5.8,0.0,4.6,0,0,10228.5,862fe60,2026-12-24,178682,92.9,not run
ch-eco2-3,tcx_ch,7_eco2,5.8,0.0,4.6,0,0,10228.5,862fe60,2026-12-24,178682,92.9,not run
ch-final-9,tcx_ch,8_final,5.8,0.0,4.6,0,0,10228.5,862fe60,2026-12-24,178682,92.9,not run
top-place-13,tcx,5_place,8.2,0.0,12.0,not run,not run,3935.8,862fe60,2026-12-24,28902,53.9,not run
top-clock-8,tcx,6_clock,9.6,0.0,-14.2,not run,not run,4159.6,862fe60,2026-12-24,30379,54.1,not run
top-route-8,tcx,7_route,7.8,0.0,5.2,0,0,4165.8,862fe60,2026-12-24,30464,54.1,not run
top-eco-3,tcx,7_eco,7.4,0.0,4.7,0,0,45924.6,862fe60,2026-12-24,1468818,91.7,not run
top-eco2-3,tcx,7_eco2,7.4,0.0,4.7,0,0,45924.6,862fe60,2026-12-24,1468818,91.7,not run
top-final-6,tcx,8_final,7.4,0.0,4.7,0,0,45924.6,862fe60,2026-12-24,1468818,91.7,not run
top-clock-7a,tcx,6_clock,9.6,0.0,-12.0,not run,not run,4177.9,uncommitted,2026-12-24,30610,54.1,not run
top-clock-7b,tcx,6_clock,9.6,0.0,-11.9,not run,not run,4168.4,uncommitted,2026-12-24,30500,54.1,not run
top-route-7x,tcx,7_route,11.1,0.0,5.1,0,0,4174.5,uncommitted,2026-12-24,30583,54.1,not run
top-clock-7c,tcx,6_clock,9.8,0.0,4.4,not run,not run,4154.9,uncommitted,2026-12-24,30315,54.1,not run
top-clock-7d,tcx,6_clock,not recorded,not recorded,not recorded,not run,not run,not recorded,uncommitted,2026-12-24,not recorded,not recorded,not run
ch-clock-ndr,tcx_ch,6_clock,8.0,0.0,6.1,not run,not run,6610.7,uncommitted,2026-12-24,48216,63.3,not run
ch-route-ndr,tcx_ch,7_route,not recorded,not recorded,not recorded,not recorded,not run,not recorded,uncommitted,2026-12-24,not recorded,not recorded,not run
ch-route-ndr2,tcx_ch,7_route,0.8,0.0,5.1,not recorded,36,not recorded,uncommitted,2026-12-24,48421,63.5,not run
ch-final-10,tcx_ch,8_final,5.8,0.0,4.6,0,0,10228.5,c87c340,2026-12-25,178682,92.9,not run
top-place-14,tcx,5_place,8.2,0.0,12.0,not run,not run,3935.8,c87c340,2026-12-25,28902,53.9,not run
top-clock-9,tcx,6_clock,9.6,0.0,-14.2,not run,not run,4159.6,c87c340,2026-12-25,30379,54.1,not run
top-route-9,tcx,7_route,5.1,0.0,5.1,0,0,4164.3,c87c340,2026-12-25,30444,54.1,not run
top-eco-4,tcx,7_eco,8.1,0.0,4.2,0,0,45924.6,c87c340,2026-12-25,1468858,91.7,not run
top-eco2-4,tcx,7_eco2,8.1,0.0,4.2,0,0,45924.6,c87c340,2026-12-25,1468858,91.7,not run
top-final-7,tcx,8_final,8.1,0.0,4.2,0,0,45924.6,c87c340,2026-12-25,1468858,91.7,not run
ch-clock-11,tcx_ch,6_clock,10.3,0.0,4.8,not run,not run,6610.6,f88c48a,2026-12-25,48215,63.3,not run
ch-route-14a,tcx_ch,7_route,not recorded,not recorded,not recorded,not recorded,not run,not recorded,0c6a87e,2026-12-25,not recorded,not recorded,not run
ch-route-14b,tcx_ch,7_route,not recorded,not recorded,not recorded,not recorded,not run,not recorded,456e0c0,2026-12-25,not recorded,not recorded,not run
ch-route-14c,tcx_ch,7_route,not recorded,not recorded,not recorded,not recorded,not run,not recorded,590ade3,2026-12-25,not recorded,not recorded,not run
ch-route-14d,tcx_ch,7_route,not recorded,not recorded,not recorded,not recorded,not run,not recorded,0ca5b85,2026-12-25,not recorded,not recorded,not run
ch-route-14,tcx_ch,7_route,5.2,0.0,5.0,0,0,6621.6,f88c48a,2026-12-25,48327,63.4,not run
ch-eco-12,tcx_ch,7_eco,-32.4,-838.9,5.0,0,0,10228.5,f88c48a,2026-12-25,179158,92.9,not run
ch-eco2-12,tcx_ch,7_eco2,not recorded,not recorded,not recorded,not recorded,not run,not recorded,f88c48a,2026-12-25,not recorded,not recorded,not run
top-clock-10,tcx,6_clock,4.3,0.0,-14.0,not run,not run,4160.0,d28f7ca,2026-12-25,30369,54.1,not run
top-route-10,tcx,7_route,5.8,0.0,5.2,0,not recorded,4165.3,d28f7ca,2026-12-25,30435,54.1,not run
ch-eco-13,tcx_ch,7_eco,-2.5,-3.3,5.0,0,0,10228.5,3a4f7b2,2026-12-25,179169,92.9,not run
ch-eco2-13,tcx_ch,7_eco2,2.9,0.0,5.0,0,0,10228.5,3a4f7b2,2026-12-25,179168,92.9,not run
ch-final-11,tcx_ch,8_final,2.9,0.0,5.0,0,0,10228.5,3a4f7b2,2026-12-25,179168,92.9,not run
top-clock-11,tcx,6_clock,14.7,0.0,-11.4,not run,not run,4160.3,cde5aa7,2026-12-25,30358,54.1,not run
top-route-11,tcx,7_route,5.2,0.0,5.1,not recorded,not run,4172.4,cde5aa7,2026-12-25,30521,54.1,not run
top-clock-12,tcx,6_clock,11.0,0.0,-10.2,not run,not run,4163.9,cde5aa7,2026-12-25,30405,54.1,not run
top-route-12,tcx,7_route,5.7,0.0,5.1,not recorded,not run,4175.4,cde5aa7,2026-12-25,30559,54.1,not run
top-eco-5,tcx,7_eco,not recorded,not recorded,not recorded,not run,not run,not recorded,83d5b17,2026-12-25,not recorded,not recorded,not run
ch-final-12,tcx_ch,8_final,5.8,0.0,4.6,0,0,10228.5,7f8402e,2026-12-25,178682,92.9,not run
top-place-15,tcx,5_place,8.2,0.0,12.0,not run,not run,3935.8,7f8402e,2026-12-25,28902,53.9,not run
top-clock-13,tcx,6_clock,4.3,0.0,-14.0,not run,not run,4160.0,7f8402e,2026-12-25,30369,54.1,not run
top-route-13,tcx,7_route,5.8,0.0,5.2,0,0,4165.3,7f8402e,2026-12-25,30435,54.1,not run
top-eco-6,tcx,7_eco,4.7,0.0,5.1,0,0,45924.6,7f8402e,2026-12-25,1468730,91.7,not run
top-eco2-6,tcx,7_eco2,4.7,0.0,5.1,0,0,45924.6,7f8402e,2026-12-25,1468730,91.7,not run
top-final-8,tcx,8_final,4.7,0.0,5.1,0,0,45924.6,7f8402e,2026-12-25,1468730,91.7,not run
top-clock-14,tcx,6_clock,12.3,0.0,-7.4,not run,not run,4164.4,83f8d28,2026-12-25,30412,54.1,not run
ch-route-15,tcx_ch,7_route,5.2,0.0,5.0,0,0,6621.9,b24b3c6,2026-12-25,48332,63.4,not run
ch-eco-14,tcx_ch,7_eco,-18.3,-293.0,-4.3,0,0,10228.5,b24b3c6,2026-12-25,179162,92.9,not run
ch-eco2-14,tcx_ch,7_eco2,not recorded,not recorded,not recorded,not recorded,not run,not recorded,b24b3c6,2026-12-25,not recorded,not recorded,not run
ch-eco-14g,tcx_ch,7_eco,-1.4,-1.4,4.4,0,0,10228.5,72108f6,2026-12-25,179162,92.9,not run
ch-route-16,tcx_ch,7_route,19.7,0.0,5.0,0,0,6625.8,72108f6,2026-12-25,48349,63.4,not run
ch-place-13,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,72108f6,2026-12-25,44655,59.8,not run
ch-clock-12,tcx_ch,6_clock,10.3,0.0,4.8,not run,not run,6610.6,72108f6,2026-12-25,48215,63.3,not run
ch-eco-15,tcx_ch,7_eco,5.4,0.0,5.3,0,0,10228.5,72108f6,2026-12-25,179073,92.9,not run
ch-eco2-15,tcx_ch,7_eco2,5.4,0.0,5.3,0,0,10228.5,72108f6,2026-12-25,179073,92.9,not run
top-place-16,tcx,5_place,7.6,0.0,11.9,not run,not run,3944.3,72108f6,2026-12-25,28872,53.9,not run
top-clock-15,tcx,6_clock,14.1,0.0,7.7,not run,not run,4169.4,72108f6,2026-12-25,30344,54.1,not run
top-route-14,tcx,7_route,5.9,0.0,5.2,0,0,4171.0,72108f6,2026-12-25,30361,54.1,not run
top-eco-7,tcx,7_eco,5.3,0.0,3.5,0,0,45924.6,72108f6,2026-12-25,1468478,91.7,not run
top-eco2-7,tcx,7_eco2,5.3,0.0,0.6,0,0,45924.6,72108f6,2026-12-25,1468478,91.7,not run
ch-final-13,tcx_ch,8_final,5.4,0.0,5.3,0,0,10228.5,72108f6,2026-12-25,179073,92.9,not run
top-final-9,tcx,8_final,5.3,0.0,0.6,0,0,45924.6,72108f6,2026-12-25,1468478,91.7,not run
top-place-17,tcx,5_place,1.0,0.0,11.7,not run,not run,3943.6,f1f5203,2026-12-25,28906,53.9,not run
top-clock-16,tcx,6_clock,7.9,0.0,5.6,not run,not run,4175.4,f1f5203,2026-12-25,30476,54.1,not run
top-route-15,tcx,7_route,5.4,0.0,5.1,0,0,4176.4,f1f5203,2026-12-25,30487,54.1,not run
top-eco-8,tcx,7_eco,4.1,0.0,5.4,0,0,45924.6,f1f5203,2026-12-25,1468320,91.7,not run
top-eco2-8,tcx,7_eco2,4.1,0.0,5.4,0,0,45924.6,f1f5203,2026-12-25,1468320,91.7,not run
top-final-10,tcx,8_final,4.1,0.0,5.4,0,0,45924.6,f1f5203,2026-12-25,1468320,91.7,not run
ch-place-14,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,5bbecf7,2026-12-25,44655,59.8,not run
ch-clock-13,tcx_ch,6_clock,10.3,0.0,4.8,not run,not run,6610.6,5bbecf7,2026-12-25,48215,63.3,not run
ch-route-17,tcx_ch,7_route,19.7,0.0,5.0,0,0,6625.8,5bbecf7,2026-12-25,48349,63.4,not run
ch-eco-16,tcx_ch,7_eco,5.4,0.0,5.3,0,0,10228.5,5bbecf7,2026-12-25,179073,92.9,not run
ch-eco2-16,tcx_ch,7_eco2,5.4,0.0,5.3,0,0,10228.5,5bbecf7,2026-12-25,179073,92.9,not run
ch-final-14,tcx_ch,8_final,5.4,0.0,5.3,0,0,10228.5,5bbecf7,2026-12-25,179073,92.9,not run
top-place-18,tcx,5_place,1.0,0.0,11.7,not run,not run,3943.6,5bbecf7,2026-12-25,28906,53.9,not run
top-clock-17,tcx,6_clock,7.9,0.0,5.6,not run,not run,4175.4,5bbecf7,2026-12-25,30476,54.1,not run
top-route-16,tcx,7_route,5.4,0.0,5.1,0,0,4176.4,5bbecf7,2026-12-25,30487,54.1,not run
top-eco-9,tcx,7_eco,4.1,0.0,5.4,0,0,45924.6,5bbecf7,2026-12-25,1468320,91.7,not run
top-eco2-9,tcx,7_eco2,4.1,0.0,5.4,0,0,45924.6,5bbecf7,2026-12-25,1468320,91.7,not run
top-final-11,tcx,8_final,4.1,0.0,5.4,0,0,45924.6,5bbecf7,2026-12-25,1468320,91.7,not run
ch-eco-17,tcx_ch,7_eco,5.5,0.0,5.3,0,0,10228.5,96b6c4e,2026-12-25,179071,92.9,not run
ch-eco2-17,tcx_ch,7_eco2,5.5,0.0,5.3,0,0,10228.5,96b6c4e,2026-12-25,179071,92.9,not run
ch-final-15,tcx_ch,8_final,5.5,0.0,5.3,0,0,10228.5,96b6c4e,2026-12-25,179071,92.9,not run
top-place-19,tcx,5_place,-3.5,-3.5,11.9,not run,not run,3957.3,96b6c4e,2026-12-25,29029,53.9,not run
top-clock-18,tcx,6_clock,13.7,0.0,-30.0,not run,not run,4179.3,96b6c4e,2026-12-25,30468,54.1,not run
top-route-17,tcx,7_route,6.8,0.0,5.3,0,0,4182.0,96b6c4e,2026-12-25,30496,54.1,not run
top-eco-10,tcx,7_eco,not recorded,not recorded,not recorded,not recorded,not run,not recorded,96b6c4e,2026-12-25,not recorded,not recorded,not run
top-eco-11,tcx,7_eco,13.9,0.0,1.5,0,0,45924.6,4574b67,2026-12-25,1468221,91.7,not run
top-eco2-10,tcx,7_eco2,13.9,0.0,1.5,0,0,45924.6,4574b67,2026-12-25,1468221,91.7,not run
top-final-12,tcx,8_final,13.9,0.0,1.5,0,0,45924.6,4574b67,2026-12-25,1468221,91.7,not run
ch-place-15,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,8332b62,2026-12-25,44655,59.8,not run
ch-clock-14,tcx_ch,6_clock,10.3,0.0,4.8,not run,not run,6610.6,8332b62,2026-12-25,48215,63.3,not run
ch-route-18,tcx_ch,7_route,19.7,0.0,5.0,0,0,6625.8,8332b62,2026-12-25,48349,63.4,not run
ch-eco-18,tcx_ch,7_eco,5.5,0.0,5.3,0,0,10228.5,8332b62,2026-12-25,179071,92.9,not run
ch-eco2-18,tcx_ch,7_eco2,5.5,0.0,5.3,0,0,10228.5,8332b62,2026-12-25,179071,92.9,not run
ch-final-16,tcx_ch,8_final,5.5,0.0,5.3,0,0,10228.5,8332b62,2026-12-25,179071,92.9,not run
top-place-20,tcx,5_place,-3.5,-3.5,11.9,not run,not run,3957.3,8332b62,2026-12-25,29029,53.9,not run
top-clock-19,tcx,6_clock,13.7,0.0,-30.0,not run,not run,4179.3,8332b62,2026-12-25,30468,54.1,not run
top-route-18,tcx,7_route,6.8,0.0,5.3,0,0,4182.0,8332b62,2026-12-25,30496,54.1,not run
top-eco-12,tcx,7_eco,-8.3,-24.4,-1.1,0,0,45924.6,8332b62,2026-12-26,1468239,91.7,not run
top-eco2-11,tcx,7_eco2,15.1,0.0,4.3,0,0,45924.6,8332b62,2026-12-26,1468193,91.7,not run
top-final-13,tcx,8_final,15.1,0.0,4.3,0,0,45924.6,8332b62,2026-12-26,1468193,91.7,not run
top-eco-13,tcx,7_eco,11.1,0.0,2.2,0,0,45924.6,eecab48,2026-12-26,1468232,91.7,not run
top-eco2-12,tcx,7_eco2,11.1,0.0,2.2,0,0,45924.6,eecab48,2026-12-26,1468232,91.7,not run
top-final-14,tcx,8_final,11.1,0.0,2.2,0,0,45924.6,eecab48,2026-12-26,1468232,91.7,not run
ch-place-16,tcx_ch,5_place,11.8,0.0,8.0,not run,not run,6180.5,fb0b3bd,2026-12-26,44655,59.8,not run
ch-clock-15,tcx_ch,6_clock,10.3,0.0,4.8,not run,not run,6610.6,fb0b3bd,2026-12-26,48215,63.3,not run
ch-route-19,tcx_ch,7_route,19.7,0.0,5.0,0,0,6625.8,fb0b3bd,2026-12-26,48349,63.4,not run
ch-eco-19,tcx_ch,7_eco,5.5,0.0,5.3,0,0,10228.5,fb0b3bd,2026-12-26,179071,92.9,not run
ch-eco2-19,tcx_ch,7_eco2,5.5,0.0,5.3,0,0,10228.5,fb0b3bd,2026-12-26,179071,92.9,not run
ch-final-17,tcx_ch,8_final,5.5,0.0,5.3,0,0,10228.5,fb0b3bd,2026-12-26,179071,92.9,not run
top-place-21,tcx,5_place,-3.5,-3.5,11.9,not run,not run,3957.3,fb0b3bd,2026-12-26,29029,53.9,not run
top-clock-20,tcx,6_clock,13.7,0.0,-30.0,not run,not run,4179.3,fb0b3bd,2026-12-26,30468,54.1,not run
top-route-19,tcx,7_route,6.8,0.0,5.3,0,0,4182.0,fb0b3bd,2026-12-26,30496,54.1,not run
top-eco-14,tcx,7_eco,5.4,0.0,2.4,0,0,45924.6,fb0b3bd,2026-12-26,1468232,91.7,not run
top-eco2-13,tcx,7_eco2,5.4,0.0,2.4,0,0,45924.6,fb0b3bd,2026-12-26,1468232,91.7,not run
top-final-15,tcx,8_final,5.4,0.0,2.4,0,0,45924.6,fb0b3bd,2026-12-26,1468232,91.7,not run
top-eco-15,tcx,7_eco,5.5,0.0,4.2,0,0,45924.6,3cb1c0b,2026-12-26,1468232,91.7,not run
top-eco2-14,tcx,7_eco2,5.5,0.0,4.2,0,0,45924.6,3cb1c0b,2026-12-26,1468232,91.7,not run
top-final-16,tcx,8_final,5.5,0.0,4.2,0,0,45924.6,3cb1c0b,2026-12-26,1468232,91.7,not run
ch-synth-4,tcx_ch,1_synth,not run,not run,not run,not run,not run,5350.7,70dbf99,2026-12-26,41171,53.0,not run
ch-place-17,tcx_ch,5_place,8.1,0.0,8.1,not run,not run,6178.5,70dbf99,2026-12-26,44642,59.8,not run
ch-clock-16,tcx_ch,6_clock,-1.2,-3.5,5.6,not run,not run,6604.4,70dbf99,2026-12-26,48179,63.3,not run
ch-route-20,tcx_ch,7_route,4.3,0.0,5.3,0,0,6623.0,70dbf99,2026-12-26,48370,63.4,not run
ch-eco-20,tcx_ch,7_eco,5.9,0.0,4.9,0,0,10223.2,70dbf99,2026-12-26,179076,92.9,not run
ch-eco2-20,tcx_ch,7_eco2,5.9,0.0,4.9,0,0,10223.2,70dbf99,2026-12-26,179076,92.9,not run
ch-final-18,tcx_ch,8_final,5.9,0.0,4.9,0,0,10223.2,70dbf99,2026-12-26,179076,92.9,not run
top-synth-3,tcx,1_synth,not run,not run,not run,not run,not run,2808.4,70dbf99,2026-12-26,20764,52.9,not run
top-place-22,tcx,5_place,10.1,0.0,12.0,not run,not run,3946.1,70dbf99,2026-12-26,28870,53.9,not run
top-clock-21,tcx,6_clock,11.8,0.0,6.6,not run,not run,4173.6,70dbf99,2026-12-26,30401,54.1,not run
top-route-20,tcx,7_route,5.7,0.0,5.2,0,0,4174.5,70dbf99,2026-12-26,30412,54.1,not run
top-eco-16,tcx,7_eco,5.7,0.0,3.6,0,0,45960.7,70dbf99,2026-12-26,1469606,91.7,not run
top-eco2-15,tcx,7_eco2,5.1,0.0,4.4,0,0,45960.7,70dbf99,2026-12-26,1469606,91.7,not run
top-final-17,tcx,8_final,5.1,0.0,4.4,0,0,45960.7,70dbf99,2026-12-26,1469606,91.7,not run
top-eco-17,tcx,7_eco,-11.2,-22.8,-6.6,0,0,45960.7,e542097,2026-12-26,1469678,91.7,not run
top-eco2-16,tcx,7_eco2,12.2,0.0,1.6,0,0,45960.7,e542097,2026-12-26,1469686,91.7,not run
top-eco-18,tcx,7_eco,9.1,0.0,-2.9,0,0,45960.7,24c6342,2026-12-27,1469550,91.7,not run
top-eco2-17,tcx,7_eco2,9.4,0.0,5.0,0,0,45960.7,24c6342,2026-12-27,1469558,91.7,not run
top-final-18,tcx,8_final,9.4,0.0,5.0,0,0,45960.7,24c6342,2026-12-27,1469558,91.7,not run
top-eco2-18,tcx,7_eco2,9.4,0.0,2.3,0,0,45960.7,f9600b3,2026-12-27,1469564,91.7,not run
top-final-19,tcx,8_final,9.4,0.0,2.3,0,0,45960.7,f9600b3,2026-12-27,1469564,91.7,not run
ch-synth-5,tcx_ch,1_synth,not run,not run,not run,not run,not run,5350.7,24c6342,2026-12-26,41171,53.0,not run
ch-place-18,tcx_ch,5_place,8.1,0.0,8.1,not run,not run,6178.5,24c6342,2026-12-26,44642,59.8,not run
ch-clock-17,tcx_ch,6_clock,-1.2,-3.5,5.6,not run,not run,6604.4,24c6342,2026-12-26,48179,63.3,not run
ch-route-21,tcx_ch,7_route,4.3,0.0,5.3,0,0,6623.0,24c6342,2026-12-27,48370,63.4,not run
ch-eco-21,tcx_ch,7_eco,5.9,0.0,4.9,0,0,10223.2,24c6342,2026-12-27,179076,92.9,not run
ch-eco2-21,tcx_ch,7_eco2,5.9,0.0,4.9,0,0,10223.2,24c6342,2026-12-27,179076,92.9,not run
ch-final-19,tcx_ch,8_final,5.9,0.0,4.9,0,0,10223.2,24c6342,2026-12-27,179076,92.9,not run
top-synth-4,tcx,1_synth,not run,not run,not run,not run,not run,2808.4,24c6342,2026-12-26,20764,52.9,not run
top-place-23,tcx,5_place,10.1,0.0,12.0,not run,not run,3946.1,24c6342,2026-12-27,28870,53.9,not run
top-clock-22,tcx,6_clock,11.8,0.0,6.6,not run,not run,4173.6,24c6342,2026-12-27,30401,54.1,not run
top-eco-19,tcx,7_eco,9.1,0.0,1.5,0,0,45960.7,f9600b3,2026-12-27,1469557,91.7,not run
top-eco2-19,tcx,7_eco2,9.4,0.0,5.0,0,0,45960.7,f9600b3,2026-12-27,1469571,91.7,not run
top-final-20,tcx,8_final,9.4,0.0,5.0,0,0,45960.7,f9600b3,2026-12-27,1469571,91.7,not run
ch-synth-6,tcx_ch,1_synth,not run,not run,not run,not run,not run,5350.7,05ad3f9,2026-12-27,41171,53.0,not run
ch-place-19,tcx_ch,5_place,8.1,0.0,8.1,not run,not run,6178.5,05ad3f9,2026-12-27,44642,59.8,not run
ch-clock-18,tcx_ch,6_clock,-1.2,-3.5,5.6,not run,not run,6604.4,05ad3f9,2026-12-27,48179,63.3,not run
ch-route-22,tcx_ch,7_route,4.3,0.0,5.3,0,0,6623.0,05ad3f9,2026-12-27,48370,63.4,not run
ch-eco-22,tcx_ch,7_eco,5.9,0.0,4.9,0,0,10223.2,05ad3f9,2026-12-27,179076,92.9,not run
ch-eco2-22,tcx_ch,7_eco2,5.9,0.0,4.9,0,0,10223.2,05ad3f9,2026-12-27,179076,92.9,not run
ch-final-20,tcx_ch,8_final,5.9,0.0,4.9,0,0,10223.2,05ad3f9,2026-12-27,179076,92.9,not run
top-synth-5,tcx,1_synth,not run,not run,not run,not run,not run,2808.4,05ad3f9,2026-12-27,20764,52.9,not run
top-place-24,tcx,5_place,10.1,0.0,12.0,not run,not run,3946.1,05ad3f9,2026-12-27,28870,53.9,not run
top-clock-23,tcx,6_clock,11.8,0.0,6.6,not run,not run,4173.6,05ad3f9,2026-12-27,30401,54.1,not run
top-route-21,tcx,7_route,5.7,0.0,5.2,0,0,4174.5,05ad3f9,2026-12-27,30412,54.1,not run
top-eco-20,tcx,7_eco,9.1,0.0,1.5,0,0,45960.7,05ad3f9,2026-12-27,1469557,91.7,not run
top-eco2-20,tcx,7_eco2,9.4,0.0,5.0,0,0,45960.7,05ad3f9,2026-12-27,1469571,91.7,not run
top-final-21,tcx,8_final,9.4,0.0,5.0,0,0,45960.7,05ad3f9,2026-12-27,1469571,91.7,not run
