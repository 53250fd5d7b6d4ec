# Sapele-TCX

Sapele-TCX is the header-dictionary trace compressor of a PCIe Gen5 protocol
analyzer. It takes the four capture streams of two x8 links (256-bit beats on
forwarded 1.0 GHz clocks), keeps a small dictionary of recent TLP headers for
each stream, and sends only the header fields that changed with a programmed
prefix of the payload, as one stream of 512-bit record words to the trace
memory controller. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top
level `tcx` with four copies of one hardened channel partition `tcx_ch`.

The specification is in `doc/`: `doc/interface.rst` (ports, record stream,
registers, resets), `doc/plan.rst` (pipeline, clocking, trunk, floorplan and
budgets), `doc/design_review.rst` (review findings and the tests that cover
them), `doc/verification.rst` (testbench runs) and `doc/integration.rst`.

![Routed top level](runs/tcx_final.png)

The picture is the routed top level (run top-route-3, commit 772f048): the four
partitions in a column on the west edge, each partition's four staging macros
east of it, the register block under the north pins and the record output on
the east edge.

## Status

Both levels have been taken once through scan stitching, the clock tree and
trunk, routing, extraction and GDS, and `signoff run` has run in full on each
(commit 772f048 for the layouts, with the sign-off settings of the commit that
carries this table).
Neither level is signed off. What fails stands in `signoff/pending` with its
figure and cause, and the run record
`runs/first-full-pass.rst` gives the history. The RTL is frozen (see the plan,
section RTL freeze), and the top's die area is a goal of its sign-off.

The top was built before a fix to the register files' clock hookup (commit
9e818c0), so its final netlist fails the bench in gate-level simulation until
it is rebuilt from its clock stage.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Bench runs, both levels | BENCH PASS on all 12 | 12 of 12 pass | 772f048, sign-off runs of both levels |
| Sustained throughput (`bench_beats_per_kcycle`) | at least 998 | 999 | 772f048, `signoff run signoff/tcx_ch.toml` |
| Latency, EB read to east output register, staging empty | at most 18 cycles | 11 to 15 | 5d417e3, `make sim-latency` |
| Coverage on the frozen RTL | 90% of lines and branches | 100% and 99.26% | b872d71, `--only coverage` |
| Mutants caught (all modules, control logic) | at least 26 of 30, 14 of 20 | pass at both levels | 772f048, sign-off runs |
| `tcx_ch` cells at synthesis | planned 26,000, at most 78,000 | 41,191 (45,459 as sign-off counts) | 772f048, ch-final-1 |
| `tcx` own cells at synthesis | planned 15,000, at most 45,000 | 20,853 | 772f048, top-route-3 |
| Starting utilization | 53% | 53.0% (partition), 52.9% (top) | 772f048, ch-place-9, top-place-9 |
| Outline | twice as wide as tall | 474.66 by 237.33 um | 772f048, top-place-9 |
| Longest scan chain | at most 800 | 663 (partition), 608 (top) | 772f048, ch-place-9, top-place-9 |
| Partition tree, pin to flip-flops (R) | 220 +/- 25 ps planned | 236.8 ps mean, extracted | 772f048, ch-final-1 |
| Trunk T0, T1, T2, T3 | 90, 45, 35, 80 ps, each +/- 10 | 100.0, 41.4 to 43.3, 29.8 to 34.1, 75.1: all pass | 772f048, `make clock-report` on sign-off's parasitics |
| Region segment R, flip-flops at 390 ps and register files at 365 ps, +/- 25 | every sink | partition flip-flops 392 to 489 ps, top regions 387 to 445 ps: miss | 772f048, `make clock-report` |
| `core_clk` insertion | at most 595 ps | 488.6 ps | 772f048, `make clock-report` |
| `core_clk` skew | 80 ps in a level, 100 ps block-wide | 80.1 ps top, 98.5 ps each partition, 112.4 ps block-wide: miss | 772f048, `make clock-report` |
| Gated `core_clk` flip-flops | at least 90% | 99.60% | 772f048, `make clock-report` |
| `rx_clk` insertion and skew | 350 ps and 80 ps | 175.0 ps and 11.9 ps | 772f048, `make clock-report` |
| SLVT share | at most 32% | 4.17% (partition), 0.40% (top) | 772f048, `make cell-share` |
| Scan shift, every chain | pass | 12 of 12 (partition), 56 of 56 (top) | 772f048, scan shift on 8_final |
| Flat timing, both modes, SS and FF | 0 | setup -695.8 ps (function, scan outputs), hold -22.3 ps (scan shift, FF) | 772f048, `make flat-timing` |
| `tcx_ch` static IR drop | at most 1.5% | 1.14% | 772f048, `signoff run` |
| `tcx_ch` setup, SS, extracted | 0 | -33.6 ps | 772f048, `signoff run` |
| `tcx_ch` hold, all modes and corners | 0 | -24.8 ps (rx inputs in scan shift) | 772f048, `signoff run` |
| `tcx_ch` routing, DRC, LVS, IR | pass | pass | 772f048, `signoff run` |
| `tcx_ch` sign-off | SIGNOFF PASS | OPEN: gatesim, slack, electrical | 772f048, `signoff run --record` |
| `tcx` sign-off | SIGNOFF PASS | FAIL only on a stale pending row for crossings (removed since, not rerun); 16 checks pass (drc, routing, bench, mutants, coverage, die area goal among them); gatesim, equiv, rtl, macros, grid, power, ir, lvs, slack, clocks, electrical and levels are open in `signoff/pending` | 772f048, `signoff run --record` |

Both levels came out larger than planned. The partition's packer (two byte
shifters) and the top's output stage (muxes, which ASAP7 builds from two or
three cells) take most of the excess. The plan's sizes were corrected to the
measured ones rather than cutting function. The run table and the run records
are in `runs/`.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME`.

## Test

```
make ci
```

runs the checks that CI runs (`.ci/run` calls it): sign-off's lock, design,
bench and mutants at both levels, the partition through placement with its
floorplan and constraint checks, sign-off's early checks, and the four-state
and latency simulations (`make sims`).

The project's own checks on the routed design are `make scan-shift` (scan
shift simulation through every chain), `make flat-timing` and
`make clock-report` (flat timing, insertion, skew and the trunk report across
the hierarchy, on sign-off's netlists and parasitics) and `make cell-share`
(SLVT share). Each has a `-bad` target that runs it on a bad input from
`tests/cases/` and must see it fail. Static IR drop, with 4 mW for each
register file, is measured by sign-off's `ir` check at each level and has no
script of the project's own.
