GDS shapes against the routed database
======================================

The first full pass recorded that KLayout's GDS lacked 13 short M2 shapes of
the routed database. A count of every routing and via layer in the databases
as routed and final, in the DEF and in the GDS's own top cell
(``scripts/gds_layer_count.py``), found no difference at either level:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``tcx_ch`` database
     - ``tcx_ch`` GDS
     - ``tcx`` database
     - ``tcx`` GDS
   * - M1
     - 602
     - 602
     - 3,948
     - 3,948
   * - M2
     - 230,323
     - 230,323
     - 139,971
     - 139,971
   * - M3
     - 212,016
     - 212,016
     - 154,457
     - 154,457
   * - M4
     - 47,225
     - 47,225
     - 35,316
     - 35,316
   * - M5
     - 7,253
     - 7,253
     - 11,357
     - 11,357
   * - M6
     - 1,746
     - 1,746
     - 3,232
     - 3,232
   * - M7
     - 0
     - 0
     - 605
     - 605

The via layers V1 to V6 agree as well, a geometric XOR of the database's wires
against the GDS top cell on M1 to M7 left no area of the database uncovered,
and sign-off's ``gds/wires`` item reports no missing wire, via or pin at either
level. These figures are from the databases and GDS of commit 772f048. The
13-shape figure could not be reproduced, and no source for it was found.

One hazard is real. ``extract_parasitics`` rewrites the session's wires, and a
database written after it counts 187,466 M2 shapes in the partition against
230,323 routed. ``final.tcl`` writes the database and DEF before extraction, and
must keep that order.

Changes
-------

- The GDS rule keeps KLayout's exit status, which was discarded by a
  ``grep ... || true`` pipe, so a failed stream fails the build.
- After streaming, ``scripts/gds_layer_count.py`` compares the level's
  database with its GDS layer by layer and writes
  ``build/LEVEL/reports/8_gds_layers.txt``. A difference fails the GDS rule,
  and ``make signoff`` runs the same count as ``gds-layers``.
- ``make gds-layers-bad`` removes one M2 shape from the partition's GDS and
  requires the count to fail. On the previous partition GDS it reported
  ``M2  230323  230322  1`` and exited 1.
