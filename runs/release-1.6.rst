Release 1.6: region R met (make signoff of 05ad3f9)
==================================================

Release 1.5 met every trunk segment and missed region R in four places
(``runs/release-1.5.rst``). The top's clock ECO now mends each cause in the
flow (``runs/region-r-eco.rst``: commits e542097, 24c6342 and f9600b3). This
record gives the one ``make signoff`` that built the change and the release's
figures. The RTL, the constraints and the partition's flow are those of
release 1.5.

The layout run
--------------

One ``make signoff THREADS=8`` in a clean clone of commit 05ad3f9 (whose
flow is that of f9600b3), with an empty build folder, from 05:42 UTC on
27 December. Every stage was built again from synthesis (runs ch-synth-6 to
ch-final-20 and top-synth-5 to top-final-21).

- The partition came out as release 1.5's: its final database, netlist and
  stage figures are the same to the byte as ch-final-18's (setup +7.5 ps,
  hold +4.9 ps).
- The top's stages to the routed top read the same as release 1.5's (the
  logs of every stage to ``7_route`` match but for run times), and its ECO
  rounds read the same as the scratch rounds of f9600b3 on release 1.5's
  routed top (runs top-eco-19 to top-final-20 of ``runs/region-r-eco.rst``).

Both levels gave SIGNOFF PASS with ``--record`` (``tcx_ch`` 28 passed,
``tcx`` 29) and with ``--release`` in the same clone (``tcx_ch`` 29,
``tcx`` 30; the top's ran beside its ``--record`` run at 6 threads), and every
project check passed: scan shift, the four-state and latency simulations,
flat timing, the clock report, SLVT share, the floorplan checks, the IR sum
and the GDS layer counts, then the hand-off views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (70dbf99)
     - Release 1.6 (05ad3f9)
   * - ``tcx_ch`` sign-off
     - SIGNOFF PASS, setup +7.5 ps, hold +4.9 ps
     - SIGNOFF PASS, setup +7.5 ps, hold +4.9 ps
   * - ``tcx_ch`` power, IR drop (VDD / VSS)
     - 67.2 mW, 1.16% / 1.10%
     - 67.2 mW, 1.16% / 1.10%
   * - ``tcx`` sign-off
     - SIGNOFF PASS, setup +12.5 ps, hold +4.4 ps
     - SIGNOFF PASS, setup +16.8 ps, hold +5.0 ps
   * - ``tcx`` power, IR drop (VDD / VSS), port-register spread at SS
     - 438.7 mW, 1.00% / 1.15%, 25.1 ps
     - 438.7 mW, 1.00% / 1.15%, 18.6 ps
   * - IR sum of both levels (VDD / VSS)
     - 2.16% / 2.26%
     - 2.16% / 2.26%
   * - flat timing, function mode SS setup / SS hold / FF hold
     - +5.0 ps / +14.2 ps / +4.2 ps
     - +7.4 ps / +20.1 ps / +4.3 ps
   * - SLVT share, partition / top
     - 6.70% / 0.51%
     - 6.70% / 0.43%
   * - ``make clock-report``
     - CLOCK REPORT FAIL (region R)
     - CLOCK REPORT PASS

Clock report
------------

``make clock-report`` on sign-off's netlists and parasitics (excerpt
``runs/tcx_clock_SS.rpt``). Every figure is the one that the flow's own
netlist and extraction gave in the scratch rounds of f9600b3
(``runs/tcx_clock_SS_scratch_f9600b3.rpt``), to the digit.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Release 1.5 (top-final-17)
     - Release 1.6 (top-final-21)
   * - T0
     - 90 +/- 10 ps
     - 91.5
     - 91.5
   * - T1 upper / lower
     - 45 +/- 10 ps
     - 44.7 / 46.8
     - 44.3 / 47.2
   * - T2
     - 35 +/- 10 ps
     - 35.5 to 42.1
     - 35.3 to 39.1
   * - T3
     - 80 +/- 10 ps
     - 71.8
     - 72.2
   * - R, partitions' gated flip-flops
     - 390 +/- 25 ps
     - 367.9 to 415.3 (12 late in partitions 2 and 3)
     - 369.5 to 412.0
   * - R, output region
     - 390 +/- 25 ps
     - 361.2 to 385.0 (243 early)
     - 383.0 to 407.3
   * - R, staging 0 to 3
     - 390 +/- 25 ps
     - 363.6 to 405.3 (68 of staging 0 early)
     - 370.7 to 411.1
   * - R, the 103 flip-flops without a planned gate
     - 390 +/- 25 ps
     - 370.1 to 410.7
     - 369.5 to 409.9
   * - R, register files
     - 365 +/- 25 ps
     - 340.4 to 397.6 (six of staging 2 late)
     - 344.7 to 374.4
   * - insertion
     - at most 595 ps
     - 415.3
     - 412.0
   * - skew, partition / top / block-wide
     - 80 / 80 / 100 ps
     - 61.6 / 70.3 / 74.9
     - 61.6 / 66.4 / 67.3
   * - axi_clk against the output region
     - 0 +/- 25 ps
     - -3.2
     - +1.2

The least room is 3.0 ps at the partitions' latest flip-flops (412.0 ps
against 415), 3.9 ps at staging 2's (411.1 ps), and 4.7 ps at staging 3's
earliest register-file pin (344.7 ps against 340). The rx clocks read 171.6
to 171.8 ps with 29.1 ps of skew, as before.

The ECO rounds of the run
-------------------------

The first round (top-eco-20) added 249 cells and resized 14, and routed 504
nets again without a DRT-1231 stop. The second round's dry count on the
routed first round found three regions outside: partitions 0 and 1 at 172.9
to 174.2 ps and partitions 2 and 3 at 181.8 to 182.6 ps at their pins,
against 175.6 ps with 4.0 ps of room less the 1.5 ps margin, and staging 2 at 376.8 to 413.4 ps. It sized the taps
of partitions 0, 2 and 3 (174.4, 175.4 and 176.2 ps read) and staging 2's
last pad (374.7 to 411.3 ps read), added 4 cells, resized 4 and routed 15
nets again (top-eco2-20: setup +9.4 ps at SS, hold +5.0 ps at FF).

Flat timing and the hand-off
----------------------------

Flat timing (``runs/tcx_flat_timing.rpt``) passes in all four runs: function
mode at SS setup +7.4 ps and hold +20.1 ps, at FF hold +4.3 ps; scan shift at
SS hold +20.1 ps, at FF hold +4.3 ps. Scan shift passes through 12 of 12
partition chains and 56 of 56 top chains (``runs/tcx_ch_scan_shift.rpt``,
``runs/tcx_scan_shift.rpt``). The hand-off views were written as the run's
last step; the manifest reads "commit 05ad3f9 with local changes", the run's
own ``runs/signoff.csv``. ``make signoff`` ended at 11:44 UTC with "both
levels signed off and every check passed" and exit status 0.

Routed layouts
--------------

The routed partition reads as release 1.5's: 7,476 of 35,916 bins outside
the macros over 100% on the router's final grid, peaking at 181%. The routed
top puts 6,550 of 174,424 bins over 100%, peaking at 175% at (288.7, 127.9)
um (``runs/tcx_ch_final.png``, ``runs/tcx_final.png``).
