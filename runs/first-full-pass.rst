First full pass to GDS
======================

Both levels were taken from the stitched placements through the clock tree, global and detailed routing,
extraction and GDS, with the flow at commit 772f048 run by ``make THREADS=8`` for the partition (``THREADS=9``
for its routing) and ``THREADS=6`` for the top. The top placed, built its tree and routed against the
partition's views from its clock stage, and was extracted and signed off against the views of the routed
partition. Timing figures below are the flow's own (OpenROAD, OCV 5%, SS for setup, FF for hold); sign-off's
figures are in the sign-off records of the same runs.

Partition
---------

========================= ============================== ===================================
Stage (run)               Result                         Note
========================= ============================== ===================================
placement (ch-place-9)    +10.2 ps, 44,345 cells, 59.7%  12 chains, longest 663 flip-flops
clock tree (ch-clock-2)   +2.2 ps setup, +1.3 ps hold    828 hold buffers, 45,649 cells
global route (ch-route-3) no overflow, -41.0 / -38.0 ps  after repair on the global routes
detailed route            0 violations                   about 35 minutes
extraction (ch-final-1)   -33.6 ps setup, -30.7 ps hold  SS and FF, from the written SPEF
========================= ============================== ===================================

The band's flip-flops arrive at 275 to 320 ps after the partition pin at SS with estimated wires, and at a
mean of 236.8 ps once extracted (the figure that the top reads from the partition's views). The register
files arrive at 264 to 276 ps against a target of 264 ps. ``rx_clk`` reaches its flip-flops at 180 to 192
ps.

An incremental repair round on the routed partition (removing fillers, repairing hold, routing the changed
nets again) broke the connectivity of nets it had not touched and ended in a crash of the detailed router,
so the ECO stage now only extracts and reports. Its first version also saved the database after extraction,
which drops the router's patches, and sign-off's routing and drc checks then found thousands of minimum
area and enclosure markers. The stage now writes the routed database before it extracts.

Top
---

========================= ============================== ===================================
Stage (run)               Result                         Note
========================= ============================== ===================================
placement (top-place-9)   +6.6 ps, 27,720 cells, 53.9%   repeaters every 60 um at most
clock tree (top-clock-3)  +8.1 ps setup, +5.6 ps hold    partition views of its clock stage
global route (top-route-3) no overflow, -754.6 ps        scan outputs, no repair at this level
detailed route            0 violations
========================= ============================== ===================================

Trunk segments as built, SS, estimated wires at the tree stage::

    segment  planned  measured
    T0       90       108.8   (pin to spine centre, 118 um of M5 behind one root buffer)
    T1       45       52.3 upper, 44.6 lower
    T2       35       31.5 upper, 31.3 lower
    T3       80       73.0 (padded by one buffer)

On the estimated wires T0 missed its plan by 19 ps. Measured flat on sign-off's extracted parasitics
(``make clock-report``, excerpt in ``runs/tcx_clock_SS.rpt``), every trunk segment meets its plan::

    T0  100.0   T1  41.4 to 43.3   T2  29.8 to 34.1   T3  75.1

The region segment does not. The partitions' flip-flops arrive 182.6 to 274.4 ps after their gate on
extracted wires (392 to 489 ps from the pin), a 92 ps spread where the tree stage estimated 45 ps, so the
skew is 98.5 ps inside each partition, 80.1 ps in the top and 112.4 ps block-wide, against 80 and 100 ps.
Insertion is at most 488.6 ps (limit 595), 99.60% of the ``core_clk`` flip-flops sit behind a gate, and
``rx_clk`` arrives at 175 ps with 11.9 ps of skew.

Failures found
--------------

* The top's register files were hung on the nearest tree buffer of any region, not of their own staging
  gate. Sign-off's equiv and rtl checks show 16 register-file clock inputs that differ from the RTL, and the
  final netlist fails the bench in gate-level simulation. The script now keeps each pin on its own gated
  tree; the top has not been rebuilt with it.
* The partition's scan outputs, 200 um or more from the top's south scan pins, miss the 400 ps output delay
  of the function mode at the top by up to 750 ps on the global routes, because the chains end at the far
  side of their strips and the long wires run on the lower layers.
* In the scan mode, the rx capture inputs miss hold by 24 ps (their minimum input delay is 0 there, and
  the flow repairs hold in the function mode only).
* In the function mode, scan_en was timed as a 1 GHz input to 7,238 scan enables, because only the flow,
  not the mode's constraints, set it aside. Sign-off's function mode now reads
  ``constraints/scan_enable.func.sdc``, which holds it low.
* The GDS written by KLayout from the DEF lacks 13 short M2 shapes of the database.

The scan shift simulation passes on both routed netlists (12 and 56 chains, ``runs/tcx_ch_scan_shift.rpt``
and ``runs/tcx_scan_shift.rpt``). Flat timing across the hierarchy (``runs/tcx_flat_timing.rpt``, both modes
at SS and FF) gives:

============ ====================== =======================================================
Mode, corner Worst setup            Worst hold
============ ====================== =======================================================
func, SS     -695.8 ps (scan outs)  -8.4 ps
func, FF     -444.5 ps (scan outs)  -17.5 ps
scan, SS     +647.8 ps              -14.0 ps (872 boundary endpoints, rx inputs and chains)
scan, FF     +829.6 ps              -22.3 ps (1,089 boundary endpoints)
============ ====================== =======================================================

A repair round after detailed routing was not run in this pass.

Sign-off
--------

The partition's run with ``--record`` ends SIGNOFF OPEN: 24 checks pass, routing, drc, lvs, ir (1.14%),
equiv, rtl, crossings, mutants and coverage among them, and gatesim, slack and electrical are open. The
top's run with ``--record`` ends with 16 checks passing (drc, routing, bench, mutants, coverage and the die
area goal among them), crossings failing only because its pending row had become stale (removed since), and
gatesim, equiv, rtl, macros, grid, power, ir, lvs, slack, clocks, electrical and levels open. The figures of
both runs are in ``runs/signoff.csv``.
