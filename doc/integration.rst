Integration notes
=================

Sapele-TCX is handed to the chip as one hardened block, ``tcx``, which
contains four copies (``u_ch0`` to ``u_ch3``) of the hardened channel
partition ``tcx_ch``. The capture streams enter on the west edge, the record
stream leaves on the east edge toward the trace memory controller, and the
core and register clocks and resets, the register port and the time base enter
on the north edge. What is seen at the ports is specified in the Interface
specification, and the floorplan and clocking in the Design plan.

This note describes release 1.6, whose layouts come from one ``make
signoff`` in a clean clone of commit 05ad3f9 (runs ch-final-20 and
top-final-21). Both levels give SIGNOFF PASS with ``--record`` and
``--release``, and every project check passes, the trunk report with every
trunk segment and region R within plan among them. Figures are those of the
release run. What rests on estimates is listed under Open items.

Outline and floorplan
---------------------

Both outlines follow from 53% starting utilization on the synthesized
netlist, with each partition counted as a macro at the top, and from a
1.08 um margin between die and core. The top is twice as wide (west to east)
as tall. The partition is one register file tall (33.6 um) with a 2.16 um halo
and a 5.4 um routing margin above and below it, which gives 181 rows of
0.27 um, and its width takes the rest of its area.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area goal
     - Die area
     - Routing layers
   * - ``tcx``
     - 474.66 x 237.33
     - 472.50 x 235.17
     - at most 112,652 um²
     - 112,651 um²
     - M1 to M7
   * - ``tcx_ch``
     - 252.23 x 51.03
     - 250.07 x 48.87
     - at most 12,872 um²
     - 12,871.5 um²
     - M1 to M6

The die area goals are part of the locked sign-off limits of each level.

The four partitions form a column at the west edge in orientation R0,
``u_ch0`` at the north and ``u_ch3`` at the south, 8.1 um apart and centred
on the core height. A strip of at least 4.32 um (4.85 um as built) between the
die edge and the column holds the port buffers of the capture inputs; its
width sets each partition's middle halfway between a ``VSS`` and a ``VDD`` M7
strap of the top (see Supplies and IR drop). The ``core_clk`` trunk spine runs
north to south in a 10.8 um strip east of the column. East of the spine, the
four staging register files of each channel stand in a row in that channel's
band with their pins facing west. The arbiter, the counters and the output
stage lie east of the staging.

The top routes over the partitions on M7 only. The block's LEF abstract
obstructs M1 to M7, so the chip can route over the block on M8 and above only.

Pins
----

At both levels the pins on the west and east edges are on M4, and the pins on
the north and south edges are on M5.

.. list-table:: Pins of ``tcx``
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Placement
   * - West
     - ``rx_clk<n>``, ``rx<n>_rst_n``, ``rx<n>_data``, ``rx<n>_flags``,
       ``rx<n>_valid``, and ``scan_in`` and ``scan_out`` bits 12n to 12n+3
     - 4 x 275 + 4 x 8 = 1,132
     - each pin level with the partition pin that it feeds, so the pins of
       channel n lie within the band of ``u_ch<n>``
   * - East
     - ``rec_data``, ``rec_valid``, ``rec_ready``
     - 514
     - in arbiter order, 10 um clear of the corners
   * - North
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``,
       ``s_axi_*``, ``ts_value``
     - 4 + 106 + 64 = 174
     - east of the partition column, ``core_clk`` over the trunk spine at
       263.03 um from the west edge
   * - South
     - ``test_mode``, ``scan_en``, and the other 40 bits of ``scan_in`` and
       ``scan_out``
     - 82
     - below the spine for the partitions' ``core_clk`` chains, at the chain
       ends for the top's own chains

The record pins run down the east edge at a pitch of about 0.42 um in the
order in which the arbiter builds the word. Bit ``b`` of ``rec_data`` sits
beside bit ``256 + b``, because the arbiter builds both slots' bit ``b`` from
the same staging bits. ``rec_data[0]`` is at the north end and
``rec_data[511]`` at the south end, and ``rec_valid`` and ``rec_ready`` sit in
the middle, between ``rec_data[383]`` and ``rec_data[128]``.

.. list-table:: Pins of ``tcx_ch``
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Placement
   * - West
     - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_flags``, ``rx_valid``
     - 275
     - facing the die's west pins
   * - East
     - ``core_clk``, ``core_rst``, ``out_data``, ``out_valid``, ``resync``,
       ``resync_ack``, ``active``, ``cfg_*``, ``evt_*``
     - 278
     - ``core_clk`` half way up the edge, where the trunk taps the band, and
       the rest facing the staging
   * - South
     - ``test_mode``, ``scan_en``
     - 2
     - near the west end
   * - West, scan
     - ``scan_in[3:0]``, ``scan_out[3:0]`` (``rx_clk`` chains)
     - 8
     - at the ends of their chains, among the capture pins
   * - East, scan
     - ``scan_in[11:4]``, ``scan_out[11:4]`` (``core_clk`` chains)
     - 16
     - at the ends of their chains, among the east pins

Both ends of every partition chain lie at the edge that the top reaches from
its own logic. The scan flip-flops of each clock are cut by height into bands
of equal count, one a chain, and a chain runs away from its edge through the
north half of its band and back through the south half. Stitching places the
chain's ``scan_in`` and ``scan_out`` pins on that edge level with its first
and last flip-flop, on a free M4 track at least two tracks from any other pin,
with a port buffer beside each. The top places each scan pin that only passes
a partition's chain through on its west edge level with the partition pin for
an ``rx_clk`` chain, and on its south edge below the spine for a ``core_clk``
chain. The top's own chains run north and back south through strips of its
flip-flops and end at its south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and edge
     - ``func``
     - ``scan``
     - Uncertainty, setup and hold
     - Insertion, plan (SS)
     - Insertion, measured
   * - ``core_clk``
     - chip clock generator, north
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 8 ps
     - 390 ps to flip-flops and 365 ps to register-file clock pins, at most
       595 ps
     - at most 412.0 ps
   * - ``axi_clk``
     - chip clock generator, north, edge-aligned with ``core_clk``
     - 500 MHz
     - 100 MHz
     - 60 ps, 8 ps
     - balanced to the ``core_clk`` sinks of the output region
     - at most 399.0 ps, on the mean 1.2 ps behind the output region
   * - ``rx_clk0`` to ``rx_clk3``
     - capture front end, west, forwarded with each stream
     - 1.0 GHz +300 ppm (999.7 ps)
     - 100 MHz
     - 30 ps, 8 ps
     - 180 ps, at most 350 ps with at most 80 ps of skew
     - 171.6 to 171.8 ps with 29.1 ps of skew

The measured insertion is that of the release run's trunk report (``make
clock-report`` on sign-off's netlists and parasitics at SS, runs ch-final-20
and top-final-21).

``core_clk`` and ``axi_clk`` must reach their pins with their rising edges
aligned, because the block times the paths between them as related clocks
without synchronizers. Skew between the two pins is not budgeted inside the
block. The setup uncertainty is 60 ps on every path that starts or ends on
``axi_clk``. The rx clocks are asynchronous to ``core_clk`` and to each other,
and every crossing is bounded to 1.0 ns, with the Gray pointers, the capture
enable and the reset handshakes passing two-stage synchronizers.
Setup is checked at SS with 5% OCV, and hold at SS and FF.

In function mode ``test_mode`` and ``scan_en`` must be held low. In scan shift
every clock pin runs at 100 MHz, ``test_mode`` opens every clock gate and
``scan_en`` selects the chains. Because the rx chains of partition n shift on
``rx_clk<n>``, all six clock pins must toggle during shift.

Clock trunk
-----------

``core_clk`` reaches the region gates on a planned trunk (Design plan, Clock
trunk and gating). A segment T0 to T3 meets its plan when it lies within
10 ps of the planned latency. The region segment R meets its plan when every
flip-flop lands at 390 ps and every register-file clock pin at 365 ps, each
within 25 ps of the ``core_clk`` pin. The measured figures are at SS with 5%
OCV, timed flat across the hierarchy on sign-off's netlists and parasitics
(``make clock-report`` in the release run, layouts of commit 05ad3f9).

.. list-table::
   :header-rows: 1

   * - Segment
     - From
     - To
     - Plan (ps)
     - Measured (ps)
     - Result
   * - T0
     - ``core_clk`` pin
     - root buffer and spine centre
     - 90
     - 91.5
     - met
   * - T1
     - spine centre
     - upper and lower branch points
     - 45
     - 44.3 to 47.2
     - met
   * - T2
     - branch point
     - band tap n (partition ``core_clk`` pin and staging gate)
     - 35
     - 35.3 to 39.1
     - met
   * - T3
     - spine centre
     - output region gate
     - 80
     - 72.2
     - met
   * - R
     - region gate
     - flip-flops (390 ps from the pin) and register-file clock pins (365 ps)
     - 220
     - partition gated flip-flops 369.5 to 412.0 from the pin; output
       region 383.0 to 407.3; staging 370.7 to 411.1; the 103 flip-flops
       without a planned gate (the partitions' eight ungated each and the
       top's 71) 369.5 to 409.9; partition register files 349.7 to 357.6,
       staging register files 344.7 to 374.4
     - met

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Result
   * - ``core_clk`` insertion, every sink
     - at most 595 ps
     - 412.0 ps
     - met
   * - ``core_clk`` skew within a partition
     - at most 80 ps
     - 61.5 to 61.6 ps
     - met
   * - ``core_clk`` skew within the top
     - at most 80 ps
     - 66.4 ps
     - met
   * - ``core_clk`` skew block-wide
     - at most 100 ps
     - 67.3 ps
     - met
   * - register files ahead of the flip-flops, mean
     - 25 ps, within 25 ps
     - 34.7 ps
     - met
   * - ``core_clk`` flip-flops behind a regional gate
     - at least 90%
     - 99.60%
     - met
   * - ``rx_clk<n>`` insertion and skew
     - at most 350 ps and 80 ps
     - 171.6 to 171.8 ps and 29.1 ps
     - met
   * - ``axi_clk`` against the output region's ``core_clk`` mean
     - 0 ps, within 25 ps
     - +1.2 ps
     - met

For the chip's clock plan, the block's
``core_clk`` pin is one sink with the insertion given here, and ``axi_clk``
is balanced inside the block to the output region's ``core_clk`` sinks.

Resets
------

Every reset is active low, asserted asynchronously and released inside the
block through a two-stage synchronizer of its own clock. Each must be held low
for at least 32 ns with every clock running, because the reset handshakes
count cycles of the clocks. The resets may be asserted alone or together in
any order. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum assertion
     - Alone, it
   * - ``core_rst_n``
     - ``core_clk``
     - 32 ns
     - clears the core side of every channel, staging, the arbiter, the output
       and the counters, and holds ``rec_valid`` low
   * - ``axi_rst_n``
     - ``axi_clk``
     - 32 ns
     - returns the registers to their reset values, so every channel drains
       and stops, and holds the AXI ready and valid outputs low
   * - ``rx<n>_rst_n``
     - ``rx_clk<n>``
     - 32 ns
     - clears the write side of channel n's elastic buffer while the other
       channels run on

The constraints time each reset pin only to its synchronizers, within 1.0 ns
of the pin, and check no hold on it. The behaviour of each reset at the ports
is given in the Interface specification, section Resets.

Port budgets
------------

Budgets count from the mean clock arrival at the level's own port registers,
except those of the capture inputs in function mode, which are timed at the
pin against their forwarded clock. The chip must therefore balance the
registers that face the block to the block's insertion. Every input is timed
as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF, so
the chip must not drive an input more weakly or load an output more heavily.

In scan shift every port of either level has 40% of the 10 ns period in and
out (0 ps minimum and 4,000 ps maximum), counted from the mean arrival of its
own clock.

.. list-table:: Function-mode budgets of ``tcx`` (min and max, ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rx<n>_data``, ``rx<n>_flags``, ``rx<n>_valid``
     - ``rx_clk<n>``, at the pin
     - 250, 450
     -
   * - ``rec_data``, ``rec_valid``
     - ``core_clk``
     -
     - 0, 400
   * - ``rec_ready``
     - ``core_clk``
     - 0, 450
     -
   * - ``s_axi_*``
     - ``axi_clk``
     - 0, 1,000
     - 0, 1,000
   * - ``ts_value``
     - ``core_clk``
     - 0, 550
     -
   * - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 12n+4
       to 12n+11 and 48 to 54
     - ``core_clk``
     - 0, 400
     - 0, 400
   * - ``scan_in`` and ``scan_out`` bits 12n to 12n+3
     - ``rx_clk<n>``
     - 0, 400
     - 0, 400
   * - ``scan_in[55]``, ``scan_out[55]``
     - ``axi_clk``
     - 0, 800
     - 0, 800

.. list-table:: Function-mode budgets of ``tcx_ch`` (min and max, ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rx_data``, ``rx_flags``, ``rx_valid``
     - ``rx_clk``, at the pin
     - 250, 450
     -
   * - ``core_rst``, ``resync``, ``cfg_*``
     - ``core_clk``
     - 0, 400
     -
   * - ``out_data``, ``out_valid``, ``resync_ack``, ``active``, ``evt_*``
     - ``core_clk``
     -
     - 0, 700
   * - ``test_mode``, ``scan_en``, ``scan_in[11:4]``, ``scan_out[11:4]``
     - ``core_clk``
     - 0, 400
     - 0, 400
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``rx_clk``
     - 0, 400
     - 0, 400

Record latency
--------------

The delay from capture to the record word is not fixed. The Interface
specification, section Latency, bounds it. With staging empty, ``rec_ready``
high and a packer age limit of at most 4 (2 after reset), a record leaves in a
word at most 18 ``core_clk`` cycles after the elastic buffer read of the beat
that completes it. Within the bound the delay varies with the phase of the
crossing from ``rx_clk<n>``, with whether the record fills its slot or waits
for the age limit, with the arbiter's round-robin turn and with a time slot
just ahead in the same staging. Each cycle of age limit adds one cycle. A
trigger sequencer that counts a fixed delay from capture can therefore rely on
the bound only, since the block gives no fixed figure.

The latency simulation (``make sim-latency``, Icarus) checks the bound on the
RTL. For eight record kinds on every channel at age limits 2 and 4, it counts
the cycles from the elastic buffer read that completes a TLP to the load of
the east output register with that TLP's record, and fails above 18. The
testbench's latency run counts from the rx pin edge that samples the
completing beat and allows 6 cycles more for the crossing. It measured at most
20 cycles from the pin with staging empty in sign-off's bench run of the
release (top-final-21).

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
     - IR-drop limit
     - Measured, worst rail
   * - ``tcx_ch``
     - M6 straps
     - M1 and M2 rails on the cell rows, M5 straps (0.12 um) and M6 straps
       (0.288 um) every 5.4 um, register files joined to M5 from their M4
       supply pins
     - 1.5%
     - 1.16% on ``VDD`` and 1.10% on ``VSS`` (ch-final-20)
   * - ``tcx``
     - M7 straps
     - the same M1, M2, M5 and M6 grid over the top's own logic, and M7 straps
       (0.544 um) every 5.4 um joined to the top's M6 straps and to the
       partitions' M6 supply pins
     - 1.5%
     - 1.00% on ``VDD`` and 1.15% on ``VSS`` (top-final-21)

The drops of the two levels add, so the block's 3% per rail is split into
1.5% for the partition and 1.5% for the top. Each level counts 4 mW for each
register file, 32 in all. In the release run the sum (``make ir-sum``) is
2.16% on ``VDD`` and 2.26% on ``VSS``. The drop in the chip's own grid down to
the block's M7 pins is outside this budget, and sign-off feeds the top over
all of its M7 straps.

Sign-off's solver feeds each partition's current into the middle of each of
its M6 supply rails. The top's M7 pattern is therefore set so that the
partitions' middle lies halfway between a ``VSS`` strap and the ``VDD`` strap
beside it; ``make check-floorplan`` fails when it lies more than 0.1 um off
(run record Top IR drop, section The partitions' feed point). A chip that
re-grids the block's M7 should keep that alignment or expect a higher figure
from the same solver.

Scan
----

There are 56 chains. Partition n takes ``scan_in`` and ``scan_out`` bits 12n
to 12n+11 of the top, as its own bits 0 to 11 in the same order. No
chain mixes clocks, and every chain holds at most 800 flip-flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Bits at the top
     - Clock
     - Flip-flops per chain
   * - partition n, four
     - 12n to 12n+3
     - ``rx_clk<n>``
     - 483 to 484
   * - partition n, eight
     - 12n+4 to 12n+11
     - ``core_clk``
     - 662 to 663
   * - top, seven
     - 48 to 54
     - ``core_clk``
     - 608
   * - top, one
     - 55
     - ``axi_clk``
     - 65

The lengths are those of the layouts of the release run; ``make scan-shift``
in that run shifted the partition's 12 chains (7,238 scan flip-flops) and the
top's 56 chains (33,273 scan flip-flops, the partitions' included) without a
fault. The floorplan check of the release run counted the same lengths on
the placed layouts: 663 and 484 a chain in the partition, 608 on the top's
seven ``core_clk`` chains and 65 on its ``axi_clk`` chain, within the 800
limit.

The reset synchronizers, whose flip-flops have an asynchronous reset, stay off
the chains, and no chain ends on the first stage of a synchronizer. The scan
flip-flop has only an inverted output, so every flip-flop of a chain inverts
the bit that it passes on. Stitching writes the order of every chain to the
level's stitch report (``scan_chains.txt`` among the level's reports), which
the scan shift simulation checks.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level, with a manifest that gives the commit and each file's size
and SHA-256. ``make signoff`` runs it last, after the sign-off runs of both
levels and the project's own checks. The views are written from the same
final databases and GDS that sign-off judges. The views of release 1.6 were
written by the ``make signoff`` of commit 05ad3f9 in its clean clone (runs
ch-final-20 and top-final-21), from layouts that both give SIGNOFF PASS, as
that run's last step. Its manifest reads "commit 05ad3f9 with local
changes": the run's own ``runs/signoff.csv``, which ``--record`` writes.
The partition's views came out as the abstract that the top read (derate
losses on 1,183 values of 296 inputs); the block's take 5,014 values of
1,254 inputs. The manifest names the commit of the clone's checkout when the
views were written.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Made from
   * - GDS
     - ``tcx.gds``, ``tcx_ch.gds``
     - the level's GDS as built. The top's stream-out reads the partition's
       GDS, so ``tcx.gds`` contains the partitions merged.
   * - LEF abstract
     - ``tcx.lef``, ``tcx_ch.lef``
     - the final database, with pins, supply pins and obstructions over every
       layer that the level uses
   * - Liberty
     - SS, TT and FF
     - one timing session per corner on the final database and its SPEF, with
       propagated clocks, the function-mode constraints and no derate on the
       delay arcs; each input's setup and hold arcs then take what the level's
       5% derate costs that input's worst slack (see below). The top's session
       reads the partition's hand-off Liberty of its corner.
   * - Netlist
     - with and without supply pins
     - the final database, tap and filler cells left out
   * - SPEF
     - one file
     - one extraction, which serves SS, TT and FF because the kit has one set
       of extraction rules
   * - SDC
     - ``func`` and ``scan``
     - the files that sign-off reads in each mode, flattened into one, with
       the reference registers of the port budgets fixed to those that
       sign-off picks on the layout at SS

The trunk report is written by ``make clock-report`` (which ``make signoff``
also runs), not by ``make handoff``.

The top is placed, given its clock tree and routed against an abstract of the
partition (``make abstract``), made from the routed and extracted partition.
Its LEF is written with obstructions over every layer that the partition
uses. Its Liberty is written in one timing session per corner (SS, TT, FF)
with the function-mode constraints, no driving cell and no derate. A driving
cell would be added to every arc of the model, and the top derates every
instance, the partition included. The SS session also writes the mean
insertion of the partition's flip-flops, to which the top's regions are
balanced. ``write_timing_model`` leaves ``set_timing_derate`` out, and the
top's derate scales a view's delay arcs but not its setup and hold arcs, so
each input's setup and hold arcs take its derate loss: its worst slack
without the derate less its worst slack with it, with the input counted from
its clock port's edge (``flow/lib/view_derate.tcl``). The partition's hand-off
Liberty is made the same way, and so is the top's, which keeps the
``BUFx2_ASAP7_75t_R`` driving cell of its constraints.

The register file ``fakeregfile_128x64`` has a typical view only, and the
constraints derate its cell delays by 10% at every corner, twice the derate
of every other cell. Every timing figure that rests on that model is an
estimate, such as a path that starts or ends at a register file or an arc of
a Liberty view that passes one. The top's own sign-off timing rests on the
partition abstract and is an estimate as well. Flat timing runs on the full
netlists of both levels.

Open items
----------

Release 1.6 is signed off: both levels give SIGNOFF PASS with ``--record``
and ``--release`` (runs ch-final-20 and top-final-21), flat timing passes in
both modes at SS and FF (worst setup +7.4 ps at SS in function mode, worst
hold +4.3 ps at FF), and the trunk report meets every trunk segment, region
R, skew and insertion. The pending list holds no row.

The figures with the least room are the partitions' latest flip-flops in
region R (412.0 ps against 415 ps), staging 2's (411.1 ps), T3 (72.2 ps
against 80 +/- 10) and flat hold at FF (+4.3 ps).

The hand-off's Liberty views take the block's internal 5% derate on their
input setup and hold arcs: up to 32.9 ps of setup and 27.6 ps of hold on
the partition's inputs and up to 37.7 ps and 31.0 ps on the block's, at SS
(``flow/lib/view_derate.tcl``). Their delay arcs carry no derate, as the
chip's own derate is expected to scale them.

Skew meets its limits (61.5 to 61.6 ps in each partition, 66.4 ps in the
top, 67.3 ps block-wide), and the top's setup, hold, port budgets,
port-register spread (18.6 ps at SS) and IR drop pass sign-off. The trunk
report of the release run is kept with the run records
(``runs/tcx_clock_SS.rpt``).
