Tie cells and the top's LVS shorts
==================================

The top's LVS of the first full pass reported six shorts. Two were top nets
reaching into ``u_ch2`` and ``u_ch3``, routed against the partition's
clock-stage view. The other four joined constant ``slot_data`` bits of each
staging block, and the same tie nets broke the slew limit at both levels
(7.67 ns in the partition, 21.1 ns at the top).

Cause
-----

Synthesis maps constants with ``hilomap -singleton``, one tie cell of each
kind for the whole level, and gives each constant output a buffer. The
floorplan stage's ``remove_buffers`` takes those buffers out (RSZ-0026, 4,268
buffers), so 25 constant ``out_data`` ports of the partition sat on its one
tie-low net, and the router joined them in metal:

.. code-block:: text

   assign out_data[0] = \scan_out[0]_detached ;
   assign out_data[10] = \scan_out[0]_detached ;
   - scan_out[0]_detached ( PIN out_data[31] ) ( PIN out_data[30] ) ...

At the top each of those bits is a net of its own that reaches only the
partition pin, so LVS, which traces the partition's GDS, found them joined
inside it. sign-off's ``lvs`` on copies of the first pass confirmed it in 553 s
with the same six shorts.

Fix
---

The placement stage runs ``repair_tie_fanout`` for both tie cells after
stitching, so every constant pin and port gets a tie cell of its own beside it
(261 tie-high and 49 tie-low cells in the partition). The top is placed and
routed against the partition's final views only, and a top stage reruns when
their content changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - This pass (layouts of commit 9fa7431)
   * - ``tcx`` LVS
     - 6 shorts
     - pass (its pending row was then stale)
   * - ``tcx_ch`` LVS
     - pass
     - pass
   * - ``tcx`` ``macros:lef``
     - fail (obstructions 0.78 um short)
     - pass
   * - worst slew on a tie net
     - 7.67 ns (partition), 21.1 ns (top)
     - none over the limit; the partition's remaining slew items are 14 data
       pins at 0.345 ns against 0.32 ns
