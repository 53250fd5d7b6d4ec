Top floorplan: record pins and output stage
===========================================

The routed top of the first full pass left the east third of the die to
taps. The pin placer had put the 514 record pins together in the middle of the
east edge, the output stage crowded the logic east of the staging macros, and
the ``rec_data`` registers sat short of their pins.

Change
------

The record pins are now placed by script down the whole east edge, 10 um clear
of the corners, in the order in which the arbiter builds the word: bit ``b``
and bit ``256 + b`` side by side, since the arbiter builds both slots' bit
``b`` from the same staging bits, with ``rec_valid`` and ``rec_ready`` in the
middle. The pin placer then misplaced ``axi_clk`` (PPL-0092, PPL-0107)
whenever a pin constraint listed a pin that was already fixed, so the level's
pin constraints now list only the pins that are still free.

Results at placement
--------------------

Both rows were placed against the partition views of the first full pass,
four threads, and judged by the placement congestion estimate and the placed
timing (``scripts/layout_picture.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Bins over 100%
     - Peak
     - Placed WNS
     - ``rec_data`` registers, mean x
   * - pins by the pin placer (top-place-9)
     - 724
     - 150% at (287.6, 28.8) um
     - +6.6 ps
     - 340.2 um
   * - pins down the east edge
     - 692
     - 165% at (287.6, 28.8) um
     - +9.9 ps
     - 344.4 um

The peak is in the channel between the first two staging macros of channel 3,
where the macros' pins face west, and not in the arbiter, in both runs. The
arbiter and the output logic now spread over the height of the die.

Attempts that failed
--------------------

The output registers were fenced into a 36 um strip along the east edge
(an inclusive region holding the 1,028 flip-flops of the output stage), so that
the arbiter would sit between the staging macros and the strip. Global
placement diverged at once, with the default density penalty and again with
``-init_density_penalty 0.00001``:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.
   Re-run with a smaller init_density_penalty value.

The fence was taken out. The ``rec_data`` registers therefore still sit about
130 um west of their pins, and the output paths meet their 400 ps budget with
port buffers at the pins. This item stays open.
