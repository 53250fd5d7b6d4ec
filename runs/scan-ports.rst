Scan ports, chain ends and capture hold
=======================================

Three classes of the first full pass meet at the scan ports: the top's
function-mode output budget on the partitions' scan outputs (-561.6 ps), the
top's ``scan_in[52]`` path to its first flip-flop 400 um away (-192.6 ps), and
three partition scan ports without a port buffer. Hold in scan shift failed on
the capture inputs (-24.8 ps in the partition, -126.8 ps at the top).

Changes
-------

- Chains run north through the west half of their strip and back south
  through the east half, so that both ends sit at the south edge, and the
  stitch step moves each chain's ``scan_in`` and ``scan_out`` pins to its first
  and last flip-flop, with their port buffers. Every scan port that stitching
  meets without a buffer gets one. A ``scan_out`` port that shared a constant
  net with constant ``out_data`` bits takes a net of its own (the first
  version of the change moved those ports onto the chain, which the placement
  timing showed at once as 63 ``out_data`` loads on one chain end).
- The top places each pass-through scan pin on the south edge below the
  partition pin that it serves, before the other pins.
- Hold is repaired in every stage to a minimum input delay of 0 ps against
  the rx clock pin on the capture inputs, which covers scan shift at both
  levels, where the top sees the partition's capture flip-flops behind its
  whole rx tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This pass
   * - Partition scan ports without a buffer
     - 3
     - 0 (``electrical:port_buffers`` clear)
   * - Partition hold in scan shift, capture inputs
     - -24.8 ps on 273 inputs
     - met (the worst scan-shift hold is -6.4 ps on register-file
       write data, as in function mode)
   * - Partition view, hold at ``rx_data[21]`` against ``rx_clk``, FF
     - about +100 ps
     - -83.3 ps (rise), so the top needs no hold delay there
   * - Partition scan shift, 12 chains (``scan_shift.py``)
     - pass
     - pass, 483 to 663 flip-flops

A fault in the new pin step was found on the partition's timing at the top:
the stitch step passed the chain ends' x positions in database units where
``place_south_pins`` takes micrometres, so every scan pin was clamped to the
east end of the south edge (``scan_in[0]`` at x = 251.23 um, the last
flip-flop of chain 0 at x = 9.18 um). The partition's own scan outputs still
meet their budget, because it counts from the mean arrival of the partition's
registers, but the top sees the rx chains' outputs 514 ps after ``rx_clk``
(four repeaters across the band), and its function-mode output budget on
``scan_out[0]`` to ``scan_out[3]`` misses by up to 127.6 ps at the clock stage.
The layouts of this pass were built with the fault. The fix converts the
positions to micrometres and was committed after the pass, so it has not been
routed yet.

Scan pins at their chain ends, seen from the top
------------------------------------------------

With the fix, the partition's scan pins sit at their chains' ends along its
south edge, and the partition's own ports meet their budgets. The top built
against that partition (flow of commit e6965a6, run top-route-4) then missed
setup at global route by up to 520 ps on the partition scan inputs, the worst
in the northern partitions:

.. code-block:: text

   u_ch0/scan_in[5] (tcx_ch)   1191.34 1711.67 -520.33 (VIOLATED)
   u_ch0/scan_in[4] (tcx_ch)   1189.72 1444.68 -254.96 (VIOLATED)
   u_ch1/scan_in[5] (tcx_ch)   1191.13 1410.22 -219.08 (VIOLATED)
   scan_out[5] (output)        1049.11 1181.01 -131.91 (VIOLATED)

   wire13197/Y (BUFx16f_ASAP7_75t_SL)    56.7 fF   101.7  1439.1
   u_ch0/scan_in[5] (tcx_ch)            821.5 ps  272.6  1711.7

A chain end in the middle of ``u_ch0``'s south edge faces ``u_ch1`` across an
8.1 um channel, so the top reaches it from its south pins either over three
partitions on M7, where no repeater can stand, or along the channel. The
pins at the east end of the south edge, as the faulty layouts had them, lay
beside the spine, where the top buffers them. The chains therefore have to
end where the top can reach them, for example turned so that both ends of
every chain lie at the partition's east end, or with the scan pins on its east
edge facing the spine. Neither was built in this session.

Chains ending at the partition's west and east edges
----------------------------------------------------

Stitching now cuts each clock's scan flip-flops by height into bands, one a
chain, and runs each chain away from its edge through the north half of its
band and back through the south half (commit 2e9e90a). The ``rx_clk`` chains
end at the partition's west edge among the capture pins, and the ``core_clk``
chains at its east edge, which faces the spine. The top places the
pass-through pins of the ``rx_clk`` chains on its west edge level with the
partition pins, and those of the ``core_clk`` chains on its south edge below
the spine.

On the partition (run ch-place-10) the chains hold 483 or 484 flip-flops on
``rx_clk`` and 662 or 663 on ``core_clk``, the floorplan check passes with
581 pins on their edges, and placement closes at +11.8 ps. The top was then
built in a scratch build against the partition views of that partition's
routed database (6 threads, flow of commit b5699af). Its function-mode slack on
the scan ports, SS, propagated clocks, placement parasitics of its clock
stage:

.. list-table::
   :header-rows: 1

   * - Port
     - top-route-4 (chain ends on the south edge)
     - This build, clock stage
   * - ``u_ch0/scan_in[5]``
     - -520.3 ps (global route)
     - +17.7 ps
   * - worst partition ``scan_in``
     - -520.3 ps
     - +5.1 ps (``u_ch0/scan_in[4]``)
   * - worst ``core_clk`` ``scan_out``
     - -131.9 ps (``scan_out[5]``)
     - +293.6 ps (``scan_out[4]``)
   * - worst ``rx_clk`` ``scan_out``
     - -99.6 ps (closure pass)
     - +173.2 ps

The top's stage figures were +5.5 ps at placement and +11.6 ps setup,
+4.8 ps hold at its clock stage. The top's routing, its sign-off and a build
against the partition's final views were not finished at the time of this
record.
