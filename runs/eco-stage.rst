ECO stage on the routed database
================================

The repair round after detailed routing had been switched off after it broke
connectivity on nets that it had not touched and then crashed (signal 11).
The round was retried on the partition of the first full pass (commit
772f048), four threads, in a scratch copy of the build.

Cause
-----

``extract_parasitics`` re-encodes the wires held in the session. A DEF written
from ``7_route.odb`` before and after extraction in one session held 78,139 and
588 of the router's RECT patches. Any repair routed after an in-session
extraction therefore starts from damaged wires, whichever database was read.
The same session's figures were not on extracted wires either: with
``define_corners SS FF`` the in-session extraction gave WNS 19.1 ps and hold
-80.8 ps, the same as a session with no parasitics at all.

Fix
---

``flow/lib/eco.tcl`` extracts ``7_route.odb`` in a separate OpenROAD run and
writes ``7_route.spef``. The repair session reads the routed database and that
SPEF for SS and FF, then removes fillers, records every cell and every net's
pins, and runs ``global_route -start_incremental``, tie splitting,
``repair_design`` and ``repair_timing`` for setup (5 ps margin, because repair
sees its new nets without parasitics, EST-0027), hold and setup again. Cells
that did not change are locked around ``detailed_placement``. The wires of
every net whose pins changed are destroyed, and ``global_route
-end_incremental`` and ``detailed_route`` route those nets only. The router's
violations are counted from its report, the rows are filled again, and the
database is written before the final extraction. Repair keeps every buffer
for the reason given in the record of the global-route repair.

Results
-------

Figures on OpenRCX parasitics read for each corner, in ps.

.. list-table::
   :header-rows: 1

   * - ``tcx_ch``, commit 772f048 database
     - Routed
     - First attempt
     - Second attempt
   * - Setup SS, WNS / TNS
     - -33.6 / -226.8
     - -1.4 / -2.1
     - +4.6 / 0.0
   * - Hold SS / FF
     - -28.4 / -30.7
     - +11.6 / +5.1
     - +9.4 / +4.8
   * - Slew, capacitance and fanout violators
     - 39 (7,673 ps on the rx reset synchronizer)
     - 24 (tie-low net)
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells added / resized / removed
     -
     - 353 / 11 / 1
     - 403 / 41 / 2
   * - Nets routed again
     -
     - 461
     - 587
   * - Wall time, 4 threads (detailed route)
     -
     - 27:51 (19:02)
     - 28:03 (20:20)

The first attempt split only the tie-high net and used no setup margin. The
router's violations in the second fell 900, 133, 119, 1, 0. ``check_placement``
passed on the result, and no signal net with two or more pins was left
without a wire. ``insert_buffer`` crashes (signal 11, in
``odb::_dbBlock::makeNewName``) when it is given no buffer name, so the
stage's last resort for hold endpoints that repair leaves (RSZ-0064) names its
buffers. That step was not needed in either run and was tried only in a test
session. DRT-1231 and broken connectivity did not occur, so the documented
workaround of destroying the named nets' wires was not exercised.

Sign-off was not run on these scratch results.

In the closure pass
-------------------

On the partition rebuilt in this pass (12 threads), the round added 381 cells
(310 of them tie cells placed again), resized 5 and routed 463 nets again. The
incremental detailed route then stopped on a pin of a net that the round had
not touched:

.. code-block:: text

   stage 7_eco: routed setup SS -2.5 tns -2.5 hold 24.4, FF 104.5 tns 0.0 hold -6.4
   [INFO DRT-0199]   Number of violations = 93.
   [ERROR DRT-1231] Pin u_dictionary.second_cut\[18\]$_DFF_P_/SE does not have access point

The flip-flop and its neighbours had not moved. The stage now destroys the
wires of the net named in such an error and routes again, up to four times.
Here the second route started from 20,598 violations, stalled at 95 from
about the 20th iteration to the 64th (58 metal spacing, 17 shorts, 12
end-of-line keep-out, 6 cut spacing, 2 end-of-line spacing, spread over the
partition), and left setup at -9.3 ps and FF hold at -2.8 ps. A round that
leaves router violations is now dropped by the stage, which then keeps the
routed database, and the round was switched off for the rest of this pass so
that the partition's views and the top could be built. The partition's
sign-off figures are therefore those of the routed database, -2.5 ps setup
at SS and -6.4 ps hold at FF in the stage's own extraction.

Full reroute after DRT-1231
---------------------------

The stage was changed so that, when the incremental detailed route stops on
DRT-1231, every signal wire is destroyed, the guides are kept and the whole
partition is routed again. Tie cells are split again only where one drives
more than one pin, hold repair no longer spends setup slack, and
``repair_design`` keeps a 10% slew and capacitance margin (added after the
first trial below). All three trials are on partitions rebuilt with the scan
pins at their chain ends (commit 533121b and later), from their own routed
databases.

.. list-table::
   :header-rows: 1

   * - Trial
     - Threads
     - Round
     - DRT-1231 at
     - Violations after the full route
     - Result
   * - partition with the clock stage of commit 533121b
     - 4
     - 20 cells added, 19 resized, 75 nets
     - ``u_elastic_buffer.entry[5][192]`` SI
     - 21,018, 3,578, ... 3, 0 (about 40 minutes)
     - kept: SS setup -72.0 to +11.4 ps, FF hold +1.4 to +5.0 ps
   * - partition with the clock stage of commit e6965a6
     - 6
     - 37 added, 29 resized, 139 nets
     - ``u_encoder.first_bytes[121]`` SE
     - 196 after 64 iterations
     - dropped, routed database kept (-5.1 ps SS, 19 slew pins)
   * - the same, run again by make
     - 8
     - as above
     - as above
     - 196
     - dropped

Sign-off of the first trial (``signoff run`` without ``--record``) passed
slack, with +3.0 ps setup and +5.0 ps hold, and left eight data pins at
0.329 ns against 0.32 (the round had no slew margin then) and the clock slew
of one leaf at 109.7 ps at TT, which the ECO round does not touch. The 196
violations of the other trials (119 shorts, 45 end-of-line keep-out, 20 metal
spacing) lie along the west edge of the partition. Why the same reroute
converges on one layout and not on the other was not found.

Reroute in a session of its own
-------------------------------

On the partition of commit 2132a61 (SLVT tree, chains at the west and east
edges) the round added 29 cells, resized 5 and changed 77 nets, and the
incremental route stopped on DRT-1231 at ``u_aligner.previous_beat[35]`` SE,
a pin of an untouched flip-flop with no new cell beside it. Routed again in
the same session, the level came out with 367 router violations after 64
iterations, once from the kept guides with empty rows (ch-eco-2) and once from
a new global route with the rows filled (ch-eco-3), so the round was dropped
both times. The same placed database (the round's ``7_eco_placed.odb``) routed
again in a fresh session, with every signal wire destroyed, a new global route
and the same router settings, came out clean:

.. code-block:: text

   Completing 100% with 13933 violations.
   Completing 100% with 2632 violations.
   ...
   Completing 100% with 0 violations.

The router keeps the state of the failed run, which is the likely cause of
the 196 and 80 violations of the earlier trials as well. The reroute after
DRT-1231 is therefore its own step (``flow/lib/reroute.tcl``), which make
starts on a marker that the ECO session leaves, so that the failed session's
memory is freed first (commit b316319). The rows are filled before the ECO's
detailed route, as in the route stage.

Sign-off of that layout (run ch-final-6, ``signoff run`` without ``--record``
in a scratch build) passed clocks, lvs, equiv, macros and every other check
that finished, and left slack and electrical open: -6.2 ps setup at SS on 3
endpoints, -6.8 ps hold at FF on 18 endpoints, and 17 pins at 0.342 ns slew.
The routed database before the round read -9.8 ps and -7.5 ps. The full
reroute moved the wires that the round had repaired, so a second round on
the rerouted wires is needed, and it was not run in this pass. The cell count
and area of ch-final-6 in the run table include the 128,938 filler cells that
the round placed before its route.

Two rounds
----------

The stage now runs in two rounds (commit 944157c). ``7_eco`` repairs the
routed database as before, and ``7_eco2`` repairs again on the wires that
``7_eco`` left, from an extraction of its own, so that the wires which a
full reroute after DRT-1231 moves are judged and repaired once more. A
second round that stops on DRT-1231 or leaves router violations is dropped,
and the first round's database stands; the second round is never rerouted in
full, since that would move the first round's wires again.

On the partition of commit 946a9de (register-file taps spread, run ch-route-8,
pinned 8 threads), the first round needed no reroute:

.. code-block:: text

   stage 7_eco: routed setup SS -14.8 tns -39.9 hold 25.6, FF 109.3 tns 0.0 hold -0.4
   stage 7_eco: cells added 36 resized 17 removed 0, nets routed again 108
   stage 7_eco: router violations 0
   stage 7_eco: repaired setup SS 5.8 tns 0.0 hold 27.7, FF 109.3 tns 0.0 hold 4.6
   stage 7_eco2: routed setup SS 5.8 tns 0.0 hold 27.7, FF 109.3 tns 0.0 hold 4.6

The incremental detailed route went from 462 violations to none in 18.6
minutes, and DRT-1231 did not occur. The second round found nothing to repair
on its own extraction (setup, hold, slew and capacitance all met in the
stage's timing), so it saved the first round's database unchanged. That it
repairs what a full reroute moves is shown at the top below.

At the top, built against the ch-final-7 partition (commit 946a9de, pinned 8
threads), the first round stopped on DRT-1231 and was rerouted in full in a
session of its own:

.. code-block:: text

   stage 7_eco: routed setup SS -56.9 tns -531.9 hold 11.2, FF 229.8 tns 0.0 hold -5.1
   stage 7_eco: cells added 42 resized 17 removed 0, nets routed again 125
   stage 7_eco: DRT-1231 at u_output.skid_entry1\[265\]$_DFFE_PP_/SE, routed again in full
   stage 7_eco: wires of 34695 nets destroyed, global and detailed route in a session of their own
   stage 7_eco: router violations 0
   stage 7_eco: repaired setup SS -15.4 tns -38.1 hold 12.7, FF hold -26.8

The full reroute converged in 8 iterations (11,235, 1,785, 1,473, 54, 8, 4,
4, 0). The routed top had read +6.2 ps setup at global route; extracted, its
worst path runs from ``u_ch1/resync_ack`` (378.6 ps after the partition's
clock pin, from the partition's Liberty view) through the arbiter's select
logic into ``u_arbiter.word[219]``, where a ``NOR2x1`` drives 13.8 fF with a
223.6 ps slew and a ``BUFx2`` 15.0 fF with 121.3 ps, -56.9 ps in all. The
reroute then moved the round's repairs as it did in the partition, and left
-15.4 ps setup at SS and -26.8 ps hold at FF (run top-eco-1). The second
round on that layout did what it was added for (run top-eco2-1):

.. code-block:: text

   stage 7_eco2: routed setup SS -15.4 tns -38.1 hold 12.7, FF 242.4 tns 0.0 hold -26.8
   stage 7_eco2: cells added 186 resized 15 removed 0, nets routed again 416
   stage 7_eco2: router violations 0
   stage 7_eco2: repaired setup SS 6.2 tns 0.0 hold 12.6, FF 224.7 tns 0.0 hold -0.9

Its incremental route did not meet DRT-1231 and ended with no router
violation. It left -0.9 ps of hold at FF in the stage's own timing, which the
round's hold margin of 5 ps did not reach. Sign-off had not judged this top
when this record was written.

Full reroute on the round's own guides
--------------------------------------

On the balanced partition with its ungated root unpadded (scratch, commit
b24b3c6, run ch-eco-14), the first round repaired the routed extraction's
-17.8 ps to +5.0 ps in its own session (233 cells resized, 28 added, 643 nets
to route again), stopped on DRT-1231 at
``u_elastic_buffer.entry[3][197]/SE`` and was routed again in full from a new
global route: -18.3 ps setup at SS and -4.3 ps hold at FF. The new global
route had undone the round's repair.

The database that the round writes before its detailed route holds the
guides of its incremental global route (48,881 of 48,883 nets, counted with
``dbNet::getGuides``). The full reroute now destroys every signal wire and
runs the detailed router on those guides, without a new global route
(``flow/lib/reroute.tcl``, commit 72108f6). Run again so on ch-eco-14's
database (scratch, 4 threads, run ch-eco-14g):

.. code-block:: text

   stage 7_eco: wires of 48234 nets destroyed, detailed route on the round's own guides in a session of its own
   stage 7_eco: router violations 0
   stage 7_eco: repaired setup SS -1.4 tns -1.4 hold 19.3, FF hold 4.4

against -18.3 ps (TNS -293.0 ps) and -4.3 ps from the new global route on the
same placement. The detailed route took about 50 minutes at 4 threads. The
second round, which repairs on the wires that the first left, was not run on
this scratch database.

Named nets first, each try in a session of its own
--------------------------------------------------

Every top build since commit 96b6c4e has stopped its first round's
incremental route on DRT-1231 at ``u_output.skid_entry0[208]/SE``, and the
full reroute that follows routes every net again, the trunk's among them. In
the make signoff of commit 8332b62 it routed the spine centre's net anew
(26.8 to 32.7 fF of wire) and moved T1 to the upper branch from 47.1 to
56.2 ps, after the round had retrimmed the trunk on the old wires
(``runs/clock-balance.rst``).

The router raises DRT-1231 in a worker that holds a wire of the pin's net
over the pin but finds none of the pin's access points inside its route box
(``FlexDRWorker::initNet_term_helper`` keeps an access point only where the
route box holds it). The pin is not damaged: in the round's placed database
the flip-flop, its neighbours and the net ``net9385`` (a 43-pin leaf of the
scan enable) are where the routed database had them, and the pin keeps its
preferred access point in the routed, the placed and the rerouted database.

Run on the round's placed database of the scratch top of eecab48
(``7_eco_placed.odb``, 6 threads), in a session of its own, with only the
wire of ``net9385`` destroyed and the round's own guides:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 326.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:21:19, peak = 25753.69 (MB)

The round's own route had stopped in its third iteration at 103 violations;
here the third iteration passed and the route ended clean in five. The spine
centre's net kept its 26.77 fF of wire, and the partitions' clock pins, read
on an extraction of the result, came 0.3 to 2.0 ps from the round's own
reading of them (178.0, 177.6, 175.9 and 174.9 ps against 179.7, 178.1,
177.9 and 175.2 ps).

The reroute step (``flow/lib/reroute.tcl``) now reads the nets to destroy
from the round's marker: the round names the pin's net, a try that stops on
DRT-1231 at another pin adds that pin's net for the next try (three named
tries), and a named try that stops again or leaves router violations hands
over to the full reroute as before. Each try is a session of its own, which
make starts while the marker stands (at most five).

The step itself (commit 3cb1c0b, its files copied into the scratch clone)
was then run on the same placed database, after the make signoff of
fb0b3bd had ended, followed by the second round and the final stage (6
threads; runs top-eco-15, top-eco2-14 and top-final-16 in the run table,
scratch, on the 8332b62 run's partition views):

.. code-block:: text

   stage 7_eco: wires of 1 named nets (net9385) destroyed, 1 had wires; incremental detailed route on the round's own guides in a session of its own
   stage 7_eco: router violations 0
   stage 7_eco: repaired setup SS 5.5 tns 0.0 hold 21.4, FF hold 4.2
   stage 7_eco2: routed setup SS 5.5 tns 0.0 hold 21.4, FF 245.8 tns 0.0 hold 4.2
   stage 7_eco2: repaired setup SS 5.5 tns 0.0 hold 21.4, FF 245.8 tns 0.0 hold 4.2

The same round rerouted in full in release 1.4's run (top-eco-14) read +5.4
ps setup and +2.4 ps FF hold. On the flow's netlists and extraction (not
sign-off's), ``make clock-report`` gave CLOCK REPORT PASS: T0 90.3, T1 45.8
and 45.3, T2 38.2 to 42.4, T3 88.0 ps; region R 368.3 to 410.5 ps over
every flip-flop and inside for every register file; skew 59.6 ps top, 58.6
to 58.7 ps each partition, 61.8 ps block-wide; axi_clk offset +0.6 ps.
``make flat-timing`` passed in all four runs (function mode SS setup +5.4
ps, hold +21.4 ps; FF hold +2.0 ps, on ``axi_clk``; ``core_clk`` +3.2 ps).
``signoff run --only routing --only drc`` on this scratch top ran the
``drc`` check alone and failed it on ``gds/wires`` (377,824 shapes of the
database missing from the GDS). That is the scratch harness's fault and no
judgement of the layout: the harness ran the ECO rounds and the final stage
but not the GDS stage, so the check compared the new database with the GDS
of the earlier scratch build (the kept clock wires). Neither check was run
again. The step has not been through a ``make signoff`` from a clean clone.
