First synthesis of both levels
==============================

The partition and the top were synthesized with ``make synth`` (Yosys with read_slang, LVT and RVT at
the SS corner, DFFHQx4 kept out, ABC aimed at 1,000 ps). The partition was run twice, first on the RTL of
the working tree as it then stood (run ch-synth-1) and again on the committed RTL (run ch-synth-2, commit
ddaafb1). The top (run top-synth-1) reads the partition as a black box.

Figures
-------

Cell counts are Yosys's own, with the register files and the partitions counted as cells. The floorplan
stage then removes the synthesis buffers before it sizes the core, and its counts are the ones that set
the starting utilization.

============================== ============ ============ ============
Figure                         ch-synth-1   ch-synth-2   top-synth-1
============================== ============ ============ ============
Cells from Yosys               47,010       45,398       22,802
of which buffers               4,180        4,244        1,929
Flip-flops                     7,229        7,229        4,357
Planned cells                  26,000       26,000       15,000
Cells after buffer removal     42,826       41,150       20,853
Cell area (um2)                5,612.2      5,348.0      2,820.0
Macro area (um2)               1,123.6      1,123.6      56,458.6
Core at 53% (um)               333.9 x 38.1 322.3 x 38.1 474.1 x 236.0
Starting utilization           53.0%        53.0%        53.0%
============================== ============ ============ ============

The top's macro area counts its 16 register files and the four partitions at their abstract size
(322.92 x 40.23 um). The top's own cells are 20,853 without buffers, against 15,000 planned.

Diagnosis
---------

The partition holds 1.75 times the planned cells. The packer alone is 14,832 cells and the elastic
buffer and the top module together 9,977 (Yosys's per-module count of ch-synth-1). About 5,000 of the
cells are inverters that turn the QN of the DFFHQN flip-flops back into Q. The partition stays under the
limit of 52,000 cells of its limits file.

With the band held to one macro height (33.6 um and two 2.16 um halos, 141 rows), the area makes the
partition 324.5 um wide instead of the plan's 210 um. The top then grows to 476.3 x 238.1 um to keep 53%,
and the partition column (4 x 40.23 um with three 8.1 um channels) still fits its height with 40 um to
spare.

Not run
-------

No SLVT count was taken at synthesis, where none is used. The cell counts against the plan are for the
RTL owners, who set the EB depth and the packer size.
