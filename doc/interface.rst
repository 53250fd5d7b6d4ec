Interface specification
=======================

Sapele-TCX takes four capture streams of 256-bit beats and sends one stream of
512-bit record words to the trace memory controller. Each 512-bit word holds
two 256-bit slots, and each slot belongs to one channel. A decoder that follows
the rules below rebuilds every captured TLP header and its payload cut from the
record stream alone, channel by channel. This document gives what is seen at
the ports and registers, which is all that verification relies on.

Ports
-----

Top level (``tcx``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - 500 MHz register clock, edge-aligned with ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register block reset, active low
   * - ``rx_clk<n>``
     - in
     - 1
     -
     - forwarded capture clock of channel n (n = 0 to 3)
   * - ``rx<n>_rst_n``
     - in
     - 1
     - async
     - capture reset of channel n, active low
   * - ``rx<n>_data``
     - in
     - 256
     - ``rx_clk<n>``
     - capture beat, dword i in bits 32i+31 to 32i
   * - ``rx<n>_flags``
     - in
     - 16
     - ``rx_clk<n>``
     - bit i: dword i starts a TLP; bit 8+i: dword i ends a TLP
   * - ``rx<n>_valid``
     - in
     - 1
     - ``rx_clk<n>``
     - the beat is valid
   * - ``rec_data``
     - out
     - 512
     - ``core_clk``
     - record word, slot 0 in bits 255 to 0, slot 1 in bits 511 to 256
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - a record word is offered
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - the trace memory controller takes the word
   * - ``ts_value``
     - in
     - 64
     - ``core_clk``
     - time base, one count per ``core_clk`` cycle
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``*prot``
   * - ``test_mode``
     - in
     - 1
     - static
     - opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - selects the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56
     - each chain's clock
     - scan chains (outputs low until the chains are stitched)

A transfer on the record port takes place at a rising ``core_clk`` edge at
which ``rec_valid`` and ``rec_ready`` are both high. While ``rec_valid`` is high
and ``rec_ready`` is low, ``rec_data`` and ``rec_valid`` hold their values.
``rec_valid`` never depends on ``rec_ready`` in the same cycle. The controller
may hold ``rec_ready`` low for any number of cycles.

Channel partition (``tcx_ch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is instantiated four times (``u_ch0`` to ``u_ch3``) with no
parameter override. Its ports are seen only by the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_flags``, ``rx_valid``
     - in
     - 1, 1, 256, 16, 1
     - capture stream, straight from the top's pins
   * - ``core_clk``
     - in
     - 1
     - ungated core clock from the trunk
   * - ``core_rst``
     - in
     - 1
     - synchronized core reset, active high
   * - ``out_data``, ``out_valid``
     - out
     - 256, 1
     - one slot a cycle at most, registered
   * - ``resync``, ``resync_ack``
     - in, out
     - 1, 1
     - dictionary clear request and acknowledgement
   * - ``cfg_enable``
     - in
     - 1
     - capture enable
   * - ``cfg_cut_len``
     - in
     - 3
     - payload cut length in dwords, values above 4 act as 4
   * - ``cfg_age_limit``
     - in
     - 3
     - packer age limit in cycles, 0 acts as 1
   * - ``active``
     - out
     - 1
     - the channel's clock gate is enabled
   * - ``evt_beat``, ``evt_tlp``, ``evt_hit``, ``evt_repeat``, ``evt_loss``, ``evt_framing``
     - out
     - 1, 2, 2, 2, 1, 1
     - event counts of one cycle, registered
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 12, 12
     - test controls and scan chains

Capture stream
--------------

A beat is taken at a rising ``rx_clk<n>`` edge where ``rx<n>_valid`` is high.
Dword i of the beat (i = 0 to 7) is ``rx<n>_data[32i+31:32i]``, and dword 0 comes
first on the link. The capture front end keeps each TLP's framing token and
its LCRC, so a TLP as seen here is a token dword, three or four header dwords,
zero or more payload dwords and an LCRC dword. The start flag marks the token
and the end flag marks the LCRC. ``rx_clk<n>`` must run while channel n is
enabled and until ``STATUS`` shows its clock stopped.

Header dword 0 follows the usual bit numbering of the PCIe specification:
``Fmt`` is bits 31 to 29, ``Type`` bits 28 to 24. The header has four dwords
when bit 29 is set, and three otherwise. Header dwords are recorded as the
32-bit values seen on the bus, without any byte swapping.

Gathering
~~~~~~~~~

The channel keeps at most one TLP in progress. Dwords are processed in order
across beats.

* A dword with the start flag begins a new TLP. The cut length is taken from
  ``cfg_cut_len`` when this dword is processed.
* Dwords outside a TLP that carry no start flag are ignored.
* A TLP is complete at the dword at which its record can be formed: the last
  dword of its payload cut, or its last header dword when the cut length is 0,
  or its end dword when the payload is shorter than the cut length. The cut
  then holds ``n = min(cut length, payload dwords)`` dwords. The TLP stays in
  progress until its end flag, and further payload dwords are ignored.
* Each complete TLP gives one record, formed from header dwords 0 to 2, header
  dword 3 when present, and the cut.

Framing errors
~~~~~~~~~~~~~~

Each of the following is a framing error. A beat that holds one or more counts
once in the ``FRAMING`` counter.

* A start flag while a TLP is in progress. The new TLP is gathered. The old one
  is dropped without a record if it was not yet complete.
* An end flag on the token or a header dword, the last one included when the
  cut length is 0. The TLP is dropped without a record.
* An end flag outside a TLP. It is ignored.

Lost beats
~~~~~~~~~~

Every stop of capture marks the first beat written into the elastic buffer
after it. The stops are: the channel disabled, the capture reset or the core
reset, and a valid beat that finds the elastic buffer full. The first beat
after reset or after the channel is enabled is therefore always marked. When a
marked beat is read, the channel emits a gap record, drops the TLP in progress
without a record unless it was already complete, and ignores the beat's dwords
ahead of its first start flag. An end flag among those dwords is no framing
error. TLPs that start in a marked beat are gathered.

When capture stops and the elastic buffer has drained, a TLP that is still in
progress and not complete is dropped, and a gap record is emitted for it.

Dictionary
----------

Each channel holds two banks of 128 entries. An entry holds header dwords 0 to
2 and a 32-bit payload hash, and has a valid bit. All valid bits are cleared by
the core reset and by a resync.

Index and bank
~~~~~~~~~~~~~~

.. code-block:: text

   key   = header dword 0 bits 31:24, header dword 1 bits 31:16
   hash8 = dw0[31:24] ^ dw1[31:24] ^ dw1[23:16]
   bank  = hash8[7]
   index = hash8[6:0]

Payload hash
~~~~~~~~~~~~

The cut is padded with zero dwords to four dwords (16 bytes), taken byte by
byte with each dword's bits 7 to 0 first. The CRC-32C of these 16 bytes uses
the reflected polynomial 0x82F63B78, an initial value of 0xFFFFFFFF and a final
exclusive OR with 0xFFFFFFFF. The payload hash is ``{n[2:0], crc[28:0]}``, so it
also holds the cut length.

Lookup groups
~~~~~~~~~~~~~

The records of the TLPs that are complete in one beat form a lookup group, in
stream order. A group holds at most two records, because a TLP spans at least
five dwords. When both records of a group choose the same bank, the second is
sent as a plain record and neither reads nor writes the dictionary.

Lookup
~~~~~~

A dictionary record reads its entry, compares and writes the entry back.

* Field j (j = 0 to 5) is halfword j of header dwords 0 to 2: field 0 is dword 0
  bits 15 to 0, field 1 is dword 0 bits 31 to 16, and so on up to field 5, dword
  2 bits 31 to 16.
* If the entry is not valid, every field is sent and the repeat flag is 0.
* If the entry is valid, field j is sent when it differs from the entry. The
  record is counted as a hit.
* The repeat flag is 1 when the entry is valid, ``n`` is not 0 and the payload
  hash equals the entry's. The record carries its cut all the same, since equal
  hashes do not prove equal cuts.
* The entry is then written with the record's header dwords 0 to 2 and its
  payload hash, and marked valid. Every later lookup sees this write.

Record stream
-------------

Slots
~~~~~

A slot is 256 bits. Byte k of a slot is bits 8k+7 to 8k. Bytes 0 to 3 are the
slot header, and bytes 4 to 31 are the record area.

.. list-table:: Slot header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``time``
     - bits 15 to 0 of ``ts_value`` when the slot was written into staging
   * - 20:16
     - ``offset``
     - record area byte at which the first record that starts in the slot
       begins, 31 when none starts there
   * - 21
     - ``resync``
     - the first data slot after a resync clear
   * - 23:22
     - ``channel``
     - channel number
   * - 26:24
     - ``kind``
     - 0 idle, 1 data, 2 gap, 3 time
   * - 31:27
     -
     - zero

An idle slot is all zeros. A data slot carries records in its record area. A
gap slot and a time slot carry ``ts_value`` in full in record area bytes 0 to 7
(slot bytes 4 to 11, least significant byte first). A gap slot carries in
record area bytes 8 to 11 the number of data slots of the channel dropped
since the previous gap slot, saturating at 0xFFFFFFFF. Every other byte of a
gap or time slot is zero, and their ``offset`` is 31.

Records
~~~~~~~

The records of a channel form one byte stream across that channel's data
slots, in order. A record may start at any byte of a record area and may
continue in the next data slot of the same channel. A record area may end with
zero bytes after the last record. At a record boundary, a zero byte means that
the rest of this record area is padding.

Each record starts with a 24-bit header, least significant byte first.

.. list-table:: Record header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 1 dictionary record, 2 plain record, 3 gap record
   * - 7:2
     - ``mask``
     - bit 2+j set when field j is sent
   * - 8
     - ``repeat``
     - the cut's payload hash equals the entry's
   * - 9
     - ``bank``
     - dictionary bank
   * - 16:10
     - ``index``
     - dictionary entry
   * - 19:17
     - ``cut``
     - cut length n in dwords, 0 to 4
   * - 20
     - ``long``
     - header dword 3 is present
   * - 23:21
     -
     - zero

The header is followed by the sent fields in increasing j (2 bytes each),
header dword 3 when ``long`` is set (4 bytes), and the n cut dwords (4 bytes
each). Multi-byte values are sent least significant byte first. A record is
therefore ``3 + 2 * popcount(mask) + 4 * long + 4 * n`` bytes long, from 3 to 35
bytes.

A plain record has ``mask`` 0x3F, ``repeat`` 0, ``bank`` 0 and ``index`` 0. A
gap record is the 3-byte header 0x000003. It says that TLPs of this channel may
be missing at this point, and leaves the dictionary as it is.

Decoding
~~~~~~~~

The decoder keeps, for each channel, a copy of header dwords 0 to 2 of both
dictionary banks with the valid bits.

* For a dictionary record, fields that are not sent are taken from the entry,
  and the cut is the record's own. The entry is then written as the hardware
  writes it.
* For a plain record, nothing is read or written.
* At a gap slot the decoder clears its copy of the channel's dictionary and
  drops a partly received record. The channel's next data slot has ``resync``
  set and starts with a record at ``offset`` 0.
* A data slot with ``offset`` 0 starts a new record, and a record still partly
  received is dropped there.
* Data slots of a channel between two gap slots are never dropped.

Time
~~~~

The full time of a data slot is the value t with ``t[15:0]`` equal to the slot's
``time`` and ``T <= t < T + 65536``, where T is the time carried by the last gap
or time slot of the same channel. The first slot of a channel after the core
reset is a time slot, and the top keeps every data slot within 65,536 counts
of its reference.

Channel output
--------------

The channel packs its records into data slots in the order in which they were
formed. It emits a slot when its record area is full, or when the oldest byte
in it has waited ``cfg_age_limit`` cycles. A slot is emitted at most once a
cycle.

Legal traffic never fills the packer faster than it drains, because a record
is at most 7/8 of its TLP. TLPs cut short by framing errors can. The lookup
group that does not fit is then dropped, with every record that leaves the
dictionary stage after it up to the clear at the next edge, while the records
already in the packer are kept. The dictionary is cleared as for a resync, and
a gap record is sent. Records after the clear find their entries not valid and
send every field, so a decoder that keeps its own entries stays
consistent without clearing them. Its valid bits then no longer tell which
records the channel counted in ``HITS``.

Overflow and resync
-------------------

Staging holds 128 slots for each channel. It counts as full when fewer than two
entries are free, so it keeps 127 slots of the channel, gap and time slots
included. Through a stall, the four words between staging and ``rec_data``
(the arbiter's word, the output register and a two-word skid buffer) hold at
most one slot of a channel each, so a channel holds at most 131 slots before a
data slot finds staging full.

* A data slot that finds staging full is dropped and counted, and the channel's
  dictionary must be cleared.
* While a clear is wanted, ``resync`` is held high until ``resync_ack`` is seen.
  ``resync_ack`` rises at the first edge at which ``resync`` is high, and the
  channel applies the clear at the next edge. ``resync_ack``
  falls at the first edge at which ``resync`` is low. The channel's clock gate
  stays open while either is high, so a request is never lost while the channel
  is stopped.
* The channel clears its valid bits at that edge, discards every record that
  left the dictionary stage at or before it, and sets ``resync`` in the header
  of the first slot that it emits afterwards.
* After a drop, the top drops every data slot of the channel until a slot with
  ``resync`` set arrives, and counts each. A resync slot that arrives while a
  clear request is still open is older than the clear and is dropped too.
* A gap slot is written into staging, from the cycle after the drop, as soon as
  there is a dropped slot not yet reported, staging is not full and no data
  slot of the channel is written in that cycle. A time slot that is due in the
  drop's cycle is therefore written ahead of it. The gap slot does not wait for
  a resync slot, so a trace that ends after an overflow still ends with a gap
  slot.
* A resync slot is taken only when every dropped slot has been reported by a
  gap slot ahead of it and staging is not full. Otherwise it is dropped as
  well, and a new clear is requested.

Time slots
----------

The top writes a time slot into a channel's staging in a cycle in which no data
slot of that channel is written and staging is not full:

* after the core reset and whenever the channel's enable rises,
* when 32,768 counts or more have passed since the channel's last gap or time
  slot while the channel is enabled.

A data slot that would be written 61,440 counts or more after the channel's
last gap or time slot is dropped instead, which starts the overflow sequence
above. This happens only when the channel emits a slot in every cycle for over
28,000 cycles.

Arbitration and order
---------------------

Each cycle the arbiter takes at most one slot from each of at most two
channels, round robin, and forms one record word. The first slot taken goes to
bits 255 to 0, and an unused slot is idle. A word of two idle slots is never
sent. Slots of one channel leave in the order in which they were written into
its staging. The order between channels is free.

Every word formed while two or more channels have slots waiting in staging
carries two slots. Otherwise a word can carry one slot while another channel
has one, because a slot read from staging is offered a cycle later than one
that bypasses it, and a word formed during a stall leaves as it was formed.

Latency
-------

With staging empty, ``rec_ready`` high and a packer age limit of at most 4
(the reset value is 2), a record leaves in a word at most 18 ``core_clk``
cycles after the elastic buffer read of the beat that completes it.

Registers
---------

The register block is an AXI4-Lite slave on ``axi_clk``. It serves one read and
one write at a time. Reads and writes are independent: a read accepted at the
same edge as a write to the same register returns the old value. A write is
accepted once both its address and its data are valid. Every response is OKAY.
Unmapped addresses read as zero and ignore writes. ``wstrb`` selects the bytes
written. Address bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x54435801
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000200
     - bits 3:0 channel enable, bits 10:8 packer age limit in cycles. The other
       bits read as zero and ignore writes.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 channel clock running (the channel's clock gate is enabled)
   * - 0x010 + 4n
     - ``CUT<n>``
     - RW
     - 0
     - bits 2:0 payload cut length of channel n, values above 4 are stored as
       4. Bits 31:3 read as zero and ignore writes.
   * - 0x100 + 0x20n + 4k
     - counters
     - RO
     - 0
     - counter k of channel n, 32 bits, wrapping

.. list-table:: Counters of channel n
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - ``BEATS``
     - beats read from the elastic buffer
   * - 1
     - ``TLPS``
     - complete TLPs (records of kinds 1 and 2)
   * - 2
     - ``HITS``
     - dictionary records that found their entry valid
   * - 3
     - ``REPEATS``
     - records sent with the repeat flag
   * - 4
     - ``LOSSES``
     - marked beats read, one for each stop of capture
   * - 5
     - ``LOST_SLOTS``
     - data slots dropped at staging
   * - 6
     - ``FRAMING``
     - beats with a framing error

The counters run on ``core_clk`` and are cleared only by the core reset. A
counter read returns its value at the ``axi_clk`` edge that samples it. Events
of records that a resync later discards are counted.

A cut length takes effect at the next TLP start that the channel processes. An
enable that falls stops capture at the elastic buffer's write side, and the
channel drains what it holds and then stops its clock.

Resets
------

Every reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. The minimum assertion is 32 ns for each reset,
with every clock running, which covers the two-way synchronizer handshakes of
the slowest clock. A reset
forces the clock gates that it must reach open.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it
   * - ``core_rst_n``
     - clears the core side of every channel, staging, the arbiter, the output
       and the counters. ``rec_valid`` stays low. The capture sides drop every
       beat until the core side is out of reset. The registers keep their
       values. Enabled channels resume on their own afterwards.
   * - ``axi_rst_n``
     - returns the registers to their reset values, so every channel is
       disabled and drains. ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` stay low.
   * - ``rx<n>_rst_n``
     - clears channel n's elastic buffer write side. The core side empties the
       elastic buffer, drops a TLP in progress that is not complete with a gap
       record, and goes on with the first marked beat after the reset. Other
       channels run on.

No port accepts a transfer while the logic behind it is in reset, or before its
reset synchronizer has released. A request held at a port across the release
is accepted afterwards.
