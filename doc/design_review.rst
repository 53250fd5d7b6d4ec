Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Findings 1 to
15 come from that review, and findings 16 to 18 from a second review of the
plan, whose fixes changed the resync request, gap slots and time slots. Every
fix below is in the Design plan and the Interface specification. The runs
named in the last column are those of the top-level testbench and the physical
checks. As run at release 1.6 (the ``make signoff`` of commit 05ad3f9, runs
ch-final-20 and top-final-21): every testbench run named here passes on the RTL
in sign-off's bench check at both levels (the partition's bench drives the
same tests through ``u_ch0``), and the gate-level runs pass at both levels
from all three random starts. Findings 11 and 12 are covered by ``make
clock-report`` of that run: trunk segments T0 to T3, region R, insertion,
skew (61.5 to 61.6 ps in each partition, 66.4 ps in the top, 67.3 ps
block-wide), the register files' lead and the axi_clk offset meet their
plan. Finding 13 is
covered by ``make scan-shift`` of that run (12 of 12 partition chains, 56 of
56 top chains). Findings 14 and 15 are covered by the workload figure of the
bench check and by ``make check-floorplan``, both passing in that run. The
same run's flat timing passes in both modes at SS and FF (worst setup +7.4 ps
at SS in function mode, worst hold +4.3 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two memory reads from one requester share their key fields. The second
       record sends only tag and address, and the decoder cannot tell which of
       the 256 entries it refers to.
     - high
     - Every dictionary record carries its bank bit and 7-bit index.
     - ``+test=workload`` and ``+test=random`` (the decoder rebuilds every
       header from records alone), repeated requesters in ``+test=dictionary``
   * - 2
     - With a registered ``rec_ready`` that is high up to edge 5, low at 6 and
       high at 7, the output register loads the word of edge 7 while the word
       of edge 6 was refused, so that word is lost or sent late.
     - high
     - The output register load and the skid select come from ``rec_ready``
       at the pin, and only the ready returned to the arbiter is registered.
     - ``+test=backpressure``, with single-cycle low pulses, every slot once
       and in order per channel
   * - 3
     - A 4-entry elastic buffer with a beat on every rx cycle frees an entry
       only 5 to 6 rx cycles after its write, so one beat in five is dropped.
     - high
     - Depth chosen from 6 to 8, with the pointer round trip derived in the
       plan.
     - ``+test=workload`` with the rx phase swept through the core clock, no
       lost beat
   * - 4
     - Uncompressible writes (4-dword header, 4-dword payload, all misses) at
       0.8 records a cycle outrun the 224 record bits of a slot once the
       record header is over 24 bits.
     - medium
     - Record header of 24 bits including the index, a record at most 7/8 of
       its TLP, packer buffer sized for the largest input of one cycle on top
       of a full record area.
     - ``+test=burst`` and ``+test=dictionary`` with uncompressible write bursts, packer never
       overflows
   * - 5
     - Four channels and a time slot reach the arbiter together, and the last
       slot waits two cycles, giving 19 cycles of latency against 18.
     - medium
     - Staging bypass when empty, which puts the output register 11 cycles
       after the read. With the age limit of 2 and 2 cycles of arbitration the
       bound is 11 + 2 + 2 = 15 (Design plan, Budgets).
     - ``+test=latency`` (largest latency, four channels starting together)
       and ``+test=time_wrap``
   * - 6
     - After one read the marked slot finds one free staging entry, needs two,
       and is dropped. No later slot is ever marked.
     - high
     - Staging is full below two free entries, and the request is raised again
       whenever a marked slot is dropped.
     - ``+test=overflow``, backpressure released for single cycles during a
       resync
   * - 7
     - A header that hits in the dictionary at the clear edge is kept as coded
       after the clear. The decoder has already cleared its copy and rebuilds
       it wrong, and the next header is coded against it.
     - high
     - The clear is applied at stage D, suppresses the write and bypass of the
       header leaving D and discards every record that left D at or before
       that edge.
     - ``+test=overflow`` with hits in D at the clear edge
   * - 8
     - Channel 2 is stopped and gated when ``rx2_rst_n`` clears its write
       pointer. On enable the core side reads stale entries 1 to 5 as new
       TLPs.
     - high
     - The core-side synchronizers of the capture reset and the stop
       acknowledgement are ungated beside the gate, and the synchronized reset
       opens the gate.
     - ``+test=reset_alone``, ``+test=reset_min``, and the capture resets
       of ``+test=capture`` with the pointers at several positions
   * - 9
     - A channel disabled halfway through gathering a TLP is enabled again, and
       the tail of the next TLP completes the old header, recording a TLP that
       never existed.
     - high
     - Every stop marks the next beat written. After the stop acknowledgement
       with the buffer empty, the TLP in progress is dropped with a gap
       record, so the gate closes after a disable.
     - ``+test=capture``, also with back-to-back register writes
   * - 10
     - A run of 1,000 consecutive beats adds 500 to a counter clocked at
       500 MHz.
     - medium
     - Counters on ``core_clk`` in the output region, read over the
       related-clock path.
     - ``+test=registers`` and ``+test=workload``, every counter against the
       model
   * - 11
     - The output region's sinks arrive at T0 + T3 + R = 480 ps against 390 ps
       in the bands, 90 ps of skew inside the top against 80 ps.
     - high
     - T3 planned at 80 ps, so every region gate is reached at 170 ps.
     - ``make clock-report`` (trunk report, skew and insertion)
   * - 12
     - Flip-flops at 390 +/- 40 ps with SRAM pins 30 ps early spread over
       110 ps, and enable registers at 190 ps sit 200 ps from their region.
     - high
     - Flip-flops at 390 +/- 25 ps, SRAM pins 25 ps early, a 75 ps spread.
       Enable registers and ungated synchronizers balanced to their region.
     - ``make clock-report`` over all sinks and macro pins, signoff timing
       of every gate enable without exceptions
   * - 13
     - Five core chains in a partition hold at least 4,387 flip-flops, 878 a
       chain against the 800 cap.
     - medium
     - Twelve chains per partition (four rx, eight core) and eight in the top,
       top ports ``scan_in[55:0]`` and ``scan_out[55:0]``.
     - ``make scan-shift`` through every chain, floorplan and scan check
   * - 14
     - A workload with two starts on every beat cannot exist, because TLPs of
       at least five dwords give at most 1.6 starts a beat.
     - medium
     - Back-to-back five-dword TLPs (three beats in five hold two starts),
       plus directed beats with two starts.
     - ``+test=workload`` and its ``beats_per_kcycle`` figure
   * - 15
     - A partition read as 40 um wide by 210 um tall cannot stack four high
       in a 195 um die.
     - low
     - Partition 210 um wide by 40 um tall, column height derived as 184 um.
     - floorplan and scan check
   * - 16
     - Channel n is disabled while backpressure keeps its staging full. The
       stop is acknowledged, the last slot is dropped at staging, and the
       clear request rises after the gate enable register has fallen, so the
       stopped partition never samples it. Once enabled again it never clears
       its dictionary nor marks a slot, and the top drops every slot of the
       channel from then on.
     - high
     - ``resync`` is a level held until ``resync_ack``, and both are terms of
       the partition's gate enable.
     - ``+test=capture`` (disable while backpressure holds staging full)
   * - 17
     - One time slot common to all channels at the arbiter cannot serve a channel with queued
       slots stamped before a wrap of the 16-bit time and another whose slots
       are stamped after it. The time slot overtakes the queued slots, whose
       times then decode 65,536 counts late.
     - high
     - Time slots per channel, written into that channel's staging in order
       with its data slots, a time reference at least every 32,768 counts, and
       the decoding rule of the Interface specification, section Time.
     - ``+test=time_wrap``
   * - 18
     - An overflow near the end of traffic never produces a gap slot, because
       the gap slot waited for a marked slot that a quiet link never sends.
     - medium
     - The gap slot is written as soon as staging is not full.
     - ``+test=overflow`` (overflow at the end of traffic)

One claim was not taken. The east outputs were computed 84 ps short by counting
the full clock insertion into the 400 ps output delay. The block's port
budgets count from the mean clock arrival at the port registers, because the
chip top balances the trace memory controller's clock to the block's
``core_clk`` insertion, so the path is about 150 ps against 570 ps. The 90 ps of
extra insertion behind the count is removed under finding 11.
