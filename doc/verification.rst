Verification
============

The top-level testbench ``tcx_tb`` (``tb/tcx_tb.sv``) drives the four capture
streams, the record port, the register block and the time base of ``tcx``,
decodes every record word, and compares the result channel by channel with a
transaction-level reference model. It is written from the Interface
specification alone. The channel partition ``tcx_ch`` has no bench of its own
and is tested where it stands, through ``dut.u_ch0`` to ``dut.u_ch3``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tcx_tb.sv``
     - clocks, stimulus, output monitor, register master, the twelve tests
   * - ``tb/tcx_model.sv``
     - package ``tcx_model_pkg``: payload hash, TLP gathering, expected record
       sequence, dictionary replay, per-channel counts
   * - ``tb/tcx_decoder.sv``
     - package ``tcx_decoder_pkg``: slot and record decoder with its own copy
       of each channel's dictionary
   * - ``signoff/pending``
     - what is open, one row a line: sign-off's items as ``NAME:CHECK:ITEM
       reason`` (bench and gate-level runs included), and the project's own
       checks under their make target, without a colon

The bench is built by Verilator with ``--binary --timing`` and uses no DPI,
no file output and no reference inside ``dut``. The model and decoder files
must come ahead of ``tb/tcx_tb.sv`` in the bench's file list.

Clocks and stimulus
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Generation
   * - ``core_clk``
     - ``+period_ns`` (1.000 ns)
     - free running from time 0
   * - ``axi_clk``
     - twice ``core_clk``
     - toggled in the same statement as each rising ``core_clk`` edge, so the
       two are edge-aligned in the same time step
   * - ``rx_clk0`` to ``rx_clk3``
     - 0.9997 times ``core_clk``
     - placed on absolute times rounded to 1 ps, with their own start phases

Because the rx clocks run 300 ppm fast, each rx edge moves 0.3 ps a cycle
against ``core_clk``, and any run longer than 3,334 cycles sweeps the rx phase
through the whole core period. The workload runs for about 4,400 cycles.
``ts_value`` counts one per ``core_clk`` cycle from a start value chosen per
test, several of them a few thousand counts short of a 16-bit wrap.

Capture traffic is built as whole TLPs (token, 3 or 4 header dwords, payload,
LCRC) in a per-channel dword queue, cut into beats of eight dwords. A partial
last beat is padded with dwords that carry no flag. Idle cycles carry random
data and flags with ``rx<n>_valid`` low. The stimulus inputs change with
nonblocking assignments at their own clock edges. The register master drives
at the falling edge of ``axi_clk`` and samples at the rising edge, because
tasks started from an initial block cannot use nonblocking assignments in
Verilator. ``rec_ready`` changes at the rising ``core_clk`` edge, and in part
of the backpressure run at the falling edge, to show that neither
``rec_valid`` nor ``rec_data`` follows it within a cycle.

Most generated headers carry a per-channel serial number in the tag field or
in header dword 2, so TLPs of a run differ from each other, and a stale,
repeated or spliced record matches no TLP that is still expected.

Reference model
---------------

The model receives each beat at the rx edge where the pin samples it, and
applies the gathering and framing rules of the specification dword by dword.
A TLP is queued when its record can first be formed, and it keeps gathering
afterwards, so one object serves every cut length that the channel may apply.
The expected sequence of a channel is the queue of these TLPs in completion
order, each with the beat, ``ts_value`` and simulation time of every point at
which its record can be formed (last header dword, each of four payload dwords,
end dword).

The cut length of a TLP is the value that the bench programmed. The bench
changes it while the channel has nothing in flight, except across a register
reset and in one step of the ``reset_alone`` test. There the TLPs that started
within 60 ns before the change, and all later ones until the change has
settled, accept either length.

A beat that the bench knows to be the first one written after a stop (an
enable on a quiet channel, a core or capture reset) is treated as marked: the
TLP in progress is dropped unless it was complete, and its dwords ahead of the
first start flag are ignored, framing errors included.

Lookups are replayed on the records in the order in which they are delivered,
against the model's own dictionary. Two records delivered back to back from
the same completion beat form a lookup group, and the second of a group in one
bank must be plain. For a dictionary record the model predicts the field mask,
the repeat flag, bank, index and whether the entry was valid, and the record
must carry exactly those. The model clears its dictionary at each gap slot and
at the core reset. This replay is exact without any knowledge of when a resync
clears the hardware dictionary, because every record looked up after the clear
is delivered after the gap slot.

Decoder
-------

Each channel has its own decoder, fed with the slots of every word taken at
the record port. It follows the Decoding section of the Interface
specification: the record byte stream across data slots, the offset of the
first record in each slot, zero padding, record headers, the dictionary copy
with valid bits and each entry's payload hash, gap records, gap and time
slots, and full time reconstruction from the last gap or time slot. One rule
is not taken from the stream: the bench resets the decoders and the model at
the core reset, so the rule that a data slot with offset 0 drops a partly
received record is not exercised. Besides rebuilding every header and cut, it
checks:

* reserved bits, idle slots all zero, gap and time slots with offset 31, no
  resync flag and zero bytes beyond their fields, a gap count above zero;
* the first slot of a channel after the core reset is a time slot, and slot
  times never decrease and never exceed the time of their output word;
* a data slot after a gap slot carries the resync flag and starts a record at
  offset 0, and a resync flag never appears without a gap slot ahead of it
  (the first data slot after the core reset aside);
* a continuation ends exactly at the slot's offset, an offset never points
  into a record or at a zero byte, and no data slot is empty;
* a dictionary record never refers to an empty entry with fields left out or
  a repeat, never sends a field that equals the entry, sets the repeat flag
  exactly when its cut's payload hash equals the entry's, and names the entry
  that its rebuilt key hashes to;
* a plain record has mask 0x3F and no repeat, bank or index, and a gap record
  is exactly 0x000003.

Checks on every run
-------------------

* Every decoded TLP equals the next expected TLP of its channel. Expected TLPs
  may be skipped only where a gap record, a gap slot or a core reset stands
  between the previous record and this one. A record that matches no TLP still
  expected fails the run.
* The slot in which a record starts decodes to a time between the capture of
  the beat that completed the TLP and the output of the word.
* Once ``STATUS`` has shown a channel's clock stopped, every beat taken at its
  pin before that read has left the channel. A record of such a beat must start
  in a slot whose time is at most 2 counts after the read, which allows for the
  last slot reaching staging as the gate closes.
* While ``rec_valid`` is high and ``rec_ready`` low, ``rec_valid`` and
  ``rec_data`` hold. A word never starts with an idle slot, never carries two
  slots of one channel, and ``rec_valid`` is low from the second edge of a core
  reset.
* AXI ready and valid outputs are low from the second edge of a register
  reset, every response is OKAY, and read data is never unknown.
* A watchdog ends the run after 40,000 core cycles (60,000 for
  ``time_wrap``), and every AXI transfer and every wait for the traffic to
  drain has its own limit.
* At the end, each channel's undelivered TLPs must be covered by a gap, and
  each test states how much it must have exercised (records, hits, repeats,
  plain records, gap and resync slots, pulses of ``rec_ready``). The run
  fails if it checked less.

The last line of a passing run is ``BENCH PASS``. Any failure prints
``BENCH FAIL`` with the channel, time, record and expected TLP, and ends the
run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Plusargs
     - Traffic and checks
     - Design review findings
   * - ``+test=workload``
     - All four channels, three directed pairs of five-dword TLPs that start
       at dwords 0 and 5, 1 and 6, 2 and 7, then 6,000 back-to-back five-dword
       memory reads per channel (three beats in five hold two starts), two
       requesters in opposite banks, a beat on every rx cycle except one in
       1,024. No loss, one gap record per channel (the first beat after the
       enable), every counter exact. Prints ``beats_per_kcycle`` and
       ``latency_cycles``.
     - 3, 10, 14
   * - ``+test=backpressure +seed=1``
     - Random TLPs on four channels at 35% of rx cycles, cut lengths 1 to 4,
       random ``rec_ready`` in segments (random, single-cycle low pulses,
       alternating, single-cycle high pulses), with ``rec_ready`` driven at the
       falling edge for the last third. No slot lost, counters exact, at least
       50 single-cycle low pulses and 500 held cycles.
     - 2, 10
   * - ``+test=random +seed=2``
     - Five phases of random TLPs with framing errors (start in a TLP, end
       flag on the token or a header dword, end flag outside a TLP), 3- and
       4-dword headers, payloads shorter than the cut and repeated TLPs. The
       cut length changes between phases so that every channel meets every
       length from 0 to 4, the value 4 written as 4 to 7. Counters exact,
       ``FRAMING`` included. The first beat after the enable holds only end
       flags, which the mark makes no framing error. Then TLPs cut short
       after a cut of 4 (35 bytes every nine dwords) overflow the packer of
       each channel at least 10 times, and every missing TLP must lie behind a
       gap record. Last, with age limit 7, two records a beat and 40 quick
       disables per channel pair, so that marked beats meet a partly filled
       slot.
     - 1, 10
   * - ``+test=dictionary``
     - Directed: first, two TLPs of one header on channel 0 (cut 4, entry not
       valid) whose cuts differ in dword 1 and share the payload hash
       0x99D3EF7C, so the second record is a repeat and must carry its own
       cut. Then one requester with only the tag changing, two keys on one
       entry, one entry in consecutive beats (bypass), lookup groups in one
       bank and in opposite banks, each field changing alone and no field
       changing, repeats with cuts of 4 and 2, payloads longer and shorter than
       the cut, 4-dword headers. Last, 200 beats in which a 35-byte record and
       a plain 15-byte record are formed together, the packer's largest input
       of one cycle. Every record coding checked against the model.
     - 1, 4, 10
   * - ``+test=overflow +seed=3``
     - Channel 0 hits the dictionary on every cycle, channel 1 sends
       uncompressible writes, channels 2 and 3 random and repeated reads.
       Three times, ``rec_ready`` is low for 900 cycles, high one cycle in 12
       for 600 cycles, then high for 1,200 cycles. The third time runs with
       age limit 7, so that each packer holds part of a slot when a clear is
       applied. Every channel must show gap and resync slots and deliver at
       least 50 records after its last gap slot. Then channel 3
       overflows while ``rec_ready`` is low and its link goes quiet: its trace
       must end with a gap slot. ``LOST_SLOTS`` equals the gap slot counts,
       ``BEATS`` and ``TLPS`` are exact.
     - 6, 7, 18
   * - ``+test=burst``
     - Uncompressible writes (4-dword header, 4-dword payload, cut 4, every
       field changed) at full rate on two channels and in bursts of 24 TLPs on
       the other two, then the roles swap. No gap record or slot, every record
       carries all six fields, counters exact. Then about 24,000 cycles of
       beats on every rx cycle on channel 0, which fill its elastic buffer six
       times. Each beat gives 28 record bytes, so the packer holds 40 bytes at
       the first drop and 3 more at each later one. The marked beat's gap
       record and two records then end in the third slot, and its second
       record is the first to start there.
     - 4
   * - ``+test=latency``
     - One TLP on every channel at once, 48 times, with staging empty and
       ``rec_ready`` high, and channel 3 disabled and enabled again so that its
       time slot meets the data. The 16-bit time wraps during the run. The
       largest latency must stay within 24 cycles from the rx pin. Age limit 7
       against 1 must add 4 to 8 cycles. Prints ``latency_empty_cycles``.
     - 5
   * - ``+test=time_wrap``
     - About 33,400 cycles. Channel 3 sends a TLP every 4,000 cycles, channels
       1 and 2 nothing. Channel 0 queues about 90 slots that drain across its
       periodic time slot and across a 16-bit wrap, channel 2 is disabled and
       enabled again at the wrap, and channel 1, disabled since the core
       reset, is enabled there for the first time. Every slot time must decode
       correctly, channels 0, 2 and 3 must write a time slot 32,768 to 32,832
       counts after the previous one, and channel 1's enable rise must give
       exactly one time slot.
     - 5, 17
   * - ``+test=capture +seed=4``
     - Long TLPs on four channels. Each channel is disabled and enabled twice,
       mostly in mid-TLP, with ``STATUS`` showing its clock stopped after each
       disable, then back-to-back enable writes. Each channel in turn gets a
       capture reset while stopped, with 1 to 7 beats written before, and is
       enabled again: no stale or repeated TLP. Each channel in turn is
       disabled while backpressure keeps its staging full, half of them
       enabled again before the backpressure ends, and must deliver all 40
       TLPs sent afterwards, behind a gap slot. Each enable must give a time
       slot. Last, 90 stops on all four channels at once. Each stop sends
       one TLP with a 3- or 4-dword header and a cut length from 0 to 4, cut
       off at the end of the beat in which its token is dword 0 to 7, or one
       beat later, and then disables the channel. A TLP that was not complete
       must give exactly one gap record when the channel drains, and a
       complete one none, besides the gap record of the marked beat after
       the enable. Each channel meets 55 stops before completion. Then 48
       disables of all four channels, each with a burst of one or two beats
       reaching every channel in a different cycle of the 24 around the
       write, with ``STATUS`` showing every clock stopped before the enable.
     - 8, 9, 16
   * - ``+test=reset_alone +seed=5``
     - Each capture reset alone in mid-traffic (other channels lose nothing),
       the register reset with a write held at the port across its release,
       the core reset (registers keep their values, channels resume on their
       own, counters read zero), each with a beat or an access in the first
       cycle after the reset ends.
     - 8
   * - ``+test=reset_min +seed=6``
     - Resets of 32 ns from a random state: core, register, each capture
       reset, all together. Then a capture or core reset in each rx or core
       cycle of a beat crossing the elastic buffer (channels in turn), a core
       or register reset in each cycle of a register write, and in each cycle
       of a counter read.
     - 8
   * - ``+test=registers``
     - Reset values, fields and reserved bits, byte strobes, cut values above
       4, address bits 1 and 0, read-only and unmapped addresses, held
       responses, address and data apart, a read and a write of one register
       accepted at one edge, ``STATUS`` against the enables, then traffic with
       the programmed cut and exact counters.
     - 10

Findings 11, 12, 13 and 15 concern clocks, scan and the floorplan and are not
covered by this bench. Finding 16 is a channel stopped with a resync pending,
finding 17 time slots around the 16-bit wrap with one channel queued and
another empty, and finding 18 an overflow at the end of traffic.

Latency is measured from the rx edge that samples the beat completing a TLP to
the output of the word that holds the first slot of its record. The
specification bounds it at 18 cycles from the elastic buffer read, which the
bench cannot see, so the bench allows 6 cycles from the pin to that read (input
register, entry write, two synchronizer stages for the write pointer, one cycle
of rx to core phase, read register).

Results
-------

All twelve runs were run on the RTL of commit 70dbf99 with Verilator 5.046
(``--binary --timing``, ``+period_ns=1``), beside a layout run. The times are
wall times of each simulation on one thread. Under ``signoff run`` (``make
ci-signoff-tcx`` on the same commit) all runs passed in 4.0 s of simulation
together.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Records checked
     - Time (s)
     - Figures
   * - ``workload``
     - pass
     - 4,390
     - 24,024
     - 0.28
     - ``beats_per_kcycle`` 999, ``latency_cycles`` 22
   * - ``backpressure``
     - pass
     - 6,562
     - 7,396
     - 0.30
     - 
   * - ``random``
     - pass
     - 12,560
     - 16,675
     - 0.42
     - 
   * - ``dictionary``
     - pass
     - 2,208
     - 2,382
     - 0.08
     - 
   * - ``overflow``
     - pass
     - 9,710
     - 15,954
     - 0.30
     - 
   * - ``burst``
     - pass
     - 28,507
     - 54,107
     - 0.78
     - 
   * - ``latency``
     - pass
     - 4,882
     - 204
     - 0.08
     - ``latency_empty_cycles`` 20
   * - ``time_wrap``
     - pass
     - 33,577
     - 1,720
     - 0.80
     - 
   * - ``capture``
     - pass
     - 27,286
     - 2,937
     - 0.79
     - 
   * - ``reset_alone``
     - pass
     - 4,842
     - 4,713
     - 0.21
     - 
   * - ``reset_min``
     - pass
     - 12,294
     - 5,573
     - 0.44
     - 
   * - ``registers``
     - pass
     - 1,564
     - 80
     - 0.03
     - 

Coverage and mutants come from sign-off's ``coverage`` and ``mutants`` checks
on the same runs (``make ci-signoff-tcx``, commit 70dbf99), which CI runs on
every landing. Two branch arms were not reached (``coverage/uncovered.txt``):
the clamp of a cut length above 4 in the aligner (``tcx_ch_aligner.v`` line
34, unreachable, since ``CUT<n>`` stores such a value as 4) and the saturated
elapsed count of staging (``tcx_staging.v`` line 203, reached only by a
channel that writes no gap or time slot for 61,440 counts, which no run holds
that long).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - line coverage
     - 100% (700 of 700)
     - 90%
   * - branch coverage
     - 99.3% (265 of 267)
     - 90%
   * - mutants over all modules
     - 26 of 30 caught
     - 26 (85%)
   * - mutants in control logic
     - 20 of 20 caught
     - 14 (70%)

The capture run catches an inverted bit of the gathering target in the
aligner of channel 2, which gives a gap record at the drain for a complete TLP
or none for an incomplete one. The third overflow round catches a packer level
of channel 3 that the resync no longer clears, because the bytes left from
before the clear then lead the resync slot. The same fault in the core reset
alone cannot be seen, because the partition's clock runs during the reset and
the packer empties itself within the age limit, well inside the minimum reset
of 32 ns.

Four mutants survive, and none of them can be seen at the ports within the
specification.

* A clear that is applied at both edges at which ``resync_ack`` is high,
  instead of the first only, discards the records of one more cycle. They lie
  behind a gap slot, where the bench must accept missing TLPs, and the ports
  do not show the edge at which the clear is applied, so the bench cannot tell
  them from records that left the dictionary before it.
* With the staging bypass of channel 0 turned off, a lone record on idle
  channel 0 leaves 20 instead of 18 cycles after its rx pin edge, at age
  limit 2. With age limit 4, a time slot just ahead and a round-robin turn,
  the largest latency is 22 cycles from the pin on every channel, with or
  without the fault. The specification bounds only the largest latency, and
  does not ask for equal latency on every channel.
* A clock gate enable held high at the gate cell of channel 0 keeps the
  partition's clock running while it should be stopped. ``STATUS`` reads the
  enable register and not the gate's pin, and a stopped partition holds no
  state that a running clock would change.
* Bit 20 of ``BEATS`` of channel 1 needs 2\ :sup:`20` beats, about 1,050,000
  core cycles. At the speed of the workload run under sign-off (4,390 cycles
  in 0.22 s, commit 70dbf99) that is about 50 s on the RTL, more than the 40 s
  that all runs may take together, and the netlist and mutant checks repeat
  every run.

The partition's own draw (``signoff/tcx_ch.toml``, the same bench through
``u_ch0``) first caught 26 of 30 over all modules and 18 of 20 in control
logic. Five of its six survivors are now caught by the checks added to the
``random``, ``burst`` and ``capture`` runs, and the draw catches 30 of 30
and 19 of 20 (bars 85% and 70%), with the aligner's ``first_valid`` survivor
below (``make ci-signoff-tcx_ch``, commit 70dbf99, with 100% of 502 lines
and 169 of 170 branches, the aligner's clamp above not reached). The top's own draw on the
same commit caught 26 of 30 (86.7%) and every mutant in control logic, with
the same four survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - What the bench sees
   * - ``stop_seen`` stuck at 1 in the partition's busy term
     - ``capture``
     - A beat that reaches the idle channel as it is disabled stays in the
       elastic buffer while the clock is stopped, and its record leaves only
       after the next enable, later than the ``STATUS`` read that showed the
       clock stopped.
   * - bit 2 of the packer's fill level stuck at 1 where the first record's
       start row is computed
     - ``random``, ``burst``
     - A packer that holds 56 to 59 bytes gives an offset 4 too high for a
       record that starts at byte 0 to 3 of the third slot.
   * - the aligner's ``quiet`` term with the start flag of the other dword
       stuck at 0
     - ``random``
     - The marked first beat of end flags alone is counted in ``FRAMING``.
   * - bit 1 of a merge select of the packer stuck at 1
     - ``burst``
     - The second record of a marked beat, the first to start in the third
       slot, gets an offset 2 higher. The fill level must lie between 38 and
       52 bytes when the gap record arrives, which only a drop at a full
       elastic buffer allows, because any other stop leaves a bubble in which
       the packer emits.
   * - ``first_valid`` stuck at 0 in the aligner's busy term
     - not caught
     - see below
   * - the packer's overflow clear stuck at 0
     - ``random``
     - A run that does not fit in the packer is dropped without a gap record,
       so TLPs go missing without a gap.

The aligner's busy term also holds the stage ahead of ``first_valid``, and the
gate enable is registered, so without ``first_valid`` the gate closes for one
edge at most while the record moves into the hasher, which is busy in turn.
The record is delayed by that one cycle and nothing is lost. A lone record
after a stop then leaves 1 cycle later, well inside the 18 cycles allowed from
the elastic buffer read, and the specification bounds only the largest
latency.

After a packer overflow the channel clears its dictionary, but the gap record
that it sends, by the specification, leaves the decoder's copy as it is. The
packer overflow phase of ``random`` therefore uses only headers that differ
from every entry in all six fields, and does not compare ``HITS``. Whether a
field or a cut that equals the stale entry is then sent is not checked.

Each test was also run with ten seeds on the RTL, and all passed. After the
checks for the partition's survivors were added, the random, capture, overflow
and backpressure runs were repeated with seeds 1, 3, 5, 7, 9 and 11, and
``burst`` with ``+period_ns`` 0.9 and 1.1, and all passed. The other tests were
not repeated with other seeds.
Before the RTL was available, the bench was debugged against a behavioural
model of the block kept outside the repository, with seventeen faults switched
in one at a time (elastic buffer of four entries, output register loading
while ``rec_ready`` is low, lookup groups ignored, resync that keeps records
past the dictionary, gap slot waiting for a resync slot, capture reset that
leaves stale entries, no periodic time slot, a miscounted counter, age limit
ignored, an unchanged field sent, repeat never flagged, a read returning the
value written at the same edge, cut stored above 4, ``STATUS`` stuck, no mark
after an enable, a wrong slot time, a word sent twice). Every fault failed at
least one run.

Readings of the specification
-----------------------------

The following points are not stated in the Interface specification, and the
bench checks the reading given here.

* In a marked beat the dwords ahead of the first start flag are ignored, so a
  stray end flag among them is not a framing error.
* The first data slot after the core reset may carry the resync flag or not,
  and starts a record at offset 0.
* Slot times of one channel, time and gap slots included, never decrease.
* A data slot never carries only padding.
* Reserved bits of ``CTRL`` and ``CUT<n>`` read as zero, and bytes of a
  register outside its fields are ignored by the byte strobes. ``CTRL``
  stores an age limit of 0 as written.
* A read accepted one or more edges after a write to the same register
  returns the new value.
* The latency of a record is taken to the word holding its first slot.
* A record and the records next to it form a lookup group only when both were
  formed from the same beat, and both are delivered without a gap between
  them.
* A TLP that is still in progress but already complete when capture stops
  gives no gap record when the elastic buffer has drained.

Not checked
-----------

* The drop of a data slot written 61,440 counts or more after the last gap or
  time slot, which needs a channel emitting a slot on every cycle for over
  28,000 cycles.
* Counter wrapping at 2\ :sup:`32`.
* The exact cycle at which a cut length, an enable, a reset or a resync clear
  takes effect: the bench accepts either side of the change and relies on gap
  records for the rest.
* Scan and ``test_mode`` in the bench itself (the scan shift simulation covers
  the chains), and the clock gates beyond ``STATUS``.
* ``FIGURE latency_cycles`` of the workload is measured under load and is not
  held to the limit, which applies with staging empty.

Checks of the project's own
---------------------------

Besides the bench, the project runs the short checks below, which the sign-off
command does not make. Each has a bad input under ``tests/cases/`` and a make
target that must fail on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it holds
     - Bad input
   * - Four-state start (Icarus)
     - ``sim-fourstate``
     - No control output of ``tcx`` or of a lone ``tcx_ch`` is unknown at any
       ``core_clk`` edge after the resets end, through idle cycles, register
       accesses, traffic and each reset alone. Data outputs are checked only
       while their valid is asserted.
     - the arbiter's priority register without its reset
   * - Latency (Icarus)
     - ``sim-latency``
     - From the elastic buffer read that completes a TLP to the load of the
       east output register with that TLP's record, at most 18 cycles, on
       every channel, for eight record kinds at age limits 2 and 4
     - ``rec_ready`` held low by a word of another channel, and a partition
       with eight more register stages
   * - Scan shift
     - ``scan-shift``
     - Every chain of the routed netlists (12 per partition, 56 at the top)
       shifts a pseudo-random stream with the length, clock and flop order
       of the stitch report, at most 800 flip-flops, and no unknown bit
     - one scan input reconnected, and a stitch report with two flops
       swapped, a wrong clock and a limit of 600
   * - Flat timing
     - ``flat-timing``
     - Setup and hold in both modes at SS and FF on both netlists with the
       parasitics of every partition copy, including the paths across the
       partition boundary
     - an unconstrained gate output, an unmeetable bound, a missing file and
       a partial SPEF
   * - Clock and trunk report
     - ``clock-report``
     - Insertion and skew at each level and block-wide with the register
       files, the share of gated ``core_clk`` sinks, ``rx_clk`` insertion and
       skew, and each trunk segment against the plan
     - a trunk table that names a missing pin, and one with a wrong plan
   * - SLVT share
     - ``cell-share``
     - At most 32% of each level's standard cells are SLVT
     - two cells in five moved to SLVT

The four-state run leaves ``test_mode`` and ``scan_en`` low, and Icarus takes
the else branch of an unknown condition, so an unknown enable can stay hidden
at RTL. The scan shift simulation is zero-delay apart from 20 ps on flop
outputs and covers shift only, not capture. Shift timing is left to static
timing in the scan mode. In the flat scan-shift run ``test_mode`` is left
free, because the timer passes no clock through a gate whose test enable is
constant.

Running
-------

The bench runs under ``signoff run signoff/tcx.toml --only design,bench``.
A single run can be built and started by hand from the project root, with the
kit's clock gate cell model on the command line:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module tcx_tb -Itb \
     ICG_MODEL.v rtl/lib/*.v rtl/ch/*.v rtl/top/*.v tb/models/fakeregfile_128x64.v \
     tb/tcx_model.sv tb/tcx_decoder.sv tb/tcx_tb.sv -Mdir build/bench -o tcx_tb
   build/bench/tcx_tb +test=overflow +seed=3 +period_ns=1
