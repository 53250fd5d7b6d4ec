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
