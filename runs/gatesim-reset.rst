Gate-level simulation from a random start
=========================================

Every gate-level run of sign-off's ``gatesim`` failed at both levels, on the
synthesized and on the final netlists, from each of the three random starts:

.. code-block:: text

   fail synth/test=workload  fails from seed1: BENCH FAIL an AXI ready or valid
        output is high during the register reset
   - Verilator: $finish at 2ns

Cause
-----

The register block resets its handshake registers synchronously from the
output of the AXI reset synchronizer, whose two flip-flops assert
asynchronously. The bench drives ``axi_rst_n`` low from time zero. When the
random start already holds it at 0 there is no falling edge, so the
synchronizer sets only on the first ``axi_clk`` edge and the handshake
registers take the reset on the second. Between those edges they hold their
random start values, and the bench samples them at the second edge. The same
one-edge gap exists whenever ``axi_rst_n`` falls in operation: the block is
already in reset, but ``s_axi_awready`` or ``s_axi_rvalid`` can still accept or
offer a transfer at the next edge. The interface specification allows no
transfer while the logic behind a port is in reset, so the fault is in the
RTL and not in the bench.

Fix
---

The five handshake outputs (``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``) are ANDed with the
inverse of the synchronized reset, which drops them as soon as the
synchronizer asserts (commit 1399d25). The registers behind them are
unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``tcx_ch`` gatesim, 12 runs on each netlist, 4 starts each
     - 0 of 24 items pass
     - 24 of 24 pass (``signoff run signoff/tcx_ch.toml --only gatesim``,
       commit 1399d25, on the synthesized netlist and the previous final
       netlist)
   * - ``tcx`` bench, 12 runs (RTL)
     - 20 of 20 items
     - 20 of 20 items, coverage 3 of 3
     
The top's gate-level runs, and bench, coverage and mutants at both levels on
the changed RTL, are part of the closure pass and are reported in its record.
