Region R after release 1.5: the clock ECO by window, on split nets
===================================================================

Release 1.5 (the ``make signoff`` of 70dbf99, runs ch-final-18 and
top-final-17) met every trunk segment and missed region R in four places
(``runs/release-1.5.rst``): the output region 361.2 to 385.0 ps, staging 0
363.6 to 395.0 ps, partitions 2 and 3 up to 415.3 ps, and six of staging 2's
register-file clock pins up to 397.6 ps, against 390 +/- 25 ps for flip-flops
and 365 +/- 25 ps for register files. This record gives the changes to the
top's clock ECO (``flow/lib/clock_tree.tcl``, ``flow/lib/eco.tcl``,
``flow/tcx/route.tcl``), the scratch rounds that they were read on, and the
``make signoff`` that built them.

Causes and changes
------------------

Each cause was read from the first ECO round of the release run
(``7_eco`` log) and is mended in the flow wherever it occurs:

- The output region had no pad chain below its gate, whose net drives three
  tree roots, and a pad ahead of the gate did not fit in trunk segment T3
  (71.5 ps read, held at 88 ps). A region with no chain now starts one: a
  pad beside the gate drives what the gate drove, and counts in region R.
- Staging 0's middle lay 11.0 ps below 390 ps, inside the half pad that the
  round acted on, and its last pad had no slower size, so its 31.4 ps spread
  left 68 flip-flops early. The top's regions are now judged by their
  earliest and latest flip-flop against the window less a 4 ps margin. A
  region inside is left untouched; a region outside takes its last pad's
  size first, then whole pads, and, if still early, one pad more whose size
  is chosen together with the pad before it.
- The routed taps of partitions 2 and 3 came about 4 ps later than the
  round had read them. The second ECO round now counts, on the first
  round's wires, the regions, partition pins and register files outside
  their windows, opens only for those or for repair, and retrims them (the
  branch buffers keep the first round's sizes, since a new size there
  reroutes the spine centre's net).
- Staging 2's register-file pins hung on two branches about 50 ps apart
  from the clock stage on. Each register-file clock buffer outside its
  window now moves onto the net of its own region's tree that lands it
  nearest, among nets that drive buffers alone and preferring one that no
  other such buffer taps, and takes the size of BUFx8 or stronger that
  lands nearest.

Reading the changes before routing
----------------------------------

The first form of the change (e542097) was run in scratch on a copy of the
release run's routed top (``7_route`` of top-route-20), at 6 threads, through
both ECO rounds (runs top-eco-17 and top-eco2-16). Its first round read the regions inside: output region 382.4 to
406.7 ps, staging 0 374.6 to 406.0 ps, staging 2 374.0 to 405.5 ps. Once
routed, the second round read the output region at 361.4 to 386.4 ps, no
later than before its pad, and two register-file pins that had moved onto a
leaf net at 405 ps against 370 ps read.

The cause: the pad took the gate's loads onto a new net, and the gate kept
the routed net with its extracted wire. The timer then read the gate as
still loaded by the whole wire, and the pad as loaded by none. Re-timed on
the same routed top, a BUFx12f pad after the output gate gave:

.. list-table::
   :header-rows: 1

   * - Reading
     - Gate output
     - Pad output
     - Region middle
   * - routed and extracted (first scratch round)
     - 188.5 ps
     - 212.2 ps
     - 373.9 ps
   * - pad on a new net, gate on the routed net (e542097)
     - 198.5 ps
     - 225.3 ps
     - 394.4 ps
   * - both on new nets, the wire's capacitance lumped on the pad
     - 188.1 ps
     - (not printed)
     - 381.8 ps
   * - both on new nets, the routed net's wire model on the pad
     - 188.1 ps
     - 211.5 ps
     - 372.8 ps

The region's three roots read 214.7, 217.1 and 227.9 ps with the wire model
against 215.4, 218.3 and 229.5 ps routed. Without any pad the gate read
204.3 ps: on the short net after the pad it is 15.8 ps faster, so the pad
added 0.7 ps to the region where the old reading gave 20.9 ps.

Commit 24c6342 therefore splits the routed net: the cell before the pad and
the pad each get a new net, the routed net is removed, and the pad's output
takes the routed net's reduced wire model (pi model and each load's Elmore
delay at both edges and extremes); removing a pad gives its model back to
the cell before it. The same scratch's second round showed that a size
change reads on routed wires within 0.1 ps: partitions 2 and 3's taps were
sized to 175.3 and 176.1 ps and routed at 175.3 and 176.2 ps. Register-file
buffers no longer move onto leaf nets, and their sizes stay at BUFx8 or
stronger: a BUFx3 chosen by size alone drove its register file with a
109 ps edge.

Commit 24c6342 in scratch
-------------------------

Both ECO rounds and the final stage of 24c6342 were run in scratch on the
same copy of release 1.5's routed top (6 threads, against the flow's 8; runs
top-eco-18, top-eco2-17 and top-final-18), and
``make clock-report`` read the result on the flow's netlist and extraction
with release 1.5's partition. The first round read, and the second round
found on the first round's wires:

.. list-table::
   :header-rows: 1

   * - Region
     - First round, read
     - First round, routed
     - After the second round, routed
   * - output region
     - 381.5 to 405.4 ps
     - 383.1 to 407.3 ps
     - 382.9 to 407.3 ps
   * - staging 0
     - 374.4 to 405.8 ps
     - 374.7 to 406.1 ps
     - 377.6 to 409.0 ps
   * - staging 2
     - 374.1 to 405.6 ps
     - 383.8 to 414.7 ps
     - 378.9 to 410.0 ps
   * - partition pins 2 / 3
     - 175.9 / 175.6 ps (target 175.6)
     - 181.8 / 182.6 ps
     - 175.4 / 176.2 ps read, flip-flops up to 412.0 ps
   * - staging 2's u_ram3 clock pins
     - 377.6 / 377.8 ps
     - 406.9 / 406.3 ps
     - up to 398.0 ps

The trunk report passed every trunk segment (T0 91.5 ps, T1 44.3 / 47.2 ps,
T2 35.3 to 39.1 ps, T3 72.2 ps), skew (65.3 ps top, 61.5 to 61.6 ps each
partition, 67.3 ps block-wide), insertion (412.0 ps), the rx clocks and the
axi_clk offset (+1.2 ps), and region R in every flip-flop region; it missed
two of staging 2's register-file clock pins (u_ram3 wclk and rclk, up to
398.0 ps against 390 ps). The second round's setup was +9.4 ps at SS and its
hold +5.0 ps at FF.

Staging 2's region came 9.7 ps later once routed than read in the first
round: six register-file buffers had moved onto its root net, whose new
wires the round does not read. u_ram3's two buffers stayed on a net 22 ps
behind its driver, since no buffer of the root net stood within the 40 um
reach of their pins, while two register-file buffers on that net stood 25 um
away.

A register file's buffer in reach of a net by any of its buffer inputs
----------------------------------------------------------------------

The commit after 24c6342 counts a net as in reach of a register-file pin where any
buffer input on it, register-file buffers' included, stands within the
40 um reach, and reads the moved input on the wire of that nearest input.
The second round was run again in scratch with it, on the same first round
(top-eco-18), then the final stage and ``make clock-report`` as above (runs
top-eco2-18 and top-final-19). The
round moved u_ram3's two buffers onto staging 2's root net (read 358.8 and
367.8 ps) and routed 21 nets (setup +9.4 ps at SS, hold +2.3 ps at FF).

The trunk report passed, CLOCK REPORT PASS on the flow's netlist and
extraction: every trunk segment (T0 91.4 ps, T1 44.3 / 47.1 ps, T2 35.3 to
39.1 ps, T3 72.2 ps), and region R everywhere:

.. code-block:: text

   R  flop  (no planned gate)              103    369.4 to 409.9  390 +/- 25  0  pass
   R  flop  u_ch0/u_clock_gate.u_icg/GCLK  5295   370.1 to 412.0  390 +/- 25  0  pass
   R  flop  u_ch1/u_clock_gate.u_icg/GCLK  5295   369.4 to 411.3  390 +/- 25  0  pass
   R  flop  u_ch2/u_clock_gate.u_icg/GCLK  5295   370.0 to 411.9  390 +/- 25  0  pass
   R  flop  u_ch3/u_clock_gate.u_icg/GCLK  5295   369.8 to 411.6  390 +/- 25  0  pass
   R  flop  u_output_gate.u_icg/GCLK       2955   382.9 to 407.3  390 +/- 25  0  pass
   R  flop  u_staging0_gate.u_icg/GCLK     308    377.6 to 409.0  390 +/- 25  0  pass
   R  flop  u_staging1_gate.u_icg/GCLK     308    373.5 to 390.4  390 +/- 25  0  pass
   R  flop  u_staging2_gate.u_icg/GCLK     308    379.6 to 413.3  390 +/- 25  0  pass
   R  flop  u_staging3_gate.u_icg/GCLK     308    370.6 to 385.0  390 +/- 25  0  pass
   R  ram   u_staging2_gate.u_icg/GCLK     8      358.6 to 367.7  365 +/- 25  0  pass
   R  ram   u_staging3_gate.u_icg/GCLK     8      344.6 to 374.3  365 +/- 25  0  pass

Staging 2's flip-flops came 3.1 ps later than the round read (410.2 ps),
since the two buffers' new wires on the root net are not read until routed;
they keep 1.7 ps of the window, the least of any region. This is a scratch
build on release 1.5's routed top, not a ``make signoff``.

The make signoff of 24c6342, stopped
------------------------------------

A ``make signoff THREADS=8`` of 24c6342 in a clean clone started at 23:10
UTC. The partition came out the same as release 1.5's to the byte (its
DEF, less comments, matches ch-final-18's): runs ch-synth-5 to ch-final-19,
SIGNOFF PASS with ``--record`` (28 passed) and with ``--release`` (29
passed, setup +7.5 ps, hold +4.9 ps). The top's synthesized netlist and its
placement and clock-stage databases matched release 1.5's as well (runs
top-synth-4 to top-clock-22). The run was stopped at 02:09 UTC in the top's
route stage: its ECO rounds lack the register-file reach above, without
which the same rounds in scratch missed two register-file pins, so its
layout could not pass the clock report.

Sign-off of the scratch top
---------------------------

``signoff run signoff/tcx.toml`` (without ``--record``) on the scratch top
of top-final-19, with its GDS streamed by hand as the flow's GDS step does
and release 1.5's partition: SIGNOFF FAIL, 28 passed, setup +16.8 ps at SS
and hold +2.3 ps at FF. LVS, DRC, routing, IR drop, timing, clocks,
constraints and every other layout check passed. The two failures come from
the scratch build, not the layout: ``levels`` found no partition run that
had judged the partition's GDS at its path in the scratch folder (the
partition's own run of the stopped 24c6342 build was copied there), and
``record`` compared the power figure without the partitions (170.0 mW)
against the recorded 438.7 mW. This judges the layout of the ECO change; it
is not a sign-off of the design.

Flat timing of the scratch top
------------------------------

``make flat-timing`` and ``make clock-report`` on sign-off's netlists and
parasitics of that scratch run (top-final-19, with release 1.5's partition):
CLOCK REPORT PASS, and FLAT TIMING PASS in all four runs: function mode at
SS setup +7.4 ps and hold +13.2 ps, at FF hold +1.9 ps; scan shift at SS
hold +13.2 ps, at FF hold +1.9 ps. Hold at FF keeps 1.9 ps (release 1.5:
+4.2 ps).

The flow's own rounds at the flow's thread count
------------------------------------------------

The scratch rounds above ran the second round of f9600b3 on 24c6342's first
round, at 6 threads. To read what ``make signoff`` of f9600b3 builds, both
ECO rounds and the final stage were run at the flow's 8 threads in a clean
clone (a535dcd, whose flow files are f9600b3's) on a copy of release 1.5's
routed top, which the stopped ``make signoff`` of 24c6342 had reproduced to
the byte up to its clock stage (runs top-eco-19, top-eco2-19 and
top-final-20). The first round moved seven of staging 2's register-file
buffers onto its root net; routed, staging 2 read 381.3 to 417.9 ps and the
partition pins 2 and 3 181.8 and 182.6 ps, and the second round brought
them back by staging 2's last pad and the lower taps' sizes (setup +9.4 ps
at SS, hold +5.0 ps at FF). ``make clock-report`` on the flow's netlist and
extraction (``runs/tcx_clock_SS_scratch_f9600b3.rpt``): CLOCK REPORT PASS,
T0 91.5 ps, T1 44.3 / 47.2 ps, T3 72.2 ps, insertion 412.0 ps, skew 66.4 ps
top and 67.3 ps block-wide, axi_clk offset +1.2 ps, and region R met
everywhere:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.5 (top-final-17)
     - Scratch of f9600b3 (top-final-20)
   * - output region
     - 361.2 to 385.0 ps (243 early)
     - 383.0 to 407.3 ps
   * - staging 0
     - 363.6 to 395.0 ps (68 early)
     - 377.6 to 409.0 ps
   * - staging 2
     - 369.0 to 400.9 ps
     - 374.4 to 411.1 ps
   * - partitions 0 to 3
     - 367.9 to 415.3 ps (12 late)
     - 369.5 to 412.0 ps
   * - staging 2's register files
     - 340.4 to 397.6 ps (6 late)
     - 356.5 to 367.5 ps
   * - ungated flip-flops
     - 370.1 to 410.7 ps
     - 369.5 to 409.9 ps

The least room left is 3.0 ps at the partitions' latest flip-flops and
3.9 ps at staging 2's. These are scratch builds; the design is signed off
only by a ``make signoff`` of the change.

The ``make signoff`` of commit 05ad3f9, whose flow is f9600b3's, built both
rounds again from an empty build folder to the same netlist as top-final-20
and gave CLOCK REPORT PASS on sign-off's netlists and parasitics with the
same figures (run record Release 1.6).
