Flat timing: the core reset into partition 3's packer
=====================================================

The make signoff of commit 72108f6 (runs ch-final-13 and top-final-9) gave
SIGNOFF PASS at both levels, and its flat timing failed at SS in function
mode (``make flat-timing``, ``build/flat/flat_func-SS.rpt``; the first of
its four runs, so the make target stopped there):

.. code-block:: text

   path group            setup wns    setup tns  failing   hold wns     hold tns  failing
   core_clk                  -13.3       -263.4       76       16.5          0.0        0
   partition boundary        -13.3       -263.4       76       32.8          0.0        0
   FAIL: core_clk: 76 setup endpoints fail, worst -13.3 ps

Release 1.1's flat timing had met the same check (+3.4 ps).

The paths
---------

Every failing endpoint lies in ``u_ch3``'s packer; the five worst are
``u_packer.p2_bytes[85]`` (-13.3 ps), ``[37]``, ``[262]``, ``[5]`` and
``u_packer.buffer[192]`` (-8.3 ps). Each starts at the top's
``core_reset`` register (clocked at 397.7 ps), crosses the top on seven
buffers to the partition's ``core_rst`` pin (797.9 ps at the last top
buffer), and runs 465 ps inside the partition to a packer register clocked at
331.4 ps (early, with the 5% derate) plus 13.5 ps of reconvergence credit.

The same path in each level's own timing:

.. list-table::
   :header-rows: 1

   * - Timing
     - Figure
   * - top's sign-off (``timing/func/SS/sta.tsv``), at ``u_ch3/core_rst``
       against the partition's Liberty view
     - +28.1 ps (``u_ch2`` +144.3, ``u_ch0`` +193.4, ``u_ch1`` +252.5)
   * - partition alone, ``core_rst`` to ``u_packer.p2_bytes[85]``, with the
       5% derate (its constraints: 400 ps after the flip-flops' mean edge)
     - +5.4 ps
   * - the same without the derate
     - +51.4 ps
   * - flat, both netlists and extractions
     - -13.3 ps

The view's setup arc at ``core_rst`` is 291.8 ps (``tcx_ch_SS.lib``). The
partition's views are written with the derate set to 1.0
(``flow/lib/abstract.tcl``), because the top derates every instance,
partitions included. That holds for the view's delay arcs, which the top's
``set_timing_derate -late 1.05`` scales, but not for its setup and hold
arcs, which are checks, not cell delays: the top's sign-off therefore sees
the partition's internal data path without its late derate (about 23 ps on
these 465 ps) and the internal capture clock without its early derate
(about 10 ps). Together with the reset net's 440 ps across the top, against
the 400 ps that the partition's own constraints allow it, that is the 41 ps
between the top's +28.1 ps and flat timing's -13.3 ps.

What the view writer does with a derate
---------------------------------------

The partition's SS view was written again from the same database and
extraction in a session with the partition's own derates left on (0.95
early, 1.05 late; scratch, commit 72108f6's constraints). Its ``core_rst``
setup arc came out at 291.76697 ps and its hold arc at 123.85504 ps, the
same figures to the last digit as the release view's: ``write_timing_model``
does not apply ``set_timing_derate``, so writing the views with the derate
on changes nothing.

Not done in this session
------------------------

No fix was built; each needs a new top build and its sign-off, which did
not fit in the time left after this run. Two were considered:

- add to each of the view's setup and hold arcs what the partition's
  derate takes from that input's slack (the slack with the derate less the
  slack without it, with the input's delay counted from the clock port so
  that the reference pin's own derate does not enter), in the abstract
  stage that writes the view, so that the top's sign-off sees each
  internal path derated once. For ``core_rst`` the partition's timing above
  gives about 34 ps (46 ps less the 12 ps by which the derate moves its
  reference pin), which would bring the top's +28.1 ps to about -6 ps
  against flat timing's -13.3 ps; the rest was not traced;
- hold the top to the partition's own input budgets, so that the core reset
  reaches each ``core_rst`` pin within 400 ps of the mean edge.

The other three flat runs (function mode at FF, scan shift at SS and FF)
were run afterwards in the same clone and pass; their figures are in
``runs/tcx_flat_timing.rpt``.
