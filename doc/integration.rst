Integration notes
=================

Sapele-TCX is delivered as one hardened block, ``tcx``, that contains four
copies of the hardened channel partition ``tcx_ch``. The outline is about
390 um wide (west to east) by 195 um tall. The capture streams enter on the
west edge and the record stream leaves on the east edge toward the trace
memory controller. The ports are specified in the Interface specification, and
the floorplan and clocking in the Design plan.

Status
------

The implementation has not reached routing yet. The RTL and the testbench are
being written, and synthesis, placement, clock tree synthesis and routing have
not run. None of the views below exists yet, no figure in these notes has been
measured, and the block is not signed off. The outline and every size here are
the plan's estimates.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``tcx`` with the partitions merged, and ``tcx_ch``
     -
   * - LEF abstract
     - ``tcx`` and ``tcx_ch``
     - pins, supply pins and obstructions up to M7 (``tcx``) and M6
       (``tcx_ch``)
   * - Liberty
     - ``tcx`` and ``tcx_ch``, one per corner (SS, TT, FF)
     - each written in a timing session with one corner, and carrying the
       ``core_clk`` and ``rx_clk`` insertion
   * - Netlist
     - ``tcx`` and ``tcx_ch``, final Verilog
     - ``tcx`` instantiates ``tcx_ch`` four times
   * - SPEF
     - ``tcx`` and ``tcx_ch``, one per corner
     -
   * - SDC
     - each level, modes ``func`` and ``scan``
     - arranged by clock and interface, every exception with its reason
   * - Trunk report
     - ``tcx``
     - measured latency of each ``core_clk`` trunk segment against its plan

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``rx_clk<n>``, ``rx<n>_rst_n``, ``rx<n>_data``, ``rx<n>_flags``,
       ``rx<n>_valid``, channel 0 at the north and channel 3 at the south,
       each within its partition's 40 um band
     - M4, M6
   * - East
     - ``rec_data``, ``rec_valid``, ``rec_ready``
     - M4, M6
   * - North
     - ``core_clk``, ``core_rst_n``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``,
       ``ts_value``
     - M5, M7
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[55:0]``, ``scan_out[55:0]``
     - M5, M7

The block uses M1 to M7. The chip top may route over it on M8 and above only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Insertion in the block (plan, SS)
   * - ``core_clk``
     - chip clock generator
     - 1.0 GHz
     - 390 ps to flip-flops, 365 ps to SRAM clock pins, at most 595 ps
   * - ``axi_clk``
     - chip clock generator, from the same source as ``core_clk``
     - 500 MHz
     - balanced to the ``core_clk`` sinks of the output region
   * - ``rx_clk0`` to ``rx_clk3``
     - capture front end, forwarded with each stream
     - 1.0 GHz +/- 300 ppm
     - 180 ps, at most 350 ps

``core_clk`` and ``axi_clk`` must arrive at their pins with their rising edges
aligned, because the block times the paths between them as related clocks. Any
skew between the two pins is not budgeted inside the block. The rx clocks are
asynchronous to ``core_clk`` and to each other. In scan shift every clock pin
runs at 100 MHz, and ``test_mode`` opens every clock gate.

Resets
------

Every reset is active low, asserted asynchronously and released inside the
block through a synchronizer of its own clock. Each must be held low for at
least 32 ns, with every clock running, because the reset handshakes count
cycles of the clocks. The resets may be asserted alone or
together in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum assertion
   * - ``core_rst_n``
     - ``core_clk``
     - 32 ns
   * - ``axi_rst_n``
     - ``axi_clk``
     - 32 ns
   * - ``rx<n>_rst_n``
     - ``rx_clk<n>``
     - 32 ns

Budgets at the block boundary
-----------------------------

Port budgets count from the mean clock arrival at the block's port
registers. The chip top must therefore balance
the clocks of the registers that face the block to the block's insertion, and
treat each clock pin as a sink with the insertion given above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - The chip top must
   * - ``rx<n>_data``, ``rx<n>_flags``, ``rx<n>_valid``
     - ``rx_clk<n>``, at the pin
     - deliver data valid from 250 ps min to 450 ps max after the rising
       ``rx_clk<n>`` edge at the block's pins
   * - ``rec_data``, ``rec_valid``
     - ``core_clk``
     - keep the path from the pin to the controller's register, with its
       setup, within 400 ps
   * - ``rec_ready``
     - ``core_clk``
     - deliver it at most 450 ps after the clock edge
   * - ``s_axi_*``
     - ``axi_clk``
     - allow 1,000 ps in and 1,000 ps out
   * - ``ts_value``
     - ``core_clk``
     - deliver it at most 550 ps after the clock edge
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - shift clock
     - allow 40% of the 10 ns shift period in and out

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 10 fF, so the chip top must not drive an input more weakly or load
an output more heavily.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are on M7 at the top level, and the partitions' on M6 are joined by the
block's own M7 straps. The static IR drop inside the block is held to 3% per
rail, 1.5% in a partition and 1.5% at the top, counting 4 mW for each of the
32 SRAM macros. The drop in the chip's own grid down to the block's M7 pins
is outside that budget.

Scan
----

There are 56 chains, twelve in each partition (four on ``rx_clk``, eight on
``core_clk``) and eight in the top (seven on ``core_clk``, one on
``axi_clk``). Each holds at most 800 flip-flops and no
chain mixes clocks. ``scan_out`` stays low until the chains are stitched.

Not yet delivered
-----------------

Nothing of the hand-off has been built. Still to come are synthesis with the
elastic buffer depth fixed (6 to 8), the floorplan, power grid, placement,
clock tree, routing and ECO runs of both levels, the trunk report with measured
figures, every view in the table above, and sign-off of both levels.
