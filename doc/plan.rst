Design plan
===========

Sapele-TCX compresses the four capture streams of the protocol analyzer (two
x8 PCIe Gen5 links, both directions) into one stream of 512-bit record words
for the trace memory controller. Each channel keeps a dictionary of recent TLP
headers and records only the header fields that changed, together with a
programmed prefix of the payload. The block is built in ASAP7 for 1.0 GHz at
SS, 0.63 V and 100 C, as a top level with four copies of one hardened channel
partition. What is seen at the ports and registers is given in the Interface
specification, and this plan follows it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Instances
     - Cells (estimate)
     - SRAM macros
   * - Channel partition (TCX-CH)
     - ``tcx_ch``
     - ``u_ch0`` to ``u_ch3``
     - 26,000 each
     - 4 each, dictionary
   * - Top
     - ``tcx``
     - one
     - 15,000 of its own
     - 16, staging
   * - Block as placed
     -
     -
     - 119,000
     - 32

The four partition copies are identical and get no parameter override. The
channel number in a slot header is therefore filled in by the top. Every SRAM
is a ``fakeregfile_128x64`` two-port macro behind ``tcx_ram_128x64``, every
clock gate an ``ICGx2_ASAP7_75t_R`` behind ``tcx_clock_gate``, and every
synchronizer a two-stage ``tcx_sync`` or ``tcx_reset_sync``, so that scripts
find them by module.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and pin edge
     - ``func`` period
     - ``scan`` period
     - Uncertainty, setup and hold
   * - ``core_clk``
     - chip clock generator, north
     - 1.000 ns
     - 10 ns
     - 30 ps and 8 ps
   * - ``axi_clk``
     - chip clock generator, north, edge-aligned with ``core_clk``
     - 2.000 ns
     - 10 ns
     - 60 ps and 8 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - capture front end, west, forwarded with the data
     - 0.9997 ns (1.0 GHz plus 300 ppm)
     - 10 ns
     - 30 ps and 8 ps

Inside the partition the clocks are ``core_clk`` and ``rx_clk``. The rx clocks
are asynchronous to ``core_clk`` and to each other. ``axi_clk`` and
``core_clk`` are timed as related clocks, so the register block reaches the
core without synchronizers. Setup is checked at SS with 5% OCV, and hold at SS
and FF.

There are two modes. In ``func`` the clocks run as above. In ``scan`` every
clock pin runs at 100 MHz, ``test_mode`` opens every clock gate and ``scan_en``
selects the chains. In ``scan`` every port is timed at 40% of the 10 ns shift
period, and so are the test ports in ``func``.

Channel partition
-----------------

The partition takes one 256-bit beat per core cycle and can complete two TLPs
in it. Data flows west to east through the stages below. The edge column counts
core edges after the elastic buffer read, which is edge 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Unit
     - Work
   * - E
     - 0
     - elastic buffer
     - read register of the core side
   * - A1, A2
     - 1, 2
     - aligner
     - finds up to two TLP starts, gathers header and cut across beats,
       applies the lost-beat mark and framing rules
   * - H1, H2
     - 3, 4
     - hasher
     - CRC-32C of the padded cut, bank and index, bank conflict, read
       addresses to the macros at the end of H2
   * - D
     - 5
     - dictionary
     - both banks read, same-index bypass, hit compare, mask and repeat flag
       registered, entry written at the end of D
   * - K
     - 6
     - encoder
     - selects the sent fields and sizes each record
   * - P1, P2
     - 7, 8
     - packer
     - packs records into 224-bit record areas, fills kind, resync flag and
       offset of the slot header
   * - O
     - 8
     - output
     - ``out_data`` and ``out_valid`` at the east pins, loaded from the P2
       merge at the same edge as the P2 buffer

Elastic buffer
~~~~~~~~~~~~~~

The rx side registers ``rx_data``, ``rx_flags`` and ``rx_valid`` at the pins
and writes each valid beat into an entry of 273 bits (256 data, 16 flags and
the lost-beat mark). The buffer is a Gray-pointer FIFO with two-stage
synchronizers each way and full and empty flags taken combinationally from the
synchronizer outputs.

The depth follows from the pointer round trip. An entry written at rx edge 0
is published by the write pointer, passes two core synchronizer stages and is
read at the third core edge. The read pointer then passes two rx synchronizer
stages, so the entry can be written again at rx edge 5, or 6 when a
synchronizer resolves one cycle late. A beat on every rx cycle therefore needs
six entries. The depth is chosen from 6, 7 and 8 after the first synthesis, to
bring the partition nearest its planned 26,000 cells, and throughput is the
same at each.

Note that ``rx_clk`` may run 300 ppm faster than ``core_clk``. A stream that
holds ``rx_valid`` high on every rx cycle then finds the buffer full about once
in 3,300 cycles, and that beat is lost and the next one marked.

Every stop of capture marks the first beat written after it. The stops are the
channel disabled, the capture reset, the core reset and a valid beat that finds
the buffer full. The capture enable reaches the rx side through a synchronizer,
and the rx side returns a stop acknowledgement once it has stopped writing.

Aligner
~~~~~~~

The aligner keeps at most one TLP in progress and gathers its header (three or
four dwords) and its payload cut (0 to 4 dwords) across beat boundaries. A TLP
spans at least five dwords with its token and LCRC, so a beat completes at most
two TLPs. When a marked beat is read, the aligner emits a gap record, drops an
incomplete TLP in progress and ignores the dwords ahead of the first start
flag. The gap record of a marked beat travels in the same lookup group as the
records of that beat and needs no cycle of its own. Framing errors follow the
Interface specification, section Framing errors.

Hasher and dictionary
~~~~~~~~~~~~~~~~~~~~~

The hasher computes the CRC-32C of the cut over H1 and H2 and the bank and
index from the header key. When both records of a group choose the same bank,
the second one becomes a plain record and neither reads nor writes the bank.

Each bank is 128 entries of 128 bits (header dwords 0 to 2 and the payload
hash) in two macros, one holding dwords 0 and 1 and the other dword 2 and the
hash. The valid bits are flip-flops. In D both banks are read, and the write
data of the header that left D one edge earlier is bypassed when it wrote the
same index, because the macro returns the old word at the edge of a write to
the same address. That is the only bypass, since any write is visible to a read
one edge later. The two dictionary records of a group always use different
banks.

Encoder and packer
~~~~~~~~~~~~~~~~~~

A record is a 24-bit header, the sent fields, header dword 3 when present and
the cut. Every dictionary record carries its bank
and index, because the key fields that chose the entry are left out when they
did not change.

The packer never falls behind over a long run. A record is at most 35 bytes
(3 of header, 12 of fields, 4 of header dword 3 and 16 of cut) and its TLP is then at least 40
bytes on the link (token, four header dwords, four payload dwords and the
LCRC), so a record is at most 7/8 of its TLP. A shorter header or cut gives a
smaller share. Because 224 of the 256 bits of a slot carry records, one slot
per cycle carries 7/8 of a beat, which is exactly the largest rate of record
bytes. Over any window the records add up to at most 7/8 of the link bytes
plus one record.

The largest input of one cycle is a group of two records totalling 58 bytes
(464 bits). An example is a 35-byte record completing at dword 0, its LCRC at
dword 1 and a 23-byte record of the next TLP in dwords 2 to 7. The packer
buffer holds that input on top of a record area that is not yet full, so it is
224 + 464 = 688 bits. A part-filled slot is emitted when its oldest byte has
waited ``cfg_age_limit`` cycles (2 after reset).

The partition fills the slot kind, the resync flag and the offset, and leaves
the channel and time fields at zero for the top.

Clock gate and stop
~~~~~~~~~~~~~~~~~~~

The partition's regional gate sits at its ``core_clk`` port. Beside it, on the
ungated clock, are the gate enable register and the core-side synchronizers of
``rx_rst_n`` and of the stop acknowledgement, so that a capture reset is seen
while the channel is stopped. The gate enable is

.. code-block:: text

   cfg_enable | busy | core_rst | rx reset (synchronized) | resync | resync_ack

where ``busy`` covers the elastic buffer, the pipeline and the packer until the
stop acknowledgement has arrived and the buffer is empty. At that point a TLP
still in progress and not complete is dropped with a gap record, the packer
empties after its age limit, and ``busy`` falls. The enable register drives the
``active`` output, which the top reads as the ``STATUS`` register.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Staging, one per channel
     - staging register that fills the channel number and ``ts_value[15:0]``
       into each slot header as it is written, 128 slots in four macros (64
       bits each), bypass straight to the arbiter when staging is empty and
       the arbiter can take the slot at once
   * - Slot writer, one per channel
     - chooses in each cycle what enters staging: the partition's data slot,
       a gap slot or a time slot, and keeps the full time of the channel's
       last gap or time slot
   * - Arbiter
     - takes at most one slot from each of at most two non-empty stagings per
       cycle, round robin, and forms one 512-bit word
   * - Output
     - output register and two-entry skid buffer at the east pins
   * - Register block
     - AXI4-Lite slave on ``axi_clk``, registers as in the Interface
       specification, section Registers
   * - Counters
     - seven 32-bit counters per channel on ``core_clk`` in the output region,
       fed by the partitions' registered ``evt_*`` strobes
   * - Clock and reset control
     - ``core_rst_n`` synchronizer, five regional gates of the top with their
       enable registers, ``ts_value`` input register

The counters run on ``core_clk`` because a counter on the 500 MHz ``axi_clk``
would miss half of a run of 1 GHz strobes. They are read over the related-clock
path.

The output register loads, and the skid buffer selects, from ``rec_ready`` as
it arrives at the pin. ``rec_ready`` has a 450 ps input delay, which leaves
about 500 ps for the enable tree of the 1,539 output and skid flip-flops. Only
the ready returned to the arbiter is registered, and the two skid entries hold
the words that the arbiter sent before it saw ``rec_ready`` fall.

The ``ts_value`` input register is ungated, so that the first slot written
after a gate opens never carries a stale time.

Slot writer
~~~~~~~~~~~

A data slot from the partition is written unless staging is full (fewer than
two free entries) or the slot is dropped under the rules of the Interface
specification, sections Overflow and resync and Time slots. A gap slot or a
time slot is written only in a cycle with no data slot of that channel, so it
enters staging in order with the data slots. When both are due in one cycle the
gap slot goes first, because it carries the full time as well and so renews
the time reference.

Every slot of a channel, data, gap or time, passes through that channel's own
staging and leaves in the order written. A time reference is written at least
every 32,768 counts while the channel is enabled, and a data slot that would be
61,440 counts or more past the reference is dropped. Every data slot in the
stream is therefore less than 61,440 counts after the last gap or time slot
ahead of it in its own channel, inside the 65,536 counts that the decoder
allows.

Overflow and resync
~~~~~~~~~~~~~~~~~~~

A data slot that finds staging full is dropped and counted, and the slot writer
raises ``resync`` to the partition. The request is a level held until
``resync_ack`` is seen, and both signals are terms of the partition's gate
enable, so a request raised while the channel is stopped opens its gate. The
partition applies the clear at stage D at one edge: it clears the valid bits,
suppresses the write and the bypass of the header leaving D, discards every
record that left D at or before that edge, and marks the next slot it emits.
The top drops unmarked data slots until a marked one arrives. A marked slot
that arrives while a request is still open is older than the clear and is
dropped too.

A gap slot is written as soon as a dropped slot has not been reported and
staging is not full. It does not wait for the marked slot, so a trace that goes
quiet after an overflow still ends with its gap slot. A marked slot is taken
only when every drop has been reported ahead of it and staging is not full.
Otherwise it is dropped as well and a new request is raised, so a clear never
waits for a slot that will not come.

Lost beats at the elastic buffer never reach the dictionary, so they need no
resync. The channel reports them with the gap record of the marked beat.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Alone, it
   * - ``core_rst_n``
     - ``core_clk``, at the top, sent to the partitions as ``core_rst``
     - clears every core pipeline, staging, the arbiter, the output and the
       counters, and forces every core gate open
   * - ``axi_rst_n``
     - ``axi_clk``
     - returns the registers to their reset values, so every channel drains
       and stops
   * - ``rx<n>_rst_n``
     - ``rx_clk<n>`` in partition n, and on the ungated ``core_clk`` beside its
       gate
     - clears the write side, after which the core side empties the buffer
       and drops the TLP in progress with a gap record

Every reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. All other flip-flops use synchronous resets,
because flip-flops with an asynchronous reset have no scan twin in ASAP7. Each
side of the elastic buffer sees the other side's reset through a synchronizer
and holds the buffer empty until both are out of reset. The behaviour seen at
the ports is given in the Interface specification, section Resets.

The minimum assertion of every reset is 32 ns. The longest sequence a reset
must finish while asserted is a two-way handshake through two-stage
synchronizers, three cycles each way, plus one cycle for the gate enable
register, one for the gate and one clearing edge. These nine cycles take 9 ns
on the 1 GHz clocks and 18 ns even if counted in ``axi_clk`` cycles, and 32 ns
leaves 14 ns beyond the slower count for late-resolving synchronizer stages.

Clock trunk and gating
----------------------

``core_clk`` runs on a planned trunk. The latency of each segment below was
fixed before floorplanning, and the trunk report gives the measured figure
against each.

.. list-table::
   :header-rows: 1

   * - Segment
     - From
     - To
     - Planned latency (SS)
   * - T0
     - ``core_clk`` pin, north edge
     - root buffer and spine centre
     - 90 ps
   * - T1
     - spine centre
     - upper and lower branch points
     - 45 ps
   * - T2
     - branch point
     - band tap n (partition port and staging gate)
     - 35 ps
   * - T3
     - spine centre
     - output region gate
     - 80 ps
   * - R
     - region gate
     - its flip-flops and macro clock pins
     - 220 ps

Every region gate is reached at 170 ps (T0 + T1 + T2 = 90 + 45 + 35, and
T0 + T3 = 90 + 80), so the planned insertion is 390 ps for every flip-flop,
with 25 ps either way, against the 595 ps limit. SRAM clock pins are clocked
25 ps earlier (365 ps, with 25 ps either way). This cuts the macros' 55 ps
hold requirement (50 ps in the typical-only model plus its 10% derate) to
about one buffer per input. The spread at either level is then 340 ps to
415 ps, 75 ps against the 80 ps limit within a level and the 100 ps limit
block-wide.

A trunk segment T0 to T3 meets its plan when its measured latency is within
10 ps of the planned figure. R meets its plan when every flip-flop lands at
390 ps and every SRAM clock pin at 365 ps, each within 25 ps, counted from the
``core_clk`` pin. R therefore absorbs whatever the trunk segments leave.

There are nine regional gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable
   * - partition n (four)
     - all of ``tcx_ch`` except the items beside its gate
     - as in the partition above
   * - staging n (four)
     - staging n and its slot writer
     - ``cfg_enable``, ``active`` of partition n, staging not empty, a gap or
       time slot due, ``resync`` or ``resync_ack`` of channel n, core reset
   * - output (one)
     - arbiter, output register, skid buffer, counters
     - any staging not empty, a word held at the output, any partition
       ``active``, core reset

The top's gate enables stay asserted for two cycles after their terms fall, so
that the last slot and the last event strobe of a partition are taken. Each
gate enable is registered beside its gate by an ungated flip-flop whose clock
is balanced to its region's 390 ps. A path from deep in the region to the
enable register then has a full cycle, and the short path from the enable
register to the gate, captured at 170 ps, keeps about 550 ps of slack. Every
gate enable closes without exceptions.

The ungated ``core_clk`` sinks are the nine enable registers, four
synchronizer flip-flops per partition, the two of the core reset synchronizer
and the 64-bit ``ts_value`` register, 91 in all. Against about 21,600
``core_clk`` sinks (estimate) more than 99% sit behind a regional gate,
which meets the 90% target.

``axi_clk`` has a small tree of its own, balanced to the ``core_clk`` sinks of
the output region. Each ``rx_clk`` has a shallow tree in its partition's
elastic buffer region, planned at 180 ps against the 350 ps limit and 80 ps of
skew.

Trunk and trees as built
~~~~~~~~~~~~~~~~~~~~~~~~

The top's trunk is placed by ``flow/tcx/clock.tcl`` before any tree is built:
a root buffer under the ``core_clk`` pin, a buffer at the spine centre, one at
each branch point, one band tap per channel driving the partition's
``core_clk`` pin and the staging gate, one buffer half way to the output gate,
and one for the top's ungated flip-flops. The tree builder then builds only
the region trees below the five top gates, the ungated net and ``axi_clk``,
so it never buffers the trunk again. A segment that comes out shorter than
planned is padded with delay buffers ahead of its loads. A segment that comes
out longer cannot be shortened, and the trunk report gives its figure.
The root buffer is a ``BUFx24`` and the other trunk buffers ``BUFx16f``, in
LVT, with two exceptions: the spine centre's buffer is SLVT, the only SLVT
cell of the top's trunk, since it takes the root's 116 um run and in LVT took
41.5 ps of T0; and the upper branch's buffer is a ``BUFx10``, which delays the
upper partition pair by about 3.6 ps so that both pairs land in region R's
window. The trunk's wire from the root buffer to the spine centre runs on
M5 to M7 at three times the minimum width with 0.072 um spacing, the spacing
that the technology's tables ask of any wire wider than the minimum.

In the output region, whose flip-flops lie between the staging macros' rows
and east of them, each buffer of the tree builder's tree is moved to the
middle of its loads (onto its nearest load where that middle lies on a macro),
the region's root is split into three roots, each at the middle of a group of
branches, and each branch is padded to the latest one. The tree builder had
put branch buffers beside the macros' halo 60 to 100 um from their leaves, and
the output registers' clock spread 72 ps against the 50 ps port-register
limit; in release 1.0 it is 42.2 ps (run record Top: output-region clock tree).

On the routed database both ECO rounds bring the top's regions, the
partitions' clock pins and the register-file clock pins back inside their
windows less a margin, and leave what lies inside untouched: flip-flops
within 390 +/- 25 ps less 4 ps, register files within 365 +/- 25 ps less
4 ps, and each partition pin within what the partition's own spread leaves
of the window, less 1.5 ps. A region is moved by its last pad's size, then
by whole pads below its gate (a region without a pad chain starts one beside
its gate, so that the pad counts in R and not in the trunk segment ahead of
the gate); a partition by its band tap's size and pads; a register file by
moving its buffer onto another net of its region's tree that drives buffers
alone. A new pad takes over a routed net, which is split, and the pad is
read on that net's wire model until the round routes it. The second round
acts on what the first round's routing moved out (run record Region R after
release 1.5).

Inside the partition the tree is built of SLVT cells, since in LVT the band's
flip-flops landed 35 ps later than the 220 ps of R. The regional gate is an
``ICGx5_ASAP7_75t_SL`` (the wrapper's ``ICGx2`` drove the band's root wire
with a 194 ps slew). A leaf that the tree builder forms across a register file
is cut at the macro, and the flip-flops beyond it get a leaf buffer of their
own on the same parent net, because such a leaf routes round the macro on the
low layers and gave a clock slew of 110 ps at TT. The eight
ungated flip-flops hang on a buffer of their own and are padded to the band's
mean, and each register-file clock pin has a buffer of its own, whose input
taps the tree where the estimate puts the macro 25 ps ahead of the
flip-flops (a register-file clock pin is 25 fF). Each of these buffers takes
a tree net of its own where one in reach comes within 10 ps of the best tap,
since eight of them on one net slowed that net's buffer to 80 ps and the
flip-flops below it. The scan input that follows each ungated flip-flop in its
chain has a buffer of its own, so that hold repair of that hop, which the
ungated pad needs at FF, lengthens only the hop.

The partition's tree is set by the band's length: from the gate at the east
edge a 105 um wire reaches the root buffer at the band's centre, and two
buffered levels and the leaves lie below it. Estimated, the flip-flops land
210.8 to 233.0 ps after the partition pin with a mean of 219.0 ps (run
ch-clock-4). On extracted wires (run ch-route-8) they land 213.1 to 275.8 ps
after it, mean 237.9 ps, and the register files 208.6 to 232.2 ps; the late
part lies below the root net's west branches, whose wire the estimate puts
20 ps short. That spread of 62.7 ps is inside the 80 ps of a level, and the
25 ps window of R is missed on about a third of the flip-flops (figures of a
probe of the routed database; ``make clock-report`` has not been run on this
partition). The top's regions are
therefore balanced to the band taps' measured arrival plus the partition's
own mean insertion, read from the partition's views, rather than to 390 ps.

Floorplan
---------

Utilization at a level is standard-cell area plus macro area (a partition
counts as a macro at the top) over core area, taken at floorplan from the
synthesized netlist. Both levels start at 53%. Until synthesis has run the
sizes rest on two estimates: 0.13 um² per cell on average (about one flip-flop
of 0.29 um² in four cells, the rest mostly two-input gates) and the macro's
8.36 um by 33.6 um outline (281 um²).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Macros
     - Sum
     - Core area at 53%
     - Outline
   * - Partition
     - 26,000 x 0.13 = 3,380 um²
     - 4 x 281 = 1,124 um²
     - 4,504 um²
     - 8,500 um²
     - about 210 um by 40 um
   * - Top
     - 15,000 x 0.13 = 1,950 um²
     - 16 x 281 + 4 x 8,500 = 38,496 um²
     - 40,446 um²
     - 76,300 um²
     - about 390 um by 195 um

The partition is 40 um tall so that a macro with its 2.2 um halos (38 um) fits
with 2 um to spare, and 8,500 / 40 gives 212 um of width. The top outline is
twice as wide as tall, and 76,300 um² gives 391 um by 195 um.

The four partitions form a column on the west edge, ``u_ch0`` at the north and
``u_ch3`` at the south, with 8 um channels between them (limit 12 um). The
column takes 4 x 40 + 3 x 8 = 184 um of the 195 um height and leaves 5.5 um
at each end. A band cannot be shorter than 38 um, so the column fits only
while the core is at least 4 x 38 + 3 x 8 + 2 x 3 = 182 um tall, with 3 um
kept at each end for the boundary rows and pins.

Inside a partition data flows west to east, with the rx input registers and
elastic buffer at the west pins and the output register at the east pins.
Dictionary bank 0 macros face west toward their compare logic, and bank 1
macros are mirrored to face east toward theirs.

East of each partition, in its band, the four staging macros stand in a row
with pins facing west. As built they stand 21.6 um apart (4 x 8.36 + 3 x 13.24
= 73.2 um wide), each centred on a pair of the top's M5 supply straps, so that
every macro draws its supply through two VDD and two VSS straps. The top's M7
straps stand 5.4 um apart, and the strip west of the partitions (4.85 um as
built) sets each partition's middle halfway between a VSS and a VDD M7 strap,
where sign-off's IR solver feeds the partition's current. Read data crosses the macros eastward on M6. The
trunk spine runs north to south between the partitions and the staging. The
arbiter, the counters and the output register lie east of the staging, the
output register at the east pins. The register block sits under its north
pins, and the ``ts_value`` register under its pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - West
     - capture streams, each channel within its own band, and the scan ports
       of the partitions' ``rx_clk`` chains beside them
     - 4 x 275 + 4 x 8 = 1,132
     - M4, M6
   * - East
     - ``rec_data``, ``rec_valid``, ``rec_ready``
     - 514
     - M4, M6
   * - North
     - clocks, ``core_rst_n``, ``axi_rst_n``, ``s_axi_*``, ``ts_value``
     - 4 + 106 + 64 = 174
     - M5, M7
   * - South
     - ``test_mode``, ``scan_en``, and the scan ports of the partitions'
       ``core_clk`` chains and of the top's own chains
     - 82
     - M5, M7

A band's 275 capture pins share 40 um, 0.145 um apart on average, so they
alternate between M4 and M6 and sit about 0.29 um apart on each layer. The die
pins of a band are placed at the heights of the partition's west pins, so each
capture net is a straight wire. The partition's east pins face the staging in
the same way.

Partitions route on M1 to M6 with supply pins on M6. The top routes on M1 to
M7 and crosses the partitions only on M7. SRAM obstructions cover M1 to M4, so
M5 to M7 pass over the macros, whose supply pins are M4 stripes.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - Latency, elastic buffer read to the output register holding a
       record's first slot, staging empty, no backpressure
     - E to O is edges 0 to 8, staging register edge 9, arbiter edge 10
       (staging bypassed), output register edge 11. The packer age limit adds
       2, and the arbiter adds at most 2, one for a time slot just ahead in
       the same staging and one for its round-robin turn among four channels
     - 11 + 2 + 2 = 15 against 18; measured 11 to 15 (``make sim-latency``)
   * - Dictionary cycle D
     - 1,000 ps less 30 ps uncertainty leaves 970 ps. Macro clock-to-output
       240 ps (218 ps in the typical-only model plus 10%), then bypass,
       six 16-bit compares and the mask, about eight gate levels
     - about 420 ps of 970 ps (estimate)
   * - East outputs
     - 1,000 ps less the 400 ps output delay and 30 ps uncertainty leaves
       570 ps, counted from the mean clock arrival at the output registers.
       Clock-to-output and the pin wire take about 150 ps
     - 150 ps against 570 ps (estimate)
   * - rx input hold
     - timed at the pin. In function mode hold needs 250 ps + input path >
       180 ps x 1.05 + hold time + 8 ps. Scan shift times the capture D
       paths from 0 ps with ``scan_en`` free, so every stage repairs hold on
       the capture inputs against a 0 ps minimum input delay at the rx clock
       pin, which covers both modes at both levels
     - each input carries its flip-flop's rx clock arrival plus hold time,
       102 to 131 ps at FF. The 273 inputs take 121.6 to 212.0 ps from pin
       to flip-flop at FF (241.4 to 442.4 ps at SS), hold at least +9.8 ps
       at FF against 0 ps (``make capture-hold``, run ch-final-18)
   * - rx input setup
     - 999.7 ps + 180 ps x 0.95 - 450 ps - 30 ps - setup time
     - about 650 ps of input path
   * - Elastic buffer depth
     - pointer round trip of 5 rx cycles, 6 with a late synchronizer
     - at least 6 entries, chosen from 6 to 8
   * - Packer rate
     - record at most 35 of 40 bytes of its TLP, slot carries 224 of 256 bits
     - 7/8 against 7/8, buffer 688 bits
   * - Static IR drop
     - the levels' drops add, so the 3% per rail is split, with 4 mW for
       each SRAM macro
     - 1.5% in a partition plus 1.5% at the top
   * - SLVT
     - synthesis maps to LVT and RVT; beyond timing repair, SLVT comes only in
       clock trees: the partition's tree cells and its balance pads, and the
       top's spine-centre buffer of T0 (its SLVT ``BUFx16f`` read T0 91.4 ps
       where the LVT one read 99.4 ps on the same routed wires)
     - at most 32% of cells at each level
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of 1.0 ns with
       ``set_false_path -hold`` on Gray pointers, elastic buffer words, the
       capture enable and the reset handshakes
     - every crossing bounded

The latency bound of 18 cycles holds for ``cfg_age_limit`` up to 4, since each
cycle of age limit adds one cycle of latency.

The capture inputs are why the rx trees are shallow. Each one carries the rx
tree's insertion at FF as hold delay, so every picosecond of insertion is paid
on all 1,092 capture inputs.

Scan
----

Flip-flops with an asynchronous reset stay off the chains, which leaves out
only the reset synchronizers. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops (estimate)
     - Per chain
   * - Partition, ``rx_clk``
     - 4
     - 273 x 7 + pointers, about 1,930 at depth 6 and 2,480 at depth 8
     - at most 620
   * - Partition, ``core_clk``
     - 8
     - at least 4,387
     - about 550
   * - Top, ``core_clk``
     - 7
     - about 4,000
     - about 570
   * - Top, ``axi_clk``
     - 1
     - about 100
     - about 100

Every chain holds at most 800 flip-flops. The top's ports are
``scan_in[55:0]`` and ``scan_out[55:0]``, 4 x 12 chains of the partitions and
8 of the top. Chains are stitched by location after placement, never end on a
synchronizer's first stage, and are flushed by the project's scan shift
simulation.

``flow/lib/stitch.tcl`` stitches after global placement, and both ends of
every chain lie at the edge where the level above reaches its scan pins. In
the partition the ``rx_clk`` chains end at the west edge beside the capture
pins, and the ``core_clk`` chains at the east edge, which faces the top's
spine. Each clock's scan flip-flops are cut by height into as many bands of
equal count as the clock has chains, the northern band taking the lowest
``scan_in`` bit. A chain runs away from its edge through the north half of its
band and back through the south half, each half walked in 2.16 um columns.
The top's own chains end at its south edge. Their flip-flops are cut by x into
strips, and each strip is walked north through its west half and back south
through its east half. A chain that would end on a synchronizer's first stage
takes another flip-flop as its last. Each chain's order goes to
``build/LEVEL/reports/scan_chains.txt``, which the scan shift simulation
checks.

A scan port of the top that only passes a partition's chain through sits on
the die's west edge level with the partition pin for an ``rx_clk`` chain, and
on the south edge below the spine for a ``core_clk`` chain. With the chains'
ends at the partition's south edge, the top could reach the northern
partitions' pins only over the other partitions, and missed setup by up to
520 ps at global route (run record Scan ports, chain ends and capture hold).

Measured sizes
--------------

The first syntheses and placements (runs ch-place-6 and top-place-5 at commit
f0cde7d) replace the estimates of the Floorplan section. Both levels came out
larger than planned, so the planned sizes are corrected to the measured ones
and no function is cut. The partition's packer, with its two byte shifters,
and the top's output stage, whose muxes ASAP7 builds from two or three cells
each, take most of the excess. The floorplan keeps the partition 40 um tall
and widens it, and the top's outline follows from 53% with the partitions
counted as macros. The first global route of the partition then overflowed
over the dictionary, whose register files filled the 40 um band, so the band
now keeps a 5.4 um routing margin above and below them and is 51 um tall. That
is the tallest band with which the partition column still fits the top's die
at 53%.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Elastic buffer depth
     - 6 to 8
     - 6 (nearest the planned size; 7 and 8 add cells only)
   * - Partition cells at synthesis, without buffers
     - 26,000
     - 41,191 (7,229 flip-flops)
   * - Top cells of its own at synthesis, without buffers
     - 15,000
     - 20,853
   * - Partition outline
     - 210 um by 40 um
     - 252.23 um by 51.03 um (ch-place-9), after 324.49 um by 40.23 um
       overflowed at global route over the dictionary
   * - Top outline
     - 390 um by 195 um
     - 474.66 um by 237.33 um (top-place-9)
   * - Channels between partitions
     - 8 um
     - 8.06 to 8.11 um
   * - Block cells as routed
     - 119,000
     - about 224,000 (4 x 48,382 + 30,456 standard cells in release 1.2,
       ``make cell-share`` of runs ch-final-13 and top-final-9), fill and taps
       aside
   * - Longest scan chain
     - at most 800 flip-flops
     - 663 in a partition, 608 at the top (stitch reports of ch-place-9
       and top-place-9)
   * - Gated ``core_clk`` sinks
     - more than 99%
     - 99.60% (``make clock-report`` of the release run)

RTL freeze
----------

The RTL is frozen as of commit b872d71, whose only change after the first
placements passes the partitions' scan outputs through the top. The first
pass to GDS called for no other RTL change: the partition's constant slot
header fields and the register block's constant responses and unused inputs
are listed in the sign-off configurations with their reasons. Coverage on the
frozen RTL is 100% of lines and 99.26% of branches (``signoff run
signoff/tcx.toml --only coverage``). A later RTL change needs a reason from a
report, a review or a failing test. CI runs sign-off's coverage check at both
levels on every landing, so a change that takes lines or branches below its
bar fails there.

One change followed, in the register block. Gate-level simulation from a
random start failed every run at both levels with an AXI ready or valid output
high during the register reset. The handshake registers are reset
synchronously by the output of the AXI reset synchronizer, so they hold their
old value for one edge after that output asserts. When the bench asserts
``axi_rst_n`` from time zero without a falling edge, the synchronizer sets on
the first edge and the handshake registers only on the second. The five
handshake outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid``) are now gated by the synchronized reset,
which asserts asynchronously, so no transfer is offered or accepted at an edge
where the register block is already in reset. After the change the partition's
gate-level runs pass on both netlists, and the bench passes at the top.

A second change of the same class followed in the output stage, after release
1.0. Gate-level simulation of the released top's final netlist (run
top-final-5) failed every test from one of its three random starts with
``rec_valid`` high at the second edge of the core reset. The output register
takes the synchronous reset only at an edge of the gated output clock, whose
enable is itself registered, so from a random start it can hold its start
value for two edges of the reset. The ``rec_valid`` output is now gated by the
core reset synchronizer's output, which asserts asynchronously; the register
and the logic behind it are unchanged. Release 1.0 was built before this
change and does not hold it.

A third change followed release 1.4. Every record carries its cut, because
an entry holds only the payload hash and a hash match cannot prove two cuts
equal, and a time slot written in the cycle of an enable rise serves the
rise's request. The ``dictionary`` and ``time_wrap`` runs test both.

The top's die is 474.66 um by 237.33 um, 112,651 um², the outline that 53%
starting utilization gives with the partitions counted as macros (run
top-place-9). The locked limits of both levels hold it as a goal on
``die_area_um2``, with the partition's 252.23 um by 51.03 um (12,872 um²).
