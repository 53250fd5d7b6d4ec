Release 1.5: every record carries its cut (make signoff of 70dbf99)
==================================================================

Two faults against the Interface specification needed RTL changes to the
released design. A record with the repeat flag left its cut out, and the
decoder then rebuilt the entry's cut in its place, although an entry holds
only the payload hash: two different 4-dword cuts under one header (dword 1
0x2DC09DE2 against 0x42F8AFAD) share the hash 0x99D3EF7C, and the second
TLP's cut came out as the first one's with nothing to mark it. And a time
slot written for the elapsed count in the cycle of an enable rise left the
rise's request set, so one rise gave two time slots one count apart.

Cause and fix
-------------

- ``tcx_ch_encoder.v``: the record length no longer drops the cut when the
  repeat flag is set. The flag and ``REPEATS`` stay as they were.
- ``tcx_staging.v``: ``time_pending <= (enable_rise | time_pending) &
  !time_write``, so a slot written in the rise cycle serves the rise.
- The decoder of the bench reads the cut of every record and checks the
  repeat flag against the entry's payload hash both ways.

The ``dictionary`` run now starts with the two TLPs of one header and one
payload hash, and the ``time_wrap`` run keeps channel 1 disabled from the core
reset until about 32,900 counts later. On the RTL before the change both fail:

.. code-block:: text

   dictionary: BENCH FAIL channel 0 decoder at output ts 8589934703: repeat record
     header 09c301 with payload hash 82709aea against the entry's 99d3ef7c
   time_wrap:  BENCH FAIL channel 1: 3 time slots, 2 from its enable rise at
     734439407558 on, expected 2 and 1 (the second at 734439407562)

On the RTL after it every one of the twelve runs passes, and sign-off's bench,
coverage and mutants checks pass at both levels.

The layout run
--------------

One ``make signoff THREADS=8`` in a clean clone of commit 70dbf99, from 15:42
UTC. Both levels gave SIGNOFF PASS with ``--record`` (``tcx_ch`` 28 passed,
``tcx`` 29), the partition 29 with ``--release``, and every project check
passed but the clock report. Every stage was built again from synthesis (runs ch-synth-4 to
ch-final-18 and top-synth-3 to top-final-17). The top's first ECO round
routed its changes without the DRT-1231 stop of the earlier builds, so no
net was rerouted in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (fb0b3bd)
     - Release 1.5 (70dbf99)
   * - ``tcx_ch`` sign-off
     - SIGNOFF PASS, setup +8.4 ps, hold +5.3 ps
     - SIGNOFF PASS, setup +7.5 ps, hold +4.9 ps
   * - ``tcx_ch`` synthesized cells (sign-off's count), final cells, die
     - 45,459, 179,071, 12,871.5 um²
     - 45,478, 179,076, 12,866.0 um²
   * - ``tcx_ch`` power, IR drop (VDD / VSS)
     - 67.2 mW, 1.14% / 1.09%
     - 67.2 mW, 1.16% / 1.10%
   * - ``tcx`` sign-off
     - SIGNOFF PASS, setup +12.6 ps, hold +2.4 ps
     - SIGNOFF PASS, setup +12.5 ps, hold +4.4 ps
   * - ``tcx`` power, IR drop (VDD / VSS), port-register spread at SS
     - 438.9 mW, 1.07% / 1.09%, 12.8 ps
     - 438.7 mW, 1.00% / 1.15%, 25.1 ps
   * - flat timing, function mode SS setup / FF hold
     - +6.6 ps / +1.4 ps
     - +5.0 ps / +4.2 ps
   * - SLVT share, partition / top
     - 5.90% / 0.44%
     - 6.70% / 0.51%
   * - ``make clock-report``
     - CLOCK REPORT PASS
     - CLOCK REPORT FAIL (region R)

Clock report
------------

``make clock-report`` on sign-off's netlists and parasitics (excerpt
``runs/tcx_clock_SS.rpt``; the flow's own netlists and extraction read the
same figures to the digit):

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Release 1.4 (top-final-15)
     - Release 1.5 (top-final-17)
   * - T0
     - 90 +/- 10 ps
     - 90.3
     - 91.5
   * - T1 upper / lower
     - 45 +/- 10 ps
     - 45.5 / 45.2
     - 44.7 / 46.8
   * - T2
     - 35 +/- 10 ps
     - 38.2 to 42.4
     - 35.5 to 42.1
   * - T3
     - 80 +/- 10 ps
     - 87.4
     - 71.8
   * - R, partitions' gated flip-flops
     - 390 +/- 25 ps
     - 368.5 to 410.3
     - 367.9 to 415.3 (12 late in partitions 2 and 3)
   * - R, output region
     - 390 +/- 25 ps
     - 368.0 to 399.4
     - 361.2 to 385.0 (243 early)
   * - R, staging 0 to 3
     - 390 +/- 25 ps
     - 370.9 to 399.8
     - 363.6 to 405.3 (68 of staging 0 early)
   * - R, register files
     - 365 +/- 25 ps
     - 348.9 to 375.1
     - 340.4 to 397.6 (six of staging 2 late)
   * - skew, partition / top / block-wide
     - 80 / 80 / 100 ps
     - 58.7 / 61.0 / 61.4
     - 61.6 / 70.3 / 74.9

The first ECO round read the regions as follows (``7_eco`` log), and each miss
has its cause there:

.. code-block:: text

   region output at 372.8 ps, 0 pads added ahead of its gate, now 372.9 ps (361.0 to 384.9)
     against 390.0; segment to the gate 71.5 ps, now 71.5 (limit 88.0)
   region staging0 at 379.0 ps, 0 pads added and 0 removed, now 379.0 ps (363.3 to 394.7) against 390.0
   region partition 2 at 171.2 ps, trunk_tap2 takes BUFx24_ASAP7_75t_L, now 175.9 ps against 175.6
   region partition 3 at 170.9 ps, trunk_tap3 takes BUFx24_ASAP7_75t_L, now 175.6 ps against 175.6

- Output region: a 25 ps pad ahead of the gate would take T3 past the 88 ps
  that the flow holds it to, and no trim cell fitted in the 16.5 ps left, so
  the pad came out again. The region has no pad chain below its gate, whose
  net drives three tree roots. In release 1.4 one pad fitted (T3 87.7 ps
  after it).
- Staging 0: the round pads a region while its middle lies more than half a
  pad (12.5 ps) below 390 ps. Its middle was 11.0 ps below, and its 31.4 ps
  spread then leaves the earliest flip-flops 1.4 ps outside.
- Partitions 2 and 3: the taps were sized to 175.9 and 175.6 ps against
  175.6, but the routed lower branch and taps came out later (T1 lower 46.8
  against 45.6 ps read, T2 41.9 against 38.8 ps), about 4 ps on each
  partition pin. The partition's own spread (160.7 to 202.5 ps from its gate,
  41.8 ps) leaves 4.1 ps each side of the window.
- Staging 2's register files: the clock stage already read its u_ram0 wclk at
  340.6 ps and the other seven pins at 388.8 to 395.4 ps, against 371 ps, so
  the pins hang on two branches about 50 ps apart. The cause in the tree
  builder was not traced; staging 3 showed the same kind of split in earlier
  builds.

Not done
--------

No fix was built or tried in this session. A top-only ECO round on the
routed top, and a new partition layout for the partitions' window, were left
for a later run; the figures above are those of the one release run.

The top's ``--release`` run again
---------------------------------

The top's ``signoff run --release`` was run again to the end (03:57 to
05:08 UTC, 27 December) in a new clone of 70dbf99 on the release run's build
folder: SIGNOFF FAIL, 28 passed (routing, IR drop, DRC, LVS and goals among
them), ``levels`` failed with "tcx_ch: no run of its own has judged this
GDS", and ``record`` then failed on the power figure, which lacked the
partitions (170.0 mW against the recorded 438.9 mW). The partition's
``--record`` run of the release is in that build folder; why ``levels`` did
not find it from the new clone was not traced.
