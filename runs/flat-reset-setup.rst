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

The derate in the view's check arcs
----------------------------------

After the release, the abstract stage (``flow/lib/abstract.tcl``) adds to
each input's setup and hold arcs what the partition's derate costs that
input's worst slack: its slack without the derate less its slack with it,
with the input counted from its clock port's edge so that the derate moves
only the paths inside the partition. Run on ch-final-13's database and
extraction (scratch, the release's partition):

.. code-block:: text

   abstract SS: derate losses added to 1183 values of 296 inputs, at most 32.6 ps setup and 27.2 ps hold
   abstract FF: derate losses added to 1183 values of 296 inputs, at most 22.3 ps setup and 15.5 ps hold

``core_rst`` takes 32.6 ps on setup and 13.6 ps on hold at SS; the rx data
inputs about 25 ps on both. The top re-timed at SS with that view in
place of the release's (scratch STA on top-final-9's database and
extraction, the top's function-mode constraints; the same session read
``u_arbiter.word[510]`` at +5.3 ps, as the top's sign-off did):

.. list-table::
   :header-rows: 1

   * - ``u_ch3/core_rst``
     - Setup slack
   * - top's sign-off, release view
     - +28.1 ps
   * - top with the derated view
     - -4.5 ps
   * - flat timing
     - -13.3 ps

The derate accounts for 32.6 ps of the 41.4 ps between the top's figure
and flat timing. The other 8.8 ps lie in the required time at the pin
(804.4 ps with the view, about 785.7 ps flat, while the view's arrival is
about 10 ps later than flat's); they were not traced. Hold at SS in the
same session stayed at +16.5 ps worst. With this view the top's repair sees
the path as failing and has to speed the reset net; that is not yet shown
by a build, nor whether the remaining 8.8 ps then leave flat timing short.

A top built on the derated views (scratch)
------------------------------------------

A clean clone of commit f1f5203 was given a copy of the release run's
build folder and ``make signoff THREADS=8`` started in it (scratch, not the
release): the partition's stages were kept by content, its views were
written again with the derate losses, and the top was rebuilt from its
floorplan against them (runs top-place-17 to top-final-10). The top's
repair on global routes met every path against the new views (+5.4 ps).
Its routed extraction read -22.9 ps setup (``u_arbiter.word[36]``, the
partitions' ``resync_ack`` into the arbiter) and -18.4 ps hold at FF; the
first ECO round repaired both in its session (+6.6 ps), stopped on
DRT-1231 at ``u_staging2.data_slot[41]/SI`` and was routed again in full on
its own guides: +4.1 ps setup, +5.4 ps hold at FF, no router violation
(the top's first use of that reroute; release 1.0's top, rerouted from a new
global route, had read -15.4 and -26.8 ps). The second round found nothing
to repair.

Flat timing on that build, read on the flow's final netlists and
extraction (on the release's build these gave the same figures as
sign-off's, -13.3 ps and TNS -263.4 ps to the digit):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
   * - function mode, SS
     - +0.1 ps (partition boundary +0.1 ps)
     - +15.2 ps
   * - function mode, FF
     - +223.1 ps
     - +5.2 ps

So the derated views let the top's repair close the path, with 0.1 ps to
spare flat where the top's own timing keeps 5 ps: the 8.8 ps above stay
untraced. Scan-mode flat runs were not made on this build. Its trunk
report on the same netlists (``make clock-report``): every partition's
flip-flops inside region R (366.7 to 407.7 ps), every register file inside,
staging inside; T3 68.5 ps (missed), 722 of the output region's flip-flops
early (353.7 to 389.3 ps) and 32 flip-flops without a planned gate outside
(355.4 to 357.6 ps: the eight ungated flip-flops of each partition, not of
the top, as this record first said); T0 93.5 ps, block-wide skew 63.1 ps. The top's ``signoff run --record``
on that build (scratch clone, so its figures did not enter the project's
``runs/signoff.csv``) gave SIGNOFF PASS, 29 passed, setup +4.1 ps and hold
+5.4 ps; the project's checks were not run on it past the two flat runs
and the trunk report above.

Not done in the session of the views' fix
------------------------------------------

Neither the derated views nor a top built on them had been through sign-off:
the partition's views and the top needed a new build, which did not fit in
the time left after that run. Holding the top to the partition's own input budgets, so that the core
reset reaches each ``core_rst`` pin within 400 ps of the mean edge, is the
other fix considered; it is not written.

The hand-off's Liberty views (``scripts/handoff.tcl``, ``tcx.lib`` for the
chip and ``tcx_ch.lib``) were written the same way, without the derate, and
did not yet take the losses (fixed since, below).

The other three flat runs (function mode at FF, scan shift at SS and FF)
were run afterwards in the same clone and pass; their figures are in
``runs/tcx_flat_timing.rpt``.

Release 1.3: the make signoff of 5bbecf7
----------------------------------------

One ``make signoff THREADS=8`` in a clean clone of 5bbecf7 (16:26 to 20:39
UTC; build directory emptied first). The partition came out as release
1.2's (ch-final-14: the same stage figures and the same routed picture) and
its views took the derate losses (``abstract SS``: 1,183 values of 296
inputs, at most 32.6 ps setup and 27.2 ps hold). The top came out as the
scratch top on the derated views (top-final-11 with top-final-10's figures:
route +5.4 ps, first ECO round -22.9 ps routed, DRT-1231 at
``u_staging2.data_slot[41]/SI`` and a full reroute on the round's own
guides, +4.1 ps and +5.4 ps after it). Both levels gave SIGNOFF PASS with
``--record`` (tcx_ch 28 passed, setup +8.4 ps, hold +5.3 ps; tcx 29 passed,
setup +4.1 ps, hold +5.4 ps).

``make flat-timing`` passed in all four runs (``runs/tcx_flat_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup
     - Worst hold
   * - function mode, SS
     - +0.1 ps (``u_ch0/resync_ack`` into ``u_arbiter.word[245]``)
     - +15.2 ps
   * - function mode, FF
     - +223.1 ps
     - +5.2 ps
   * - scan shift, SS
     - +640.6 ps
     - +15.2 ps
   * - scan shift, FF
     - +797.2 ps
     - +5.2 ps

The core reset now meets flat timing; the worst path is another partition
boundary, from partition 0's ungated ``resync_ack`` register through its
output into the arbiter's word register, which the top reads at +4.1 ps
against the partition's view and flat timing at +0.1 ps: 3.1 ps of the gap
is on the view's 357 ps clock-to-output arc (356.6 ps against 359.7 ps flat
from the clock pin to the partition's output buffer), the rest on the net
that it drives.

The hand-off step of that run stopped at the top's Liberty view:
``scan_en already has an input delay with a reference pin, which OpenSTA
can't replace or unset``. The derate-loss step set each input's new delay
from the clock of its last setup arc in the view, and sign-off's
``sdc.tcl`` refuses a delay from any other clock once a port has one from
a reference register; scan_en's last arc was to another clock than the one
its constraint names. Each input now tries the clocks of all its setup
arcs (commit 7d6f58a); re-run on the release's top, the view took 5,014
values of 1,254 inputs, at most 35.9 ps setup and 34.4 ps hold at SS, and
the partition's view came out byte for byte as before.

