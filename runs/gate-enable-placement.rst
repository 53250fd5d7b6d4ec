Ungated registers beside the partition clock gate
=================================================

The partition's regional clock gate (``u_clock_gate.u_icg``) is placed at the ``core_clk`` port, half way up
the east edge, next to the ``active``, ``resync_ack``, ``resync`` and ``cfg_enable`` pins. Eight registers
run on the ungated clock: the gate enable, the capture enable, the flush request, the resync
acknowledgement and the two stages of each core-side synchronizer (``u_rx_reset_seen`` and
``u_stop_seen``). The plan puts all of them beside the gate. Runs ch-place-7 and top-place-6 were built
with ``make THREADS=4`` from commit cf7292e, which holds the change to three flow scripts described
below (``cf7292e`` in the run table). Timing is at SS with scan flops, OCV and uncertainty, with ideal
clocks at placement. The top's figures rest on the partition abstract and the typical-only register file
model, so they are estimates.

Cause
-----

In ch-place-6 these registers were free cells, and the placer pulled them toward the logic that they feed.
The gate enable register, which drives ``active`` and the gate, went to x = 77 um beside the new
``capture_enable`` register and the rx-side enable synchronizer at the west edge. The ``active`` path then
needed a BUFx10 into 44 fF of wire to reach the east pins::

    active (output)                       270.00  306.80  -36.80 (VIOLATED)

The ``resync_ack`` register went to x = 243 um, 80 um west of its pin, because it also drives the
dictionary clear.

Fix
---

``flow/tcx_ch/floorplan.tcl`` now takes every cell on the net of the ``core_clk`` port, other than the
gate, and places it in a column 4.32 um west of the gate, one register a row. The cells are found on the net
rather than by name, because synthesis names some of them after the ports and nets that they drive. Like
the gate, they are left placed at floorplan and fixed after the taps. Two flow library scripts changed
with it:

* ``flow/lib/scan.tcl`` replaces each flop by its scan twin by deleting and creating the instance, which
  lost the floorplan's location. The swap now keeps the location, orientation and placement status.
* ``flow/lib/grid.tcl`` fixed only clock gates after the taps. It now fixes every cell that the floorplan
  placed. At the top these are still the five clock gates alone.

================== ======================================== ====================== ======================
Register in RTL    Instance after synthesis                 ch-place-6 x, y (um)   ch-place-7 x, y (um)
================== ======================================== ====================== ======================
gate_enable        ``active$_DFF_P_``                       77.06, 22.41           315.58, 18.90
capture_enable     ``capture_enable$_DFF_P_``               76.03, 22.68           315.58, 19.17
flush_request      ``flush_request$_DFF_P_``                60.86, 21.87           315.58, 19.44
resync_ack_reg     ``resync_ack$_DFF_P_``                   242.57, 22.14          315.58, 19.71
u_rx_reset_seen    ``u_rx_reset_seen.sync_stage1$_DFF_P_``  60.91, 23.22           315.58, 20.52
u_rx_reset_seen    ``rx_released$_DFF_P_``                  not recorded           315.58, 19.98
u_stop_seen        ``u_stop_seen.sync_stage1$_DFF_P_``      62.64, 23.49           315.58, 20.79
u_stop_seen        ``stop_seen$_DFF_P_``                    not recorded           315.58, 20.25
================== ======================================== ====================== ======================

The gate is at x = 319.90 um, y = 20.25 um in both runs.

Results
-------

ch-place-7 places at +8.2 ps with no failing endpoint. The ports and the gate enable now have wide
margins::

    active (output)                       270.00  139.92  130.08 (MET)
    resync_ack (output)                   270.00  171.34   98.66 (MET)
    u_clock_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)  905.70   86.80  818.90 (MET)
    active$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  937.40  822.41  114.99 (MET)

The capture enable now crosses the partition to the rx-side synchronizer. Under the 1,000 ps bound it
arrives at 342.8 ps through two BUFx3 and keeps 615.7 ps of slack. The flush request makes the same
crossing with 621.5 ps. In ch-place-6 the worst bounded path had 711.1 ps, so these two are now the
tightest crossings, with ample margin::

    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ capture_enable$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.1   37.7   64.0   64.0 v capture_enable$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    9.5   77.9   47.0  110.9 ^ _47932_/Y (INVx2_ASAP7_75t_R)
         1   21.7  116.6   89.7  200.6 ^ place7182/Y (BUFx3_ASAP7_75t_R)
         1   13.5   77.5  125.6  326.2 ^ place7181/Y (BUFx3_ASAP7_75t_R)
                    89.8   16.7  342.8 ^ u_elastic_buffer.u_enable_sync.sync_stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         1000.0 1000.0   max_delay
                          -41.4  958.6   library setup time
                                 615.7   slack (MET)

The worst placed path is now in the packer (``u_packer.out_data[173]``, +8.2 ps). Placed hold fell from
40.5 ps to 17.2 ps, because ``cfg_enable`` now reaches ``capture_enable`` through only its port buffer.

After the stock early tree, setup improved from -86.0 ps to -61.3 ps, but hold got worse, from -25.3 ps to
-76.8 ps. The three failing hold paths all run from core inputs to the registers beside the gate:
``cfg_enable`` to ``capture_enable`` (-76.8 ps), ``resync`` to ``resync_ack`` (-51.1 ps) and ``resync``
to ``u_packer.resync_pending`` (-5.4 ps). The stock tree gives the ungated registers 489.7 ps of insertion,
the latest of any sink, while the input delays count from the mean arrival of 395.3 ps. In ch-place-6 the
240 um of wire from the pins covered this gap. The planned trunk balances these registers to their
region's 390 ps, and then the margin is about the 17 ps seen at placement. Hold is not repaired in this
flow yet.

The abstract follows the partition. At the smallest load of its SS view (2.88 fF) the rising
clock-to-output fell from 725.9 ps to 577.1 ps on ``active`` and from 679.3 ps to 606.0 ps on
``resync_ack``. These figures include the partition's early tree.

The top places at +2.2 ps (top-place-6). Its worst path still starts at a partition's ``resync_ack``,
which now leaves ``u_ch0`` at 208.1 ps where ``u_ch1`` gave 246.2 ps in top-place-5. The top's logic was
placed anew around the new abstract, and the path now runs through 18 cells to the unread count of
staging 2::

    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ u_ch0/core_clk (tcx_ch)
         2    2.7   21.5  208.1  208.1 ^ u_ch0/resync_ack (tcx_ch)
         2    1.8   34.3   23.2  231.3 v _20063_/Y (NOR2x1_ASAP7_75t_R)
         6    8.2   71.1   77.6  733.9 ^ _20119_/Y (AO31x2_ASAP7_75t_R)
         1    0.6   15.7   31.1  944.4 v _30507_/Y (AND2x2_ASAP7_75t_R)
                    15.7    0.0  944.4 v u_staging2.unread_count[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                          -23.4  946.6   library setup time
                                   2.2   slack (MET)

=========================== ============ ============ ============ ============
Figure                      ch-place-6   ch-place-7   top-place-5  top-place-6
=========================== ============ ============ ============ ============
Commit                      f0cde7d      cf7292e f0cde7d      cf7292e
Cells at placement          44,605       44,565       24,844       24,756
Utilization at placement    59.9%        59.8%        53.5%        53.5%
Cell area (um2)             6,190.2      6,186.1      3,468.4      3,456.4
SLVT cells                  697          390          41           14
Place WNS (ps)              -36.8        +8.2         +5.2         +2.2
Place TNS (ps)              -36.8        0.0          0.0          0.0
Place hold (ps)             40.5         17.2         11.9         11.6
Tree WNS (ps)               -86.0        -61.3        -312.6       not run
Tree TNS (ps)               -57,059.1    -55,098.6    -28,356.4    not run
Tree hold (ps)              -25.3        -76.8        -469.5       not run
Early verdict               PARTIAL      PARTIAL      PARTIAL      PARTIAL
=========================== ============ ============ ============ ============

Checks
------

On the ch-place-7 database ``make ci-flow`` passed (``CI FLOW CHECK PASS: tcx_ch 5_place`` and
``CHECK FLOORPLAN PASS: tcx_ch``), and ``make ci-flow-bad`` and ``make check-floorplan-bad`` failed their
bad inputs as they must. ``make check-floorplan`` passed at both levels, with the same outline and channels
of 8.11, 8.11 and 8.06 um. ``signoff run --early`` passed all five of its checks on both placed databases
(SIGNOFF PARTIAL).

Not run
-------

The top's early tree was not rerun, so its tree figures are still those of top-place-5. No global route
was run and hold is not repaired, so the hold misses at the partition's tree stay open. The bench, mutant
and coverage runs were not repeated, because no RTL changed. The layout pictures in ``runs/`` were not
regenerated and still show ch-place-6 and top-place-5. The positions of the two second synchronizer
stages in ch-place-6 were not recorded.
