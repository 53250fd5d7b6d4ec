Repair at global route
======================

The top's repair against its global routes had been switched off after the
incremental router stopped with GRT-0229. The partition's route stage, rebuilt
with its trunk on M5 and M6, stopped the same way in the first setup repair:

.. code-block:: text

   [INFO RSZ-0099] Repairing 290 out of 290 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -102.518 | ...
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (333, 4) usage=65535 limit=2600
   Error: route.tcl, 40 GRT-0229

Cause
-----

A usage of 65535 is an unsigned counter that went below zero. The failure
comes at the first move of ``repair_timing -setup``, whose move sequence starts
with ``UnbufferMove``. Removing a buffer during an incremental route rips up
the routes of both nets it joined, and the router's edge usage underflows. Two
runs of the stage's repair on the same database, four threads each, decided
it:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair
     - Result
   * - as in the flow
     - buffer removal allowed
     - GRT-0229 at the first move, as above
   * - ``-skip_buffer_removal``
     - 0 removed, 271 resized, 17 inserted, 5 cloned
     - completed, WNS -102.5 to +5.1 ps, hold +5.1 ps, then
       ``global_route -end_incremental`` completed

Fix
---

Every ``repair_timing`` between ``global_route -start_incremental`` and
``-end_incremental`` now runs with ``-skip_buffer_removal`` (commit 72e4ea5),
and the top's repair is on again. The rerouted nets moved timing again after
the first round (WNS -14.1 ps, hold -23.2 ps on the register-file read
address), so the stage runs two rounds.

.. list-table::
   :header-rows: 1

   * - ``tcx_ch``, global-route parasitics, SS and FF
     - WNS
     - Hold
   * - before repair
     - -102.5 ps (290 endpoints)
     - not reported
   * - after round 1
     - -14.1 ps
     - -23.2 ps
   * - after round 2
     - +1.2 ps
     - -3.4 ps

The figures are the route stage's own, on global-route parasitics, before
detailed routing. What remains is left to the ECO stage on extracted wires.

Margin for the routed extraction
--------------------------------

The partition's repair on global routes aimed at +5 ps, and its routed
extraction then read well below that in every build:

.. list-table::
   :header-rows: 1

   * - Run
     - Global routes, after repair
     - Routed extraction, before the ECO
     - Gap
   * - ch-route-9 (release 1.1's partition)
     - +3.1 ps
     - -14.8 ps
     - 17.9 ps
   * - ch-route-14 (balanced tree, scratch)
     - +5.2 ps
     - -9.0 ps
     - 14.2 ps
   * - ch-route-15 (balanced tree, ungated root unpadded, scratch)
     - +5.2 ps
     - -17.8 ps
     - 23.0 ps

The ECO rounds then had to resize 122 to 233 cells, and the larger rounds
stopped on DRT-1231 (run record ECO stage). The top's gap is small
(top-route-13: +5.8 ps on global routes, +4.7 ps after its ECO rounds), so
only the partition changed: its repair on global routes now aims at +20 ps
(+15 ps in the pass after hold repair), ``route_setup_margin`` in
``flow/tcx_ch/route.tcl`` (commit 72108f6). The top keeps +5 ps.

In the make signoff run of commit 72108f6 (8 threads, run ch-route-16) the
first repair round reached +15.0 ps and the second +19.7 ps on global routes
(840 and 167 cells resized, cell area 6,625.8 um2 against 6,621.9 um2 of
ch-route-15); the detailed route ended with no violation, and the routed
extraction read +4.8 ps setup at SS and +3.1 ps hold at FF (gap 14.9 ps). The
first ECO round then had only hold to repair: 33 cells added, 3 resized, 73
nets routed again.
