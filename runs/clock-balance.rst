Clock: the partition's tree split at its root and balanced on global routes
============================================================================

The trunk report of the ``make signoff`` run of commit c87c340 (run
top-final-7, below) met T1 to T3 and the axi_clk offset, but missed T0 by
3.0 ps and region segment R in the partitions: 335 to 513 of each
partition's 5,295 flip-flops lay past 415 ps, from 370.4 to 437.4 ps, since
the partition's own tree spread its flip-flops over 62.8 ps where the region
leaves 50. This record holds how that spread was traced and cut, and the
trials that failed on the way. Figures are SS with the constraints' derate.
"Global routes" means the estimate on the global router's routes
(``estimate_parasitics -global_routing``), "extracted" the flow's extraction
of the routed partition, both in the partition's own context, where its
clock pin is driven by the constraints' driving cell (at the top the same
flip-flops read about 24 ps less from the partition's pin).

The run of commit c87c340
-------------------------

One ``make signoff THREADS=8`` in a clean clone of c87c340 (the T0 run at
twice the width and spacing, axi_clk balanced to the output region). The
partition came out as release 1.1's (run ch-final-10: its netlist and DEF
equal ch-final-9's byte for byte) and signed off again (28 passed with ``--record``, 29
with ``--release``). The top failed sign-off on one check:

::

  FAIL  drc          3 of 4 items passed, 2642 s
          fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (263.47, 119.00) in tcx, (263.65, 119.00) in tcx; stock blocks have none
          note: the deck ran on 231 of the die's 1152 windows; --seed draws others

The two markers sit on the T0 run at the centre buffer (spine x 263.5 um,
centre y 119 um). The deck forbids even multiples of the minimum width on M4
to M7 (M4.W.3, M5.W.3, M6.W.3, M7.W.3 in the kit's deck), so every end of a
wire at twice the width breaks it; the sampled windows caught two. The rule
now takes three times the width on M5 to M7 and the default on M4, where the
run only reaches its buffers' pins (commit ``Top clock: T0 rule at three
times the width``). That is not yet built through sign-off.

Everything else of the top passed: setup +8.1 ps, hold +5.2 ps, IR within
its limit, power 439.0 mW, LVS, equivalence, gate-level simulation and
mutants; so did scan shift, four-state and latency simulations, flat timing
in both modes at SS and FF, SLVT share, floorplan checks, IR sum, GDS layer
counts and the hand-off views. The trunk report (excerpt
``runs/tcx_clock_SS_top-final-7.rpt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (top-final-6)
     - c87c340 (top-final-7)
     - Plan
   * - T0
     - 118.8 ps
     - 103.0 ps
     - 90 +/- 10
   * - axi_clk less the output region's mean
     - -29.0 ps
     - -11.1 ps
     - 0 +/- 25
   * - partitions' flip-flops
     - 388.4 to 453.0 ps, 2,596 to 2,767 late
     - 370.4 to 437.4 ps, 335 to 513 late
     - 390 +/- 25
   * - output region
     - 364.0 to 428.6 ps, 483 outside
     - 346.4 to 411.8 ps, 2 outside
     - 390 +/- 25
   * - staging 3
     - 423.2 to 437.0 ps, 308 late
     - 408.4 to 421.0 ps, 182 late
     - 390 +/- 25
   * - ungated flip-flops
     - 368.2 to 424.6 ps, 2 outside
     - 351.6 to 419.6 ps, 37 outside
     - 390 +/- 25
   * - register-file clock pins outside
     - 4 of 8 a partition, 7 of 8 in staging 3
     - 0 or 1 a partition, 4 of 8 in staging 3
     - 365 +/- 25

Where the partition's spread comes from
----------------------------------------

``make clock-levels`` gained ``SPEF=global``, the estimate on the global
routes that a database after global routing holds. On the partition of
release 1.1 it read every level-5 subtree 14.5 to 24.1 ps later than the
extraction of the routed partition, a near-constant offset, so relative
arrivals can be judged on global routes in a few minutes instead of after
an hour of detailed routing. The global router itself takes the root net's
west run north round the register files (its guides climb to y = 43.9 um and
jog on M3 and M4 over bank 0), since M6 over the banks is full of the
dictionary's nets (37 wire segments on M6 within 1 um of the band's
middle between x = 77 and 145 um in the routed partition, all but one of
them signal nets); the east run lies straight on M6. Below the
root, the west half's level-3 buffers were clocked 13 ps after the east
half's, and the leaves between the banks (x = 123 to 144 um), which the tree
builder hung on level-5 buffers in bank 0's gap, 30 um west of them, came
last (262 to 275 ps extracted).

Trials on global routes
-----------------------

Each trial read the clock-stage database, changed the tree, ran the global
router (31 s) and read the flip-flops on global routes (release 1.1's clock
stage: 230.8 to 293.6 ps, mean 260.0). Scratch sessions with 2 to 4
threads; none wrote a database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flip-flops on global routes
     - Kept
   * - late leaves moved onto existing parents nearby, by a distance model
     - 230.8 to 335.1 ps: the chosen parents in bank 0's gap were late
       themselves and slowed further with the load
     - no
   * - late leaves moved to a copy of the nearest on-time parent
     - 231.7 to 292.1 ps: one copy took 23 leaves and came as late as they
     - no
   * - the tree builder's non-default rule taken off the root nets
     - 230.8 to 285.6 ps, but the east half's level-3 inputs 11 ps later
     - no
   * - root split, east root at 144 um, west at 93 um
     - 234.1 to 297.7 ps
     - no
   * - root split, 170 and 110 um
     - 230.3 to 284.5 ps
     - as a step
   * - root split, 190 and 93 um
     - 225.3 to 306.1 ps
     - no
   * - root split, 180 and 112.5 um
     - 219.0 to 266.2 ps
     - as a step
   * - root split, each root halfway to its loads (172.2 and 112.5 um)
     - 223.9 to 270.1 ps
     - yes
   * - root split with an ICGx8DC gate
     - 226.4 to 280.4 ps (2 ps gained at the roots)
     - no
   * - root split and copies of on-time parents for leaves more than 15 to 20
       ps after the mean
     - 219.3 to 261.2 ps up to 233.8 to 268.5 ps, by the bound
     - see below

The split places each root halfway between the tree builder's root and the
centre of its own level-3 loads, so the long run over the banks belongs to
the gate's net, and each root drives a short net. Moving late leaves looked
well on global routes alone, but failed in the flow (below).

In the flow
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ch-clock-11
     - partition clock stage: root split (``split_tree_root``)
     - east root at (171.5, 25.6), west root at (118.6, 25.2) before
       legalisation; flip-flops 203.0 to 230.4 ps on the placement estimate
       (release 1.1: 210.8 to 233.0)
   * - ch-route-14a
     - route stage: late leaves moved to copies of on-time parents after the
       first global route
     - flip-flops on global routes 208.9 to 280.8 ps before, 211.4 to 307.5
       ps after 8 copies: the copies' incremental routes were longer than in
       the trial; stopped
   * - ch-route-14b
     - level-5 subtrees padded towards the 80th percentile of their means on
       global routes, then leaves a whole pad early
     - 233.1 to 276.7 ps after the subtrees, 239.4 to 286.6 ps after 9 leaf
       pads: a pad ahead of a leaf routes its parent net again, which delayed
       that parent's far leaves; stopped
   * - ch-route-14c, ch-route-14d
     - subtree pads only, each last pad trimmed to the size that lands nearest
     - stopped in the first repair round on ``[ERROR EST-0104] inconsistent
       parasitics state``; the pads made by the database left the estimator
       inconsistent. Found on scratch sessions: estimating once on placement
       and again on the global routes clears it (so does ``insert_buffer``
       once the detailed placer has run); with either the repair ran
   * - ch-route-14
     - as 14c with the estimator reset
     - on global routes 208.9 to 280.8 ps before the balance, 233.1 to 276.7
       ps after 19 subtree pads (the ungated flip-flops' root with 2); repair
       round 1 +5.2 ps setup and +5.0 ps hold; detailed route with no
       violation

A pad is a BUFx4 of 22 ps there; one pad's size alone moved its subtree by
11 ps (BUFx12f 10.8 ps, BUFx4 21.9 ps on one level-5 buffer), which the trim
uses. The leaf pads stay in the flow library as an option, off in the
partition.

Extracted, ch-route-14 against release 1.1 (``make clock-levels`` on the
routed database and its extraction, before the ECO round):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ch-final-8)
     - ch-route-14
   * - gated flip-flops
     - 212.7 to 275.5 ps, mean 237.5
     - 214.5 to 255.1 ps, mean 240.1
   * - spread
     - 62.8 ps
     - 40.6 ps
   * - east level-3 inputs
     - 119.4 to 123.5 ps
     - 116.1 to 121.1 ps
   * - west level-3 inputs
     - 132.9 to 136.2 ps
     - 123.3 to 135.7 ps

The ECO rounds on that database did not close it (runs ch-eco-12 and
ch-eco2-12): the routed extraction read -9.0 ps setup at SS (TNS -114.7 ps)
and +1.1 ps hold at FF, where release 1.1's read -14.8 ps and -0.4 ps; the
first round changed 146 cells and routed 371 nets again, without router
violations, and its extraction then read -32.4 ps (TNS -838.9 ps, 121
endpoints, worst ``u_packer.p2_bytes[349]``) and +5.0 ps hold. The second
round stopped in its first setup repair:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4900/Y' and net 'net4900' at grid (196365, 5985): found route to 1 pins, expected 5

The three worst paths of the first round's database (its extraction, read
with the partition's function-mode constraints) all start at the
``core_rst`` input port, whose budget counts from the flip-flop clock pin
nearest the clock's mean arrival (``at_mean_arrival``); that pin now hangs
behind a balance pad of the west half (``clock_balance_21``, 185.6 ps) and
the paths end at the packer's registers at the east end, behind another
(``clock_balance_11``). Why the first round lost setup on them where release
1.1's gained (from -14.8 to +5.8 ps), and the cause of RSZ-0074, were not
found in this session.

With top-final-7's trunk, where the partitions' flip-flops read 157.7 ps
more than in the partition's context, these would lie at 372.2 to 412.8 ps:
inside 390 +/- 25 ps. That is an estimate from two runs, not a measurement;
the top was not built on this partition in this session.

The top
-------

The top's route stage takes the same balance within the output region (its
16 branches padded towards their 80th percentile, and the flip-flops that
the tree builder hung straight on branch nets), and its clock stage now
trims the last pad of each padded chain to the size that lands nearest its
target. On release 1.1's clock stage and global routes (scratch session),
the output region went from 373.6 to 446.7 ps to 421.4 to 443.2 ps; leaf
pads found no leaf a whole pad early there. On the clock stage of c87c340's
placement with the trim (run top-clock-10, scratch, against the partition
views of c87c340's run), the output branches' means lay at 388.6 to 402.2 ps
against their target of 395.5 ps on the placement estimate (13.6 ps), where
release 1.1's clock stage left them at 402.3 to 424.8 ps against 406.1 ps
(22.5 ps). Its route stage (run top-route-10, scratch) padded 3 output
branches towards 398.8 ps and 2 flip-flops on branch nets; the top's own
flip-flops, every region together, went from 351.1 to 436.3 ps to 357.2 to
421.7 ps on global routes, and repair then read +5.8 ps setup and +5.2 ps
hold. Its detailed route was still running when this record was written,
so there is no extracted figure for it.

The partition's ECO rounds on the balanced tree, sized alone
-----------------------------------------------------------

The first round's loss came from its clones. On the routed database before
the round, the worst ``core_rst`` paths met setup (``u_packer.p2_bytes[349]``
+3.0 ps, ``[221]`` +4.3 ps, read on that database's extraction). The round's
setup repair resized 105 cells and cloned 4 gates, and read +5.2 ps in its
own session; once the changed nets were routed and extracted, the same
endpoint read -32.4 ps, its path now through ``clone10352`` at 102.6 ps
behind a 21-load buffer. A clone and the nets that it makes have no wires
during the round (EST-0027), so the round saw them as free. The flow's ECO
now repairs setup by sizing alone (``-skip_gate_cloning -skip_buffering``;
hold buffers stay).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ch-eco-13
     - first ECO round on ch-route-14's database, setup sized alone
       (commit 3a4f7b2's ``flow/lib/eco.tcl``, partition flow with
       ``clock_tree_balance`` 1)
     - routed -9.0 ps setup, +1.1 ps hold at FF; 38 cells added, 122
       resized, 421 nets routed again, no router violation; extracted -2.5
       ps (TNS -3.3 ps), hold +5.0 ps
   * - ch-eco2-13
     - second round
     - 27 resized, 61 nets routed again, no router violation; +2.9 ps setup,
       +5.0 ps hold; RSZ-0074 did not recur
   * - ch-final-11
     - final stage, GDS and the three timing views of that database, and
       ``signoff run`` on it (scratch, not ``--record``)
     - SIGNOFF PASS, 29 passed: setup +7.4 ps, hold +5.0 ps, power 67.2 mW;
       the partition's own flip-flops 215.2 to 256.4 ps (mean 240.8), against
       212.7 to 275.5 ps in release 1.1 (``make clock-levels`` on the final
       database and its extraction)

The top
-------

T0. On the extraction of a routed scratch top (top-route-10), T0 read 99.4
ps: 9.4 ps from the port to the root buffer, 30.0 ps in the root buffer
(BUFx24, LVT), 18.5 ps on the 116 um run at three times the width, and 41.5
ps in the spine centre's buffer (BUFx16f, LVT), whose input edge is 58 ps.
Re-timed on the same wires with other cells at the centre: BUFx24 LVT 102.9
ps, BUFx12f LVT 98.8 ps, BUFx10 LVT 107.1 ps, BUFx16f SLVT 91.4 ps; an SLVT
root with an LVT centre 107.6 ps (the root's larger input slows the port's
stage). The centre buffer is now SLVT (commit cde5aa7); on that build's
clock stage T0 read 101.5 ps on the placement estimate against 110.4 ps
before (top-clock-11). Sign-off read T0 2.6 ps above the flow's extraction
on release 1.1's layout, so about 94 ps is expected; not yet measured.

Ungated flip-flops. On top-route-10's extraction the 71 ungated flip-flops
below the tree builder's tree spread from 349.1 to 405.1 ps: those on the
level-3 buffers' own nets read 349 to 356 ps, those behind a leaf buffer
(the buffers that the clock stage gives loads of long leaves) 378 to 405 ps.
Every ungated load now gets a leaf buffer (71 in top-clock-11). On the
placement estimate the region still spread over 45 ps (349.4 to 394.9 ps in
top-clock-11, 364.7 to 410.2 ps in top-clock-12), and on global routes over
48.7 ps (339.5 to 388.2 ps, top-route-11) and 47.5 ps (358.2 to 405.7 ps,
top-route-12): the time_value register's flip-flops lie along the top edge, while
``output_clock_on`` and the staging regions' ``clock_on`` registers sit 60
to 120 um south, on the same tree. Its spread on extraction with the leaf
buffers is not yet measured (56.0 ps on top-route-10 without them).

Regions against the extraction. The top's estimates part from its
extraction by region (top-clock-10, top-route-10, the flow's extraction of
the routed database):

.. list-table::
   :header-rows: 1

   * - Region mean
     - Clock stage (placement)
     - Extracted
   * - output region
     - 395.2 ps
     - 370.8 ps (356.6 to 388.2; 630 of 2,955 below 365)
   * - staging 0
     - 387.5 ps
     - 390.7 ps
   * - staging 3
     - 394.0 ps
     - 407.8 ps
   * - ungated
     - 387.6 ps
     - 367.6 ps

Global routes were no closer: there the output region read 398.4 ps and the
staging regions 8 to 13 ps late (top-route-11 against top-route-10). The
top's first ECO round now brings each region to region R's 390 ps on the
routed database's own extraction (``retrim_region_pads``): whole pads are
added after a region's pad chain (ahead of its gate where the chain is
empty) or taken off its end until the middle of the region's arrivals
(halfway between its earliest and latest flip-flop) lies within half a pad
of 390 ps, and the last pad takes the size that lands nearest. The middle is
used rather than the mean, since a window around the target is what region
R checks: on the mean, the ungated region's one far flip-flop
(``output_clock_on``) came out at 425.7 ps. Re-timed on top-route-10's
routed database and extraction, in an STA session:

.. list-table::
   :header-rows: 1

   * - Region (middle of arrivals)
     - Before
     - After
   * - ungated
     - 377.1 ps
     - 390.3 ps (362.3 to 418.4), one pad added; its 56 ps spread is wider
       than the window, without the leaf buffers above
   * - output
     - 372.4 ps
     - 390.3 ps (374.5 to 406.1) with one pad ahead of the gate, which
       counts in T3; 380.5 ps (358.7 to 402.4) with a pad beside each of its
       three roots. Neither is in the flow: the output region, which has no
       pad chain, is left as it is
   * - staging 0 to 2
     - 390.7, 401.5, 398.6 ps
     - 390.7, 391.2, 390.3 ps, last pads resized
   * - staging 3
     - 405.6 ps
     - 390.6 ps (383.6 to 397.5), one pad taken off
   * - axi_clk
     - 367.5 ps
     - 370.7 ps, to the output region's middle (372.4 ps, left as it is)

In the ECO stage itself on that database (top-eco-5, stopped before its
detailed route; this run centred the means, as first written), the retrim changed the routed setup from -24.3 to -9.4 ps
and FF hold from -15.5 to -6.4 ps, and the round's repair then read +6.6 ps
setup and +5.3 ps hold in its session (60 cells added, 9 resized, 1
removed, 145 nets to route again). Its detailed route and extraction were
not run.

The partitions at the top, flat. ``make clock-report``'s script, run by
hand on top-final-7's top (sign-off's netlist and extraction) with the
balanced partition of ch-final-11 (sign-off's netlist and extraction of that
scratch run) in each of the four places:

.. list-table::
   :header-rows: 1

   * - Sinks
     - top-final-7 (release 1.1's partition)
     - with ch-final-11's partition
   * - u_ch0, u_ch1 flip-flops
     - 370.4 to 433.3 ps, 335 late
     - 373.1 to 414.2 ps, none outside
   * - u_ch2, u_ch3 flip-flops
     - 374.6 to 437.4 ps, 513 late
     - 377.3 to 418.4 ps, 38 late
   * - partition register-file pins
     - 365.9 to 393.9 ps, 1 outside in u_ch2 and u_ch3
     - 354.3 to 380.8 ps, none outside 365 +/- 25
   * - partitions' ungated flip-flops
     - 384.3 to 388.7 ps
     - 419.4 ps (u_ch0, u_ch1), 423.6 ps (u_ch2, u_ch3)

Two findings follow. The partition's route-stage pads on its ungated root
(two, towards the subtrees' 80th percentile) put its eight ungated
flip-flops above every gated one (261.5 ps in the partition against 256.4
ps): the partition now pads the gated subtrees alone and leaves the ungated
root as its clock stage padded it. And the lower pair reads 4.2 ps later
than the upper, so both pairs fit the window only for a shift of the trunk
between -8.1 and -3.4 ps; the SLVT centre takes about 8.4 ps off (re-timed
on top-route-10's wires). The upper branch's buffer is now a BUFx10, which
delays the upper pair by 3.6 ps on those wires (T1 upper 51.4 ps). With
both, the pairs would read about 368.3 to 409.4 ps and 368.9 to 410.0 ps: an
estimate from the flat run above and the re-timing, not a measurement.

T3. In the make signoff of 7f8402e (run top-final-8), sign-off read T0 at
99.4 ps (met, the rule at three times the width) and T3 at 63.8 ps against
80 +/- 10: the output gate's pad at the clock stage aimed at T0 + T3 = 170
ps from the port on the placement estimate, where T0 read 110.4 ps, so T3
got what the overstated T0 left. Each trunk segment's pad now aims at its
own plan from the arrival at the segment's start (commit 5d359bb).
That makes the output region later by about 16 ps as well, which brings its
356.7 to 388.2 ps (628 below 365, top-final-8) to about 373 to 404 ps; an
estimate, not measured.

The clock stage with these changes (run top-clock-14, scratch, commit
83f8d28, against ch-final-11's views) read on the placement estimate: T0
101.4 ps (110.4 ps in top-clock-10, whose estimate sign-off read as 99.4),
T1 51.5 ps upper and 44.1 ps lower, the taps at 185.6 ps (upper) and 176.7
ps (lower), and T3 71.6 ps (63.4 ps before). The output gate's pad chain
took two pads and dropped the second again, since no size of it landed
closer to its target than none; T3 at 71.6 ps is inside 80 +/- 10 by 1.6 ps
on the estimate, which tracked the extraction within 0.4 ps on T3 before.
That margin is thin and the reason for the dropped pad was not looked into.

The partition with its ungated root left unpadded (scratch, commit b24b3c6,
from ch-final-11's clock stage, 4 threads) did not close. Route stage
(ch-route-15): the flip-flops on global routes 211.3 to 276.7 ps after 18
subtree pads, repair +5.2 ps setup and +5.0 ps hold, no router violation.
Its extraction read -17.8 ps setup (TNS -347.7 ps) and +3.3 ps hold at FF,
where ch-route-14 had read -9.0 ps. The first ECO round (ch-eco-14) resized
233 cells and added 28, its incremental route stopped on DRT-1231 and the
partition was routed again in full: -18.3 ps setup (TNS -293.0 ps) and -4.3
ps hold at FF. The second round (ch-eco2-14) resized 193 and added 50, and
was dropped on DRT-1231 at ``u_packer.buffer[18]`` (the first round's
database stands). The run was stopped there. Whether the unpadded root, the
full reroute or the route itself moved setup from -9.0 to -17.8 ps was not
found; the balanced partition's closure is therefore not shown for the flow
as committed.

The make signoff of 72108f6
---------------------------

One ``make signoff THREADS=8`` in a clean clone of commit 72108f6 built
every change above, with the partition's repair on global routes aimed at
+20 ps (run record Repair at global route) and the ECO's full reroute on its
own guides (run record ECO stage). Both levels gave SIGNOFF PASS (runs
ch-final-13 and top-final-9). The partition's clock stage came out as on
the scratch runs (ch-clock-12 has ch-clock-11's figures; its global routes
211.3 to 276.7 ps after 18 subtree pads, as ch-route-15), and its
flip-flops read 215.2 to 254.2 ps from its ``core_clk`` pin on its final
extraction (``make clock-levels``, mean 240.0 ps), against 215.2 to 256.4 ps
on ch-final-11.

The top's clock stage (top-clock-15) read on the placement estimate: T0
101.4 ps, T1 upper 51.5 ps and lower 44.1 ps, T3 71.6 ps (the output gate's
chain again one pad), band taps at 185.5 to 185.7 ps (upper) and 176.7 to
177.0 ps (lower). The first ECO round's retrim on the routed extraction:

.. code-block:: text

   clock tree: region ungated at 353.7 ps, 1 pads added and 0 removed, now 378.4 ps (358.8 to 398.0) against 390.0
   clock tree: region output at 373.4 ps, 0 pads added and 0 removed, now 373.4 ps (352.0 to 394.9) against 390.0
   clock tree: region output has no pad chain and is left as it is
   clock tree: region staging0 at 376.4 ps, 1 pads added and 0 removed, now 391.5 ps (386.6 to 396.3) against 390.0
   clock tree: region staging1 at 381.3 ps, 0 pads added and 0 removed, now 381.3 ps (370.4 to 392.2) against 390.0
   clock tree: region staging2 at 386.0 ps, 0 pads added and 0 removed, now 386.0 ps (376.6 to 395.4) against 390.0
   clock tree: region staging3 at 387.6 ps, 0 pads added and 0 removed, now 389.0 ps (382.1 to 395.8) against 390.0
   clock tree: region axi at 365.8 ps, 0 pads added and 0 removed, now 373.2 ps (367.7 to 378.6) against 373.4

The ungated region took one pad: the retrim adds pads while a region's
middle lies more than half a pad (12.5 ps) below its target, and after one
it lay 11.6 ps below; no trim cell for that pad landed nearer 390 ps. Its
spread (39.2 ps) leaves its earliest flip-flop at 358.8 ps on the flow's
extraction.

The trunk report of the run (``make clock-report``, sign-off's netlists and
extraction, flat; excerpt ``runs/tcx_clock_SS.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-8 (7f8402e)
     - top-final-9 (72108f6)
   * - T0
     - 99.4 ps
     - 91.8 ps
   * - T1 upper / lower
     - 47.7 / 50.5 ps
     - 46.6 / 47.2 ps
   * - T3
     - 63.8 ps (missed)
     - 69.7 ps (missed by 0.3 ps)
   * - partition flip-flops
     - 368.8 to 435.1 ps, 327 to 370 outside each
     - 361.8 to 405.8 ps; 1, 0, 9 and 10 outside
   * - partition register files
     - 364.3 to 391.6 ps, 1 outside in partitions 2 and 3
     - 342.1 to 370.6 ps, none outside
   * - output region
     - 356.7 to 388.2 ps, 628 outside
     - 351.9 to 394.6 ps, 1,295 outside
   * - ungated top flip-flops
     - 349.3 to 405.3 ps, 38 outside
     - 350.5 to 400.1 ps, 38 outside
   * - staging flip-flops
     - 386.6 to 414.8 ps, none outside
     - 371.1 to 398.4 ps, none outside
   * - axi_clk offset
     - -2.1 ps
     - +6.4 ps
   * - skew: partition / top / block
     - 67.4 / 65.5 / 85.8 ps
     - 58.7 / 72.4 / 78.1 ps

Read from these figures, not yet tried in a build:

- The partitions now sit low in the window (their flip-flops' middle at
  383.8 to 386.3 ps against 390); 20 flip-flops lie up to 3.2 ps early, and the
  lower pair is about 3 ps earlier than the upper. Some 5 ps more on T2, or
  on the band taps, would take every partition inside.
- The output region lies 17 ps low (middle 373.3 ps) and spreads 42.7 ps:
  its branches were balanced to 394.5 ps on the placement estimate, which
  reads this region about 24 ps later than the extraction does (the bias
  recorded above for top-route-10), and the ECO's retrim leaves it alone.
  T3 (69.7 ps) has 20 ps of room in its plan; a T3 pad aimed at the
  extraction, or the clock stage's branch target raised by the measured
  bias, would move the region by that much.
- The ungated region needs a finer last step than one BUFx4 (a trim cell
  nearer 12 ps) and its far flip-flops (the time_value register along the
  top edge) brought closer to the rest.
- Staging 3's register file ``u_ram2`` reads its rclk pin 43 ps before its
  wclk pin (338.8 against 381.5 ps already on the clock stage's estimate).

Left open
---------

- T3 and region R as read above; each change listed there needs a top build
  and its sign-off.
- The flat setup miss of this run (run record Flat timing: the core reset
  into partition 3's packer).
- Why the output gate's pad chain takes one pad where a second, trimmed,
  would land nearer 80 ps (seen on top-clock-14 and top-clock-15).

Region R on the routed extraction: the partition's ungated flip-flops and the output region (scratch)
------------------------------------------------------------------------------------------------------

Release 1.2 and release 1.3 (the same layouts to the digit) missed T3 (68.5
ps against 80 +/- 10 in release 1.3) and region R on two groups:

- the output region, 722 of its 2,955 flip-flops early (353.7 to 389.3
  ps). Its gate drives three tree roots, so it has no pad chain below the
  gate, and the first ECO round left it to T3's clock-stage pad and the
  branch pads, which balance on the placement estimate;
- 32 flip-flops without a planned gate, 355.4 to 357.6 ps: the eight
  ungated flip-flops of each partition (``rx_released``, ``stop_seen``,
  ``active``, ``capture_enable``, ``flush_request``, ``resync_ack`` and two
  synchronizer stages), padded at the partition's clock stage to the gated
  mean on the estimate, and about 30 ps ahead of the gated flip-flops once
  extracted (the top's own 71 ungated flip-flops were inside).

Fixes (commits 96b6c4e and 4574b67):

- The partition's first ECO round brings its ungated pad chain to the
  middle of the gated flip-flops' arrivals on the routed extraction, as the
  top does with its regions (``flow/tcx_ch/route.tcl``).
- The top's first ECO round pads the output region ahead of its gate
  (``retrim_gate_pads`` in ``flow/lib/clock_tree.tcl``), within T3, which
  is held at 88 ps. A pad that would pass 88 ps takes the trim cell that
  lands nearest within it (4574b67): as first written (96b6c4e) the BUFx4
  pad took T3 past 88 ps and came out again, leaving the region at 350.8
  to 382.0 ps.
- The top's flow (not sign-off) derates the partition views' delay arcs by
  2% beyond the level's 5% (``flow/lib/common.tcl``), for the 3.1 ps that
  the view's clock-to-output arc reads below flat timing on the worst flat
  path (run record Flat timing: the core reset into partition 3's packer).

Scratch build: a clone of 96b6c4e with release 1.2's partition routed
database (the same as release 1.3's) copied in. The partition's ECO rounds
and final stage and, after 4574b67, the top's were run outside make at 8
threads (the top's first ECO round on 96b6c4e, run top-eco-10, was killed by
the kernel's out-of-memory handler in its detailed route, beside the release
run's top route, and not recorded). Flat timing and the trunk report were
run with ``make flat-timing clock-report`` on the flow's final netlists and
extraction (``SIGNOFF_OUT`` pointed at them), a method that gave sign-off's
figures to the digit on release 1.2. No ``signoff run`` was made on this
build.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - ch-eco-17 (96b6c4e)
     - ungated flip-flops 206.0 ps from the partition's pin, one SLVT BUFx4
       pad: 227.3 ps against the gated middle of 233.9 ps; setup +5.5 ps,
       hold +5.3 ps, 0 router violations
   * - top-place-19 to top-route-17 (96b6c4e)
     - placed -3.5 ps, clock stage +13.7 ps, global routes +6.8 ps (the
       flow's timing, with the 2% allowance)
   * - top-eco-11 (4574b67), routed
     - setup -27.1 ps at ``u_arbiter.word[281]``: partition outputs from
       the ungated registers, now 21 ps later, into the output region,
       still early
   * - top-eco-11, regions retrimmed
     - ungated top 363.7 to 388.6 ps (368.5 to 408.7); staging 0 to 3 one
       pad each (389.5 to 390.6 ps); output region 366.4 to 384.4 ps
       (368.8 to 400.0) with one BUFx3 pad ahead of the gate, T3 68.9 to
       87.3 ps; axi_clk 382.9 ps against the output region's 384.4; setup
       -11.6 ps
   * - top-eco-11, repaired
     - DRT-1231 at ``u_output.skid_entry0[208]/SE``, full reroute on the
       round's own guides; setup +13.9 ps, hold +18.1 ps SS and +1.5 ps FF,
       0 router violations (top-eco2-10 and top-final-12 unchanged)
   * - flat timing
     - function mode SS: setup +8.3 ps, hold +16.3 ps; FF: setup +223.0
       ps, hold +2.8 ps; scan shift SS and FF: setup +640.6 and +797.2 ps,
       hold +16.3 and +2.8 ps; all pass
   * - trunk report
     - T0 91.4, T1 47.1 and 39.5, T2 29.2 to 36.8, T3 88.1 ps: all pass.
       Output region 372.4 to 402.3 ps, staging regions and the top's
       ungated flip-flops inside; skew 56.6 ps top, 58.7 ps each partition,
       77.8 ps block-wide. Misses: partitions 2 and 3 early (103 and 110
       flip-flops, from 352.7 ps; register files 333.0 to 356.8 ps, 5 of 8
       early each), 3 flip-flops of partition 0 early (364.8 ps), and the
       ungated flip-flops of partitions 2 and 3 at 364.6 to 365.1 ps (12
       outside); those of partitions 0 and 1 at 376.6 to 378.1 ps, inside

The two fixes did what they were for: T3, the output region and the
partitions' ungated flip-flops of the upper pair are inside. The lower pair
of partitions came 12 ps earlier in this build than in the release: T1 to
the lower branch read 39.5 ps where release 1.3 read 48.0 ps, and T2 below
it 29.2 to 31.5 ps against 33.7 to 36.4 ps, while the clock stage placed
and padded the trunk the same in both (lower branch at 145.6 ps against
146.4 ps on the estimate). The trunk's segments are padded at the clock
stage alone, on the estimate, and the ECO round does not retrim them, so
routing alone moved the lower partitions out of the window. Retrimming the
partition taps and branches on the routed extraction, within each
segment's plan, is the next step; it is not written.


Commit 95af885 writes that step: the partition's SS view session also
writes its flip-flops' earliest and latest arrival from its pin with the
level's derate (187.9 and 226.9 ps for this partition), and the top's first
ECO round pads ahead of each branch buffer (T1 held at 53 ps) and then
each band tap (T2 held at 43 ps) towards a pin arrival that puts the middle
of that spread on 390 ps. Re-timed on the scratch top's routed database
(no rerouting): the lower branch took one pad (T1 39.4 to 51.9 ps), and
partitions 2 and 3's pins moved from 160.9 to 172.5 and 173.0 ps, level with
partitions 0 and 1 (171.8 and 172.9 ps); no tap took a pad, since the
10 ps still wanted lies under half a pad. Partition 0's final flat
arrivals in that build (364.8 to 403.8 ps) less its pin's arrival on this
routed database (171.8 ps) give 193.0 to 232.0 ps, about 5 ps later than
its own session reads (the pin's arrival on the final database was not
read), so pins at 172 to 173 ps put the partitions near the window's low
edge, as partitions 0 and 1 were in that build (3 flip-flops of partition 0
at 364.8 ps).

Commit 1e73768 adds the finer step: after its pads, each band tap's buffer
takes the size (BUFx4 to BUFx24, T2 held at 43 ps) that puts its
partition's pin nearest the target, and the partition's spread is read with
a 15 ps edge at its pin, as the band tap gives it (191.4 to 230.4 ps; 187.9
to 226.9 ps with the constraints' edge). Re-timed on the same routed
database: the taps took BUFx5, BUFx8, BUFx8 and BUFx5, the pins landed at
177.2 to 178.6 ps against 179.1 ps, so the partitions' flip-flops would
read about 368.6 to 409.0 ps; T1 45.3 and 51.1 ps, T2 up to 42.7 ps. Not
built through the ECO's routing or sign-off.

The trunk retrim read on a wire that it had left out (closure run of 8332b62)
-----------------------------------------------------------------------------

``make signoff THREADS=8`` in a clean clone of commit 8332b62 (which holds
96b6c4e, 4574b67, 95af885 and 1e73768), started 21:55 UTC. The partition and
the top up to global routing came out as in the scratch build of 96b6c4e to
the digit (runs ch-final-16, top-route-18). Sign-off: ``tcx_ch`` SIGNOFF
PASS, 28 passed with ``--record`` and 29 with ``--release`` (setup +8.4 ps,
hold +5.3 ps); ``tcx`` SIGNOFF PASS, 29 passed with ``--record`` (run
top-final-13, setup +19.9 ps, hold +2.0 ps, 438.9 mW). Every project
check but the trunk report passed: flat timing (function mode SS setup
+8.3 ps, hold +8.3 ps; FF hold +2.0 ps; scan shift SS and FF), scan shift
(12 and 56 chains), both simulations, SLVT share (5.90% and 0.46%),
floorplan checks, IR sum (2.21% VDD, 2.18% VSS), GDS layer counts, and the
hand-off views, which built in full this time (the ``scan_en`` fix of
7d6f58a). The run ended at 02:21 UTC (4 h 26 min) and failed on the trunk
report alone. It was not released, since its trunk report is worse than
release 1.3's. The trunk report (``make clock-report`` of the run, on
sign-off's netlists and extraction; excerpt ``runs/tcx_clock_SS_8332b62.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - this run (top-final-13)
     - release 1.3 (top-final-11)
   * - T0 / T3
     - 90.5 / 89.5 ps: pass
     - 93.5 / 68.5 ps (T3 missed)
   * - T1 upper / lower
     - 56.2 / 69.2 ps against 45 +/- 10: both missed
     - 48.0 / 48.6 ps
   * - T2
     - 35.1 to 43.6 ps: pass
     - 32.2 to 36.4 ps
   * - region R, partitions
     - 382.5 to 429.3 ps; 561, 490, 2,249 and 2,613 of 5,295 late
     - gated 366.7 to 407.7 ps, inside; ungated 355.4 to 357.6 ps, early
   * - region R, output region
     - 371.1 to 402.1 ps: inside
     - 722 of 2,955 early (from 353.7 ps)
   * - region R, staging 0 to 3
     - staging 2 and 3 late (61 and 103 of 308, to 419.7 ps)
     - inside
   * - register files
     - 5 of 64 pins late (partitions 2 and 3, staging 3, to 394.0 ps)
     - inside
   * - skew top / partition / block
     - 52.8 / 58.7 / 66.4 ps
     - 63.1 / 58.7 / 63.1 ps

The first ECO round (run top-eco-12) had read every partition's pin at
178.1 to 179.7 ps against its target of 179.1 ps, T1 at 47.1 and 51.9 ps
and staging 2 and 3 at 386.8 and 394.2 ps; the routed top read the pins at
189.3, 189.9, 196.2 and 196.8 ps. Two causes, read on the flow's own
databases of the run (the flow's and sign-off's extraction gave the same
trunk report to the digit):

- The pad ahead of the lower branch buffer was read at a third of its
  delay. The round put one BUFx10 ahead of ``trunk_branch_lower`` and read
  T1 from 39.4 to 51.9 ps. Its input took the branch buffer's place on the
  spine centre's net, whose extracted parasitics name the branch buffer's
  pin and not the pad's, so the timer read the pad's input at the driver's
  arrival and slew with no wire: on the routed database with the same pad
  alone, the pad's input read 90.2 ps and 33.8 ps of slew, where the branch
  buffer's input had read 98.8 ps and 42.0 ps, and the branch point moved
  from 130.0 to 142.1 ps (+12.1). Routed, the pad's input read 103.6 ps
  and 54.5 ps of slew, and the branch point 159.7 ps (+29.7). The lower
  taps were then sized, and staging 2 and 3 and the output gate's pad set,
  on the early figure, so the lower partitions came 17 ps late and staging
  2 and 3 some 19 ps late.
- The full reroute after DRT-1231 (at ``u_output.skid_entry0[208]/SE``,
  33,678 nets) routed the spine centre's net again, since the pad had
  changed its pins: its wire went from 26.8 to 32.7 fF, the upper branch
  buffer's input from 99.3 ps and 42.8 ps of slew to 105.9 ps and 59.3
  ps, and T1 to the upper branch from 47.1 to 56.2 ps, on a branch that the
  round had not padded. The reroute destroys every signal wire, clock nets
  included, so the trunk's other nets are routed anew as well.

Fixes (committed with this record):

- A pad whose input takes a load pin's place on an extracted net, and the
  load pin when the pad comes out again, is given the wire delay and slew
  that the load pin read before (``set_assigned_delay -net`` and
  ``set_assigned_transition`` at SS, flow/lib/clock_tree.tcl). With the same
  BUFx10 on the same routed database, the branch point then read 153.0 ps
  (+23.0; routed +29.7, of which 4.8 ps came from the rerouted centre net).
- Each branch buffer first takes the size that brings its pair to 6 ps
  short of the pins' target (T1 held at 53 ps), leaving the rest to the
  taps' sizes, and pads follow only where a whole pad is still wanted.
  Sizing keeps the extracted wires, and the nets that it changes are only
  the branch's own. Re-timed on this run's routed top: the upper branch
  kept BUFx10 (T1 47.1 ps), the lower took BUFx8 (T1 47.2 ps), no pad was
  added ahead of a branch or tap, the taps took BUFx5, BUFx8, BUFx5 and
  BUFx5 (T2 39.7 to 42.7 ps), and the pins read 175.2 to 179.7 ps.
- The full reroute after DRT-1231 kept the wires of every clock net whose
  pins the round left as they were (flow/lib/reroute.tcl in eecab48). This
  part is taken out again after the scratch build's sign-off run below.

The branch buffer's new size still reroutes the spine centre's net, which
T1 to the other branch, T3 and the ungated tree share; its spread on
rerouting (26.8 to 32.7 fF here) is not under the flow's control.

Scratch build of the fixes on that run's routed top (runs top-eco-13 to top-final-14)
-------------------------------------------------------------------------------------

The top's two ECO rounds and final stage were run again, with the flow
files of eecab48 (as committed but for comments), on the routed top and
partition views of the make signoff of 8332b62 (run top-route-18), at 6
threads. No ``make signoff``; figures on the flow's netlists and
extraction, which gave the same trunk report as sign-off's to the digit in
that run.

- First round: the upper branch kept BUFx10 (T1 47.1 ps), the lower took
  BUFx8 (T1 47.2 ps), no pad went ahead of a branch point or tap, the taps
  took BUFx5, BUFx8, BUFx5 and BUFx5, and the pins read 175.2 to 179.7 ps
  against 179.1; one BUFx3 pad ahead of the output gate (T3 68.5 to 87.7
  ps); staging 0 to 3 at 378.6 to 390.9 ps and the ungated region at 388.0
  ps on the round's reading.
- The incremental route stopped on DRT-1231 at the same pin as before
  (``u_output.skid_entry0[208]/SE``); the full reroute destroyed 33,265
  nets' wires and kept those of 405 clock nets, with 0 router violations.
  Setup +11.1 ps, hold +20.0 ps at SS and +2.2 ps at FF after the round;
  the second round found nothing to repair.
- ``make clock-report`` (excerpt ``runs/tcx_clock_SS_scratch_eecab48.rpt``):
  CLOCK REPORT PASS. T0 93.2, T1 45.8 and 45.5, T2 38.3 to 42.5, T3 88.1
  ps; region R: partitions 371.5 to 413.7 ps, output region 371.7 to 402.5
  ps, staging 0 to 3 374.5 to 402.6 ps, the 103 flip-flops without a
  planned gate 372.4 to 412.6 ps, register files 351.8 to 378.5 ps, all
  inside; skew 59.8 ps top, 58.6 to 58.7 ps each partition, 61.8 ps
  block-wide; insertion 413.7 ps; axi_clk offset -2.7 ps.
- Flat timing, function mode: SS setup +8.3 ps, hold +20.0 ps; FF hold
  +1.2 ps (thin: the partition's own hold is +5.3 ps, and flat timing reads
  it a few ps worse across the hierarchy). Scan shift mode was not run on
  this build.

The branch points read 1.3 and 1.7 ps earlier routed than the round read
them, where the same step had read 9.1 and 17.3 ps late before the fixes.
What this build does not show: a ``make signoff`` of the committed files
from a clean clone, which builds the partition again (its ECO stage reads
clock_tree.tcl and reroute.tcl, so it reruns; it calls neither changed step,
since it adds no pad ahead of a gate and its route did not stop on
DRT-1231 in that run) and the top from its clock stage on.

``signoff run signoff/tcx.toml --record -j 8`` on this scratch top (02:44 to
03:29 UTC): SIGNOFF FAIL, 27 passed; failed routing and levels. Routing:
36 ``rules/Metal_Spacing/M5`` errors, each between a signal net and the
kept wire of ``trunk_root_net`` (the first at 263.088, 133.374 um), which
the router had reported clean (0 violations); the full reroute had
destroyed the other nets' wires and routed them beside the kept clock
wires. Levels: the scratch clone held no sign-off run of the partition, so
its GDS counted as unjudged, and the power figure (170.0 mW) is the top's
alone for the same reason. Setup +18.3 ps and hold +2.1 ps passed, and so
did every other check. The kept clock wires are therefore taken out of
flow/lib/reroute.tcl again (the version of 8332b62 stands), so a full
reroute destroys every signal wire as before; the other two fixes stay.
Why the router passed wires that the deck refuses beside a kept wire was
not traced. Without the kept wires the trunk's untouched nets are routed
anew in a full reroute, so the trunk report of the next ``make signoff``
may differ from this build's.

Release 1.4: the make signoff of fb0b3bd (runs ch-final-17 and top-final-15)
-----------------------------------------------------------------------------

One ``make signoff THREADS=8`` in a clean clone of commit fb0b3bd (03:39 to
07:33 UTC), which holds the pad reading and branch sizing of eecab48
without its kept clock wires. The partition came out as in the 8332b62 run
(same stage figures; setup +8.4 ps, hold +5.3 ps at sign-off), and the top's
first ECO round made the same choices as the scratch build above: the upper
branch kept BUFx10 and the lower took BUFx8 (T1 47.1 and 47.2 ps on the
round's reading), no pad went ahead of a branch point or tap, the taps took
BUFx5, BUFx8, BUFx5 and BUFx5 (pins 175.2 to 179.7 ps against 179.1), and
one pad went ahead of the output gate (T3 87.7 ps). The incremental route
stopped on DRT-1231 at ``u_output.skid_entry0[208]/SE`` once more, and the
full reroute (33,670 nets' wires destroyed) ended with 0 router violations;
setup +5.4 ps, hold +21.0 ps at SS and +2.4 ps at FF after the round, and the
second round found nothing to repair.

This time the full reroute gave the spine centre's net 26.82 fF of wire
(26.77 fF before the round; 32.66 fF in the 8332b62 run), and the partitions'
clock pins read 177.8, 177.6, 175.8 and 175.1 ps on the round's extraction,
within 2 ps of the round's reading. Which of the two the router gives is not
under the flow's control; the reroute step of 3cb1c0b, which destroys only
the stopped pin's net first, keeps the trunk's wires and is not in this
run.

``make clock-report`` on sign-off's netlists and parasitics (excerpt
``runs/tcx_clock_SS_top-final-15.rpt``): **CLOCK REPORT PASS**, every trunk segment and
region inside its plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Release 1.3 (top-final-11)
     - Release 1.4 (top-final-15)
   * - T0
     - 90 +/- 10 ps
     - 93.5
     - 90.3
   * - T1 upper / lower
     - 45 +/- 10 ps
     - 48.6 / 48.0
     - 45.5 / 45.2
   * - T2
     - 35 +/- 10 ps
     - 32.2 to 36.4
     - 38.2 to 42.4
   * - T3
     - 80 +/- 10 ps
     - 68.5 (missed)
     - 87.4
   * - R, partitions' gated flip-flops
     - 390 +/- 25 ps
     - 366.7 to 407.7
     - 368.5 to 410.3
   * - R, output region
     - 390 +/- 25 ps
     - 353.7 to 389.3 (722 early)
     - 368.0 to 399.4
   * - R, staging 0 to 3
     - 390 +/- 25 ps
     - 368.8 to 397.3
     - 370.9 to 399.8
   * - R, flip-flops without a planned gate (103)
     - 390 +/- 25 ps
     - 355.4 to 408.7 (32 early)
     - 369.1 to 410.3
   * - R, register files (64 pins)
     - 365 +/- 25 ps
     - 345.6 to 372.5
     - 348.9 to 375.1
   * - Skew: top, each partition, block-wide
     - 80, 80, 100 ps
     - 63.1, 58.7, 63.1
     - 61.0, 58.6 to 58.7, 61.4
   * - Largest insertion
     - at most 595 ps
     - 408.7
     - 410.3
   * - axi_clk against the output region
     - 0 +/- 25 ps
     - +4.4
     - +1.0

T2 (up to 42.4 ps against 45) and T3 (87.4 ps, held at 88 by the flow,
against 90) are the segments with the least room. Flat timing passed in
both modes (function mode SS setup +6.6 ps, hold +20.9 ps; FF hold +1.4 ps,
excerpt ``runs/tcx_flat_timing.rpt``); the FF hold figure is thin, as in the
scratch build (+1.2 ps), and is the flat reading of paths that the
partition alone times at +5.3 ps.
