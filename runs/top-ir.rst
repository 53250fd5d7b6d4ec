Top IR drop: staging macros and partition supply pins
=====================================================

Sign-off's ``ir`` check of the top (layouts of commit 9fa7431) read 2.04% on
VDD and 2.02% on VSS against the locked 1.5%, worst at the register file
``u_staging2.u_ram3``, with the four partitions' supply pins next at 1.97%.
The project's IR sum was then 3.17% against the specification's 3%.

Where the drop is
-----------------

Sign-off's own solver script for VDD (its ``ir/VDD.tcl``, with the same
instance powers, the same sources on the M7 straps and the same layer
resistances) was run again on the same database with one resistance at a
time set close to zero. One thread each.

.. list-table::
   :header-rows: 1

   * - Resistance set to about zero
     - Worst VDD drop
     - Worst point
   * - none (sign-off's figure)
     - 2.04%
     - ``u_staging2.u_ram3``
   * - M6
     - 1.19%
     - ``u_staging2.u_ram0``
   * - V1 to V6
     - 1.61%
     - ``u_ch0``
   * - M5
     - 1.96%
     - ``u_ch0``
   * - M1 and M2
     - 2.02%
     - ``u_staging2.u_ram3``

M6 carries about 0.85 points of the drop. At the top, current reaches the
partitions' M6 supply pins and the M6 straps over the logic only where an M7
strap crosses them, every 10.8 um, and runs along 0.288 um M6 from there.

The register files add a drop of their own. The solver run with 4 mW on each
register file and no other power read 0.85% at ``u_ram3`` of each channel.
The staging macros stood 19.16 um apart and 8.36 um wide against M5 straps
every 5.4 um, so ``u_ram0`` and ``u_ram3`` of each channel were crossed by one
VDD strap and ``u_ram1`` and ``u_ram2`` by two.

Changes
-------

- The top's M7 straps are laid every 5.4 um in place of 10.8 um
  (``top_strap_pitch`` in ``flow/tcx/setup.tcl``), which halves the M6 run
  from each M7 crossing.
- Each staging macro sits centred on a pair of M5 straps, 21.6 um apart
  (``flow/tcx/floorplan.tcl``). On the top's grid stage all 16 macros are now
  crossed by two VDD straps. The register-file-only solver run on the grid
  stage reads 0.48% with the old M7 pitch and 0.41% with both changes, in
  place of 0.85%.

Results
-------

The top was rebuilt with both changes (run top-final-3, flow of commit
e6965a6, against a partition of the same flow) and judged by
``signoff run signoff/tcx.toml --only ir,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass (9fa7431)
     - top-final-3
   * - Top IR drop, VDD
     - 2.04%
     - 0.98%
   * - Top IR drop, VSS
     - 2.02%
     - 0.92%
   * - Worst VDD drop
     - 14.3 mV
     - 6.9 mV

The ``ir`` check now fails only on its stale pending row, which was removed.
With the partition's 1.14% of the closure pass, the two levels would add to
2.12% against 3%; ``make ir-sum`` has not been run on these layouts, because
the partition has not been signed off with them. The top's routing did not
show a fault from the extra M7 straps (no router violations; the congestion
estimate of the routed top peaks at 178% at (310.4, 121.7) um, among the
staging macros), but the partition scan wires
that now cross the partitions on M7 miss setup (run record of the scan
ports).

The partitions' feed point (top-final-4)
----------------------------------------

The top of commit 946a9de, built against the signed-off partition (run
top-final-4), read 1.82% on VDD against the locked 1.5%:

.. code-block:: text

   ir  drop/VDD  1.8231 % (at most 1.5), 12.8 mV at u_ch3 (131.541, 28.041)

VSS passed (worst 6.4 mV at the staging macros). All four partitions read
the same voltage at the same point of their outline. Sign-off's current file
(its ``ir/VDD.current.csv``) shows where the partitions' current enters: each
partition's 96 mA is fed into one node on each of its M6 supply rails, at the
middle of the rail (x = 131.541 um), 8.6 mA a rail on VDD and 9.9 mA on VSS:

.. code-block:: text

   M6,131.5410,28.0410,M6,132.4480,28.0410,8.625e-03      (VDD: 0.907 um of M6 to the M7 strap)
   M6,131.5410,27.6570,M7,131.6800,27.6310,9.895e-03      (VSS: straight up a via)

At that point the nearest VSS M7 strap was 0.14 um away, the nearest VDD one
0.91 um, and 0.91 um of 0.288 um M6 (about 1.2 ohm) carried the rail's
current: about 10 mV of the 12.8 mV. The point moves with the partitions'
place against the M7 pattern, which is why top-final-3 read 0.98% with a
partition of another build.

Fix: the top's floorplan widens the strip west of the partitions until their
middle lies halfway between a VSS strap and the VDD strap east of it
(``flow/tcx/floorplan.tcl``; the partitions moved 0.528 um east, the staging
macros did not move), and ``make check-floorplan`` fails when a partition's
middle lies more than 0.1 um off that point (it fails on the top-final-4
grid: 0.907 um from VDD, 0.139 um from VSS; it passes the new grid: 0.379 and
0.389 um).

Sign-off's own VDD solver script, rerun on the new top's placed database
(commit 218c8f8, scratch build, same instance powers and sources), read
1.07% (7.5 mV) at the partitions' feed point; the sign-off run of the rebuilt
top is in the run table.
