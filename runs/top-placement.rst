Top placement and early clock tree
==================================

The top was taken through ``make build/tcx/6_clock.odb`` on the partition abstract that
``make abstract`` writes from the partition's tree database: write_abstract_lef, and write_timing_model
once for each of SS, TT and FF in a session of its own, from the SDC without set_driving_cell. The four
partitions (322.92 x 40.23 um) stand in a column on the west edge with 8.1 um channels, each band's four
staging macros east of a 10.8 um spine. Timing is at SS with scan flops, clock gates, OCV and uncertainty,
with ideal clocks at placement. Every figure here rests on the abstract and on the typical-only register
file model, so all are estimates.

Runs
----

top-place-1 used the abstract of ch-place-3. It placed at -15.2 ps. Sign-off's early check on it failed
the constrained check::

    fail endpoints/func: 32 endpoints are unconstrained: u_staging0.data_header[24]$_DFF_P_/D, ...

``tcx_staging`` registers ``staged_data[31:24]`` of each partition's slot header, and the partition drives
those bits with constants, so its timing model has no arc to them. The flow cannot time these 32 flip-flops
until the RTL rebuilds the constant bits at the top instead of registering them. The same run needed one
exception of its own: each partition's cfg_enable pin has a setup arc against the partition's rx clock (the
rx-side synchronizer), which the top now bounds with ``set_max_delay 1000 -ignore_clock_latency -through
u_ch*/cfg_enable -to rx_clk0..3``.

top-place-2 used the abstract of ch-place-4, the staging and output gates fixed on the spine and at the
output region, and input delays of 0 on the raw resets. It placed at -120.9 ps, all of it on scan_en::

    u_staging3.data_slot[91]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  906.12 1026.98 -120.86 (VIOLATED)

scan_en reaches 4,353 flip-flops across the 476 um die within its 400 ps budget. It never toggles in
function, so the flow's own session now leaves its setup to scan shift (``set_false_path -setup -from
scan_en``, not in the committed SDC) and keeps its hold.

top-place-3 is the final run. Its worst placed path comes out of a partition::

    u_staging0.u_ram0.write_address[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  941.11  912.96   28.14 (MET)

It starts at ``u_ch1/resync_ack`` (152.6 ps of clock-to-output in the view) and runs through 19 cells of
staging and arbiter logic into another channel's staging.

Figures
-------

============ ========== ============ ========== ========== ========== =============
Run          Place WNS  Place TNS    Place hold Tree WNS   Tree hold  Cell area um2
============ ========== ============ ========== ========== ========== =============
top-place-1  -15.2      -2,257.6     11.6       -635.8     -458.2     3,496.8
top-place-2  -120.9     -314,971.7   12.2       -752.8     -533.5     3,499.7
top-place-3  +28.1      0.0          11.7       -275.6     -540.3     3,467.5
============ ========== ============ ========== ========== ========== =============

All slacks are in ps, and the cell area is the top's own at placement. The top uses no SLVT cell. Its
early tree reaches the partitions' core_clk pins at 236 ps and the output region's flip-flops at 816 ps,
with 228 ps of skew once the partitions' 353 ps of internal latency is counted.

Not run
-------

No global route was run, so there is no overflow or DRC figure, and hold is not repaired. The early tree
is the stock builder, not the planned trunk, and nothing was repaired after it.
