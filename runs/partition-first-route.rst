Partition tree and first global route
=====================================

Runs ch-clock-1 and ch-route-1 took the stitched partition (ch-place-8, twelve chains, +7.9 ps at
placement) through its clock tree and into global routing, from commit b872d71 with ``make THREADS=8``.
The tree runs below the regional gate (swapped to ``ICGx5_ASAP7_75t_L``), with the eight ungated
flip-flops on a buffer of their own and padded to the band's mean, and every register-file clock pin on a
BUFx8 of its own. Hold was repaired at FF with a 10 ps margin, setup at SS.

Clock tree
----------

Before repair, the gated flip-flops arrived at 298 to 328 ps (SS, late, estimated wires), against 220 ps
planned for the partition's share of the trunk. The tree builder's root buffer sits at the centre of the
band and drives 160 um of wire each way, and the far flip-flops are 320 um from the gate at the east edge,
so the wire alone costs about 150 ps at SS. After timing repair and legalization the same flip-flops read
317 to 419 ps, and the input ports' reference register (chosen by mean arrival) read 394 ps against 325 ps
for the aligner registers behind ``cfg_cut_len``. The register-file buffers came out 30 to 50 ps late of
their target, because the buffer's own delay into the macro's 25 fF clock pin was estimated at 30 ps.

Congestion
----------

Global routing stopped with 5,601 overflowed edges, all horizontal and all between x = 120 and 200 um,
over and beside the dictionary's four register files::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     287679    169258  58.84%     4 / 0 / 373
    M4     315839    158208  50.09%     4 / 0 / 1567
    M6     214744     50633  23.58%     5 / 0 / 3644

The band was one macro tall with its halos (38.07 um of core for 33.6 um of macro), so the register
files, whose obstructions cover M1 to M4, left almost no M2 or M4 track past them, and every datapath net
between the west half (elastic buffer, aligner, hasher) and the east half (encoder, packer) had to cross
on M6 over the macros.

Fix
---

The band now keeps a routing margin of 5.4 um above and below the register files (``macro_routing_margin``
in ``flow/tcx_ch/setup.tcl``), which adds about 800 horizontal tracks on M2, M4 and M6 across the
dictionary. At the same starting utilization the partition becomes 48.87 um of core by about 250 um,
which also shortens the clock tree's reach. The margin is the largest that keeps the top's partition
column (four partitions and three 8.1 um channels) inside the top's die at 53%. The register-file buffer
delay is now estimated at 65 ps.

=========================== ================== ==================
Figure                      ch-clock-1         target
=========================== ================== ==================
setup WNS after repair      -45.1 ps           0
hold WNS after repair (FF)  -19.6 ps           0
core_clk flip-flops (SS)    317 to 419 ps      220 +/- 25 (plan)
rx_clk flip-flops (SS)      179 to 195 ps      350 limit
global route overflow       5,601              0
=========================== ================== ==================

Detailed routing, extraction and sign-off were not run on this floorplan.
