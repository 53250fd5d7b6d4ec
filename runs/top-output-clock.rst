Top: output-region clock tree and the port-register spread
==========================================================

Sign-off's ``clocks`` check of the top (run top-final-4, layout of commit
946a9de) failed the port-register spread of ``core_clk``:

.. code-block:: text

   port_skew/func/SS/core_clk  0.071486 ns (at most 0.05), rec_data[22]$_DFFE_PP_/CLK at 0.432, mean 0.3606; 58 of 594 port registers over
   port_skew/func/FF/core_clk  0.073857 ns (at most 0.05), rec_data[22]$_DFFE_PP_/CLK at 0.3138, mean 0.2399; 58 of 594 port registers over

The same run's two hold misses at FF (-0.9 ps, ``u_arbiter.word[311]`` to
``u_output.skid_entry1[311]``) lie inside the same region.

Cause
-----

Sign-off's own clock arrivals (its ``timing/func/SS/sta.tsv``) put the output
region's flip-flops in three groups: 0.31 to 0.35 ns, 0.37 to 0.38 ns and
0.42 to 0.43 ns, the last one 58 output registers. Their clock paths, traced
in the routed database:

.. list-table::
   :header-rows: 1

   * - Sink
     - Level-4 buffer of the region's tree
     - Leaf buffer
   * - ``rec_data[100]`` (early)
     - ``clkbuf_4_1_0_output_clock`` at (330.6, 115.0)
     - (331.0, 135.0)
   * - ``rec_data[22]`` (late)
     - ``clkbuf_4_15_0_output_clock`` at (263.7, 145.0)
     - (372.4, 153.4)
   * - ``rec_data[270]`` (late)
     - ``clkbuf_4_14_0_output_clock`` at (263.7, 145.8)
     - (363.3, 156.6)

The region's root buffer stands at (321.5, 127.7). Two of its level-4
buffers stand at x = 263.7 um, on the spine west of the staging macros, and
drive leaves 100 um east of them. The clock stage's legalisation moved no cell
more than 6.7 um, so the tree builder placed them there itself: their branch
points fell on the staging macros of channel 1 (x 270 to 343 um, y 131 to
165 um), and the buffers were put beside the macros' west halo. The tree
stage already showed it: output flip-flops 359.6 to 462.4 ps (log of the
top-final-4 clock stage), with 2,973 sinks, an average sink wire of 133 um and
a path depth of 2 to 3. The output region's flip-flops sit in the gaps
between the staging rows and east of them (x 263 to 380 um, y 60 to 195 um).

Attempts
--------

All on the placement of the new floorplan, judged at the clock stage (6
threads, scratch runs; figures are the stage's own estimate at SS).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Output flip-flops (ps)
     - Kept
   * - none (top-final-4 clock stage)
     - 359.6 to 462.4
     - 
   * - ten tap buffers on k-means groups of the region's flip-flops, a root
       buffer ahead of them, a tree below each tap, taps padded to the latest
     - 438.0 to 469.3
     - no: one stage deeper than the other regions, 65 ps late
   * - the same without the root buffer, clusters of 30 within 60 um
       (a second tree call in the session stopped on CTS-0065, so one call)
     - 496.9 to 525.6
     - no: the gate's output net with ten taps slewed; 1 to 4 pads a tap
   * - the tree builder's own tree, each of its buffers moved to the middle of
       its loads (deepest first, onto the nearest load where the middle lies
       on a macro)
     - 354.7 to 429.1
     - in part: far branches now 70 ps after near ones on the root net
   * - as above, the root split into three roots, each at the middle of a
       k-means group of the branches, and each branch padded to the latest
     - 405.2 to 433.8
     - yes

The kept form is in ``flow/tcx/clock.tcl`` (``centre_tree_buffers``,
``output_root_count``, the output-branch padding). The output region's mean
sits about 34 ps after the regions' target of 388.7 ps at the tree stage,
since the latest branch sets it; region R (390 +/- 25 ps for flip-flops) was
already unmet for this region before (up to 462 ps) and stays in
``signoff/pending``.

Results on the routed top
-------------------------

The top of commit 218c8f8 was built by the release ``make signoff`` (runs
top-clock-6 to top-final-5) and judged by ``signoff run --record`` and
``--release``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-4 (946a9de)
     - top-final-5 (218c8f8)
   * - Port-register spread of ``core_clk``, SS (limit 50 ps)
     - 71.5 ps, 58 of 594 over
     - 42.2 ps, met
   * - Output region flip-flops from the ``core_clk`` pin, extracted SS
       (``make clock-report``)
     - 310 to 432 ps (sign-off's arrivals)
     - 377.1 to 412.4 ps, region R met
   * - ``core_clk`` skew within the top / block-wide
     - 84.3 / 110.7 ps (closure pass)
     - 70.6 / 93.6 ps, met
   * - Hold, FF
     - -0.9 ps on 2 endpoints in the output region
     - +4.9 ps
   * - Setup, SS
     - +6.2 ps
     - +6.8 ps

Sign-off's ``clocks`` check passes on the top (all items), and ``slack``
passes in both modes at SS and FF. The trunk report of the same run
(``runs/tcx_clock_SS.rpt``) still misses T0 (105.5 ps against 90 +/- 10) and
the ``axi_clk`` offset to the output region (-35.3 ps against 0 +/- 25): the
output region's mean moved 42 ps later at the tree stage (405 to 434 ps
against the regions' 388.7 ps), and ``axi_clk`` was balanced to the target,
not to the region.
