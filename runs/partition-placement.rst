Partition placement and early clock tree
========================================

The partition was taken through ``make build/tcx_ch/6_clock.odb``: floorplan, scan flop swap, taps and
grid, timing-driven global placement with repair, and an early clock tree. Timing is at SS with the scan
flops, the clock gate, 5% OCV (10% on the register files) and 30 ps of setup uncertainty. Placement
timing uses ideal clocks, and the tree stage propagated ones.

Runs
----

ch-place-1 (working-tree RTL of ch-synth-1) closed placement at -27.5 ps. The worst endpoints were
``u_packer.p2_bytes`` and ``u_dictionary.second_mask``.

ch-place-2 (commit ddaafb1) placed at -43.5 ps (TNS -2,594.6 ps). After the tree the worst slack was
-337.2 ps, on the SE pins of the rx flip-flops::

    u_elastic_buffer.entry[0][166]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) 999773.44 1000110.62 -337.16 (VIOLATED)

scan_en carries a core_clk input delay, and OpenSTA times it into rx_clk flops as a crossing between
clocks with no common period (STA-1010), with a 700 ps window. scan_en never toggles in function, and
sign-off holds it by case analysis there, so the path does not exist. The flow first added
``set_false_path -from scan_en -to rx_clk*`` to its own session after reading the SDC, and later, after
the top's run top-place-2, ``set_false_path -setup -from scan_en``, which leaves scan_en's hold to the
flow and its setup to scan shift. The committed SDC is unchanged, so sign-off never sees either. The
placement repair margin went from 0 to 10 ps.

ch-place-3 placed at +8.2 ps. The new CI check then failed on it::

    FAIL: 7106 supply pins in all are on no supply net

Buffers added by repair were never joined to VDD and VSS. Each stage now ends with ``global_connect``.
The same run showed two misses after the tree. cfg_enable goes from the port straight into the rx-side
synchronizer ``u_elastic_buffer.u_enable_sync``. Its 400 ps input delay counts from the mean core_clk
arrival (about 500 ps), so the 1,000 ps crossing bound leaves no time for the path (-231.4 ps). The
``active`` output missed by 80.6 ps, because the gate-enable register sat beside a gate that the placer
had put in the middle of the partition.

ch-place-4 fixes the clock gate beside the core_clk pin, which is now fixed half way up the east edge.
The gate was at first left FIRM by the floorplan, and tapcell cut the row around it::

    [WARNING DPL-0004] Placed in rows check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The floorplan now leaves the gate PLACED, and the grid stage fixes it after the taps are in.

ch-place-5 is the final run, with scan_en's setup left to scan shift in the flow's session. Its worst
placed path is inside the dictionary stage::

    u_dictionary.first_repeat$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  932.72  928.57    4.15 (MET)

It starts at ``u_hasher.first_valid`` and runs through 20 cells, two of them buffers for a fanout of 31.
Read again from the saved tree database, in a session of its own, the worst are the crossing bound on
cfg_enable (-202.6 ps, as in ch-place-3), the write enables of the dictionary macros and the same
dictionary path::

    u_dictionary.g_bank[1].u_high.u_macro/wen_in (fakeregfile_128x64) 1279.45 1367.54  -88.09 (VIOLATED)
    u_dictionary.first_repeat$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1400.11 1434.81  -34.70 (VIOLATED)

Figures
-------

============ ========== ========== ========== ========== ========== =============
Run          Place WNS  Place TNS  Place hold Tree WNS   Tree hold  Cell area um2
============ ========== ========== ========== ========== ========== =============
ch-place-1   -27.5      -829.9     35.5       not run    not run    6,202.5
ch-place-2   -43.5      -2,594.6   31.3       -337.2     -0.6       6,209.7
ch-place-3   +8.2       0.0        40.5       -211.5     -15.4      6,201.8
ch-place-4   +1.5       0.0        40.5       -226.3     -33.0      6,196.8
ch-place-5   -0.2       -0.2       40.5       -212.6     -25.1      6,187.4
============ ========== ========== ========== ========== ========== =============

All slacks are in ps, and the cell area is at placement. SLVT is 480 cells of 44,551 (1.1%) in
ch-place-5. Its early tree puts core_clk at 362 to 512 ps (150 ps of skew) and rx_clk at 153 to 194 ps.

Not run
-------

No global route was run, so there is no overflow or DRC figure. Hold is not repaired in this flow yet.
The early tree is the stock builder with BUFx4 to BUFx12f and clock wires estimated on M5, not the
planned trunk. Its insertion is an estimate, and no repair was run after it.
