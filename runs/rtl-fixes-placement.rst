Placement after the partition port fixes
========================================

Commit f0cde7d changed the RTL at both levels. In the partition, ``cfg_enable`` is registered on the
ungated core_clk (``capture_enable``) before the rx-side synchronizer, and the dictionary clear follows the
registered ``resync_ack`` by one edge instead of the ``resync`` port. At the top, ``tcx_staging`` builds the
slot kind and reserved bits of the data header itself instead of registering the partition's constant
outputs. Both levels were rebuilt from synthesis with ``make THREADS=4``: the partition through the early
tree and its abstract (ch-synth-3, ch-place-6), then the top through placement and the early tree
(top-synth-2, top-place-4, top-place-5). Timing is
at SS with scan flops, OCV and uncertainty, with ideal clocks at placement, as in the earlier records. The
top's figures rest on the partition abstract and the typical-only register file model, so they are
estimates.

Partition
---------

ch-place-6 places at -36.8 ps. All of the miss but 0.01 ps is on the ``active`` output::

    active (output)                       270.00  306.80  -36.80 (VIOLATED)
    u_dictionary.valid_bits[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  932.24  932.25   -0.01 (VIOLATED)

The gate-enable register that drives ``active`` and the clock gate was placed at x = 77 um, beside the new
``capture_enable`` register, which shares its ``cfg_enable`` input, and the enable synchronizer that this
register feeds. The gate and the east pins are about 240 um away, so the path needs a BUFx10 into 44 fF
of wire::

    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ active$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.0   36.6   63.2   63.2 v active$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1   44.3   27.7   37.9  101.0 v place7107/Y (BUFx10_ASAP7_75t_SL)
         2    1.8   98.3  173.4  274.5 ^ _47940_/Y (INVx4_ASAP7_75t_SL)
         1   10.4   26.4   31.1  305.6 ^ output285/Y (BUFx6f_ASAP7_75t_SL)
                    26.6    1.2  306.8 ^ active (out)
                         -700.0  270.0   output external delay
                                 -36.8   slack (VIOLATED)

After the tree the change does what it was made for. The crossing bound on ``cfg_enable`` missed by
212.6 ps at ``u_elastic_buffer.u_enable_sync.sync_stage1`` in ch-place-5, and every bounded path now has at
least 711.4 ps of slack. The tree's worst is now the write enable of a dictionary macro at -86.0 ps.

The same placement put the ``resync_ack`` register at x = 243 um, 80 um west of its pin, because it now
also feeds the dictionary clear. The abstract's clock-to-output on ``resync_ack`` rose from 152.6 ps to
246.2 ps.

Top
---

The top placed at +5.2 ps (top-place-4). Sign-off's early check no longer finds the 32 unconstrained
``data_header[31:24]`` flip-flops of the staging, but it failed on two exceptions that match nothing::

    FAIL  exceptions   2 of 3 items passed, 41 s
            fail paths: 2 of 8 exceptions match no path in any mode: set_max_delay at constraints/tcx.sdc:156, set_false_path at constraints/tcx.sdc:157

These were the top's half of the capture enable crossing (``set_max_delay 1000 -ignore_clock_latency
-through u_ch*/cfg_enable -to rx_clk0..3`` and its hold false path). With the enable registered on core_clk
inside the partition, the abstract gives ``cfg_enable`` only setup and hold arcs against core_clk, so no
path from the pin reaches an rx clock. The two commands and their comment were removed from
``constraints/tcx.sdc``, and the top was rebuilt from floorplan (top-place-5). The exceptions matched no
path, so the placement and its figures came out the same, and the early check passed all five of its
checks (SIGNOFF PARTIAL).

The worst placed path of top-place-5 starts at the larger ``resync_ack`` delay of partition 1 and runs
through 14 cells of staging and arbiter logic::

    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ u_ch1/core_clk (tcx_ch)
         2    2.7   13.7  246.2  246.2 v u_ch1/resync_ack (tcx_ch)
         2    1.8   36.8   23.2  269.4 ^ _20087_/Y (NOR2x1_ASAP7_75t_R)
        18   30.5   84.4   57.6  620.4 v place6750/Y (BUFx5_ASAP7_75t_R)
        26   21.1   61.0   71.8  805.2 v place6671/Y (BUFx5_ASAP7_75t_R)
         1    3.2   35.9   47.2  940.8 v _37668_/Y (OR3x1_ASAP7_75t_L)
                    36.0    1.0  941.8 v u_arbiter.word[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          -22.9  947.1   library setup time
                                   5.2   slack (MET)

After the early tree the top's worst is the AXI read data register ``s_axi_rdata[3]`` at -312.6 ps, and
``rec_data`` follows at -97.8 ps.

Figures
-------

=========================== ============ ============ ============ ============
Figure                      ch-place-5   ch-place-6   top-place-3  top-place-5
=========================== ============ ============ ============ ============
Commit                      uncommitted  f0cde7d      uncommitted  f0cde7d
Cells after buffer removal  41,150       41,191       20,853       20,807
Starting utilization        53.0%        53.0%        53.0%        52.9%
Cells at placement          44,551       44,605       24,751       24,844
Utilization at placement    59.9%        59.9%        53.6%        53.5%
Cell area (um2)             6,187.4      6,190.2      3,467.5      3,468.4
SLVT cells                  480          697          0            41
Place WNS (ps)              -0.2         -36.8        +28.1        +5.2
Place TNS (ps)              -0.2         -36.8        0.0          0.0
Place hold (ps)             40.5         40.5         11.7         11.9
Tree WNS (ps)               -212.6       -86.0        -275.6       -312.6
Tree TNS (ps)               -79,226.3    -57,059.1    -17,862.5    -28,356.4
Tree hold (ps)              -25.1        -25.3        -540.3       -469.5
Early verdict               PARTIAL      PARTIAL      FAIL         PARTIAL
=========================== ============ ============ ============ ============

The partition outline grew from 322.92 to 323.14 um wide and stays 40.23 um tall. The top outline is
476.82 x 238.41 um. ``make check-floorplan`` passed at both levels on these databases, with channels of
8.11, 8.11 and 8.06 um between the partitions. Utilization at placement counts cells, macros and the
partitions over the core. top-place-5 differs from commit f0cde7d only by the two removed exceptions
(``f0cde7d+tcx.sdc`` in the run table). The run table now also carries the cells, the utilization and the
early verdict. Older rows without a saved figure say "not recorded".

Layout pictures
---------------

``make pictures`` writes ``runs/tcx_ch_placed.png`` and ``runs/tcx_placed.png`` from the placed databases
with ``scripts/layout_picture.tcl``. Both pictures are generated and are committed with that script. They
show placement density in 4 um bins (blue empty, green about 60%, red full) over the macro outlines,
halos, rows of pin markers and the partitions. Standard cells are smaller than a pixel at this scale, so
they appear only through the density. The script also prints a RUDY congestion estimate outside the
macros, since no global route has been run.

In the partition, the band is one macro tall. The four dictionary macros stand in a row in the middle
(x = 132 to 191 um), bank 0 as a pair in R0 and bank 1 as a mirrored pair (MY), with the two banks back to
back across 4.3 um. The rx pins line the west edge, the outputs and ``core_clk`` the east edge, and scan the
south edge. Density is highest just west of the dictionary (about 100 to 130 um) and in a few columns east
of it, and lowest in the eastern quarter. RUDY puts 3 of 36,080 bins over 100%, with a peak of 103%
in the channel between the bank 1 macros, so there is no congestion hot spot.

In the top, the four partitions form the west column (ch0 north to ch3 south) with the rx pins of each
band straight across the west edge. East of the spine each band holds its row of four staging macros. The
top's logic fills the staging channels, a block under the north pins that holds the register block, and a
bulge east of bands 1 and 2 with the arbiter and the output stage. The ``rec_data`` registers end about
40 um short of their pins on the east edge, and the die east of the logic holds only tap columns. RUDY puts
437 of 175,346 bins outside the macros over 100%, with a peak of 130% at (377.6, 109.7) um in the arbiter
east of the staging between bands 1 and 2. That is the one spot to watch at global route.

Not run
-------

No global route was run, so there is no overflow or DRC figure, and hold is not repaired. The early tree is
still the stock builder, not the planned trunk. The placement of the gate-enable and ``resync_ack``
registers far from the east pins was diagnosed but not fixed in this run. Fixing both registers beside the
clock gate in the partition floorplan is the next change. The full sign-off run was not started.
