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

## Status

**Release 1.1: commit e229433. Both levels are signed off: `tcx_ch` and
`tcx` give SIGNOFF PASS with `--record` and with `--release`.** The block's
own trunk report does not yet pass: trunk segment T0, region segment R and
the axi_clk offset miss their plan (table), so the job as the requirements
define it, both levels signed off and every trunk segment at its latency, is
not done. Release 1.1 is the layout of one `make signoff` and its hand-off
views.

- `make signoff THREADS=8` ran once in a clean clone of commit 862fe60 with
  an empty build folder. It built both levels to GDS with their ECO rounds,
  ran `signoff run --record` on both, every project check and the hand-off
  views (`build/handoff`, with a manifest of commit, sizes and SHA-256). Its
  only failure was the top's `gatesim` on the pending row of the `rec_valid`
  fault, which no longer had anything under it. Commit e229433 removes that
  row and records the run's figures in `runs/signoff.csv`; `signoff run
  --release` then ran on it at both levels in the same clone.
- `tcx_ch`: **SIGNOFF PASS**, 28 passed with `--record` (run ch-final-9, the
  same layout as ch-final-8 of release 1.0), 29 with `--release`.
- `tcx`: **SIGNOFF PASS**, 30 passed with `--release` (run top-final-6). Gate-
  level simulation of the final netlist passes from all three random starts
  now that `rec_valid` is gated by the core reset synchronizer's output.
- Project checks of the release run: scan shift (12 and 56 chains), four-state
  and latency simulations, flat timing in both modes at SS and FF, SLVT share,
  floorplan checks, IR sum, GDS layer counts and the hand-off views pass;
  `make clock-report` fails on T0, region R and the axi_clk offset.
- The top's placement changed with the RTL fix, and on it the trunk report is
  worse than release 1.0's: T0 came to 118.8 ps (105.5 ps in release 1.0),
  and since every region is reached through T0, half of each partition's
  flip-flops now lie past 415 ps. After the release, the T0 run from the root
  buffer to the spine centre was given twice the width and spacing, and
  axi_clk was balanced to the output region's mean: on a routed scratch build
  of the same placement, T0 read 100.4 ps and the axi_clk offset -7.7 ps on the
  flow's extraction, where the release's layout reads 118.8 and -29.8 ps on
  the same extraction (`runs/clock-region-r.rst`).

**After release 1.1, two `make signoff THREADS=8` runs in clean clones
have not signed off the top, so release 1.1 stays the signed-off release.**

- Commit c87c340 (the T0 run at twice the width, axi_clk balanced to the
  output region): `tcx_ch` SIGNOFF PASS (run ch-final-10, the same netlist
  and DEF as release 1.1's); `tcx` SIGNOFF FAIL on `drc` alone, two M4.W.3
  markers on the T0 run's even-multiple width (run top-final-7).
- Commit 7f8402e (the T0 run at three times the width on M5 to M7, the
  partition's tree of release 1.1, the output region balanced on global
  routes): `tcx_ch` SIGNOFF PASS, 28 passed with `--record` and 29 with
  `--release` (run ch-final-12, again release 1.1's layout); `tcx` SIGNOFF
  FAIL on `routing` alone, 28 passed: one M5 spacing violation between the
  T0 run's wide wire and a repair net, since the rule kept twice the minimum
  spacing where the LEF asks 0.072 um of any wire above the minimum width
  (run top-final-8; setup +4.7 ps, hold +5.1 ps, `drc` passed). Every project
  check but the clock report passed. Its trunk report
  (`runs/tcx_clock_SS_top-final-8.rpt`): T0 99.4 ps (met for the first
  time), T1 and T2 met, T3 63.8 ps against 80 +/- 10 (missed: the output
  gate's pad aimed at T0 + T3 from the port), the axi_clk offset -2.1 ps
  (met), block-wide skew 85.8 ps; region R still missed (327 to 370 late
  flip-flops a partition, 628 of the output region's early, 38 of 103
  ungated outside, staging all inside).

Committed since 7f8402e and not yet built through sign-off (run record
`runs/clock-balance.rst`): the T0 rule at the LEF's wide-wire spacing; the
partition's balanced tree again, with its ECO repairing setup by sizing
alone (on a scratch build, ch-final-11, the balanced partition gave SIGNOFF
PASS with 29 passed, setup +7.4 ps, and its flip-flops spread 41.2 ps
against 62.8 ps; flat in top-final-7's top, its flip-flops read 373.1 to
418.4 ps; as committed since, with its ungated root no longer padded on
global routes, a scratch rebuild ended at -18.3 ps setup and -4.3 ps hold
after its ECO rounds, so its closure is still open); an SLVT spine-centre buffer for T0 and a smaller upper-branch
buffer to even the partition pairs; each trunk segment padded to its own
plan; a leaf buffer on every ungated load; and, in the top's first ECO
round, the staging, ungated and axi_clk regions brought to 390 ps on the
routed extraction. The figures that these changes are expected to give are
estimates from scratch runs, named as such in the run record.

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-9 (862fe60; `--release` on e229433) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed (`--release`) | top-final-6 (862fe60; `--release` on e229433) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +0.9 ps / +4.6 ps | ch-final-9 |
| Setup SS / hold FF, `tcx` | 0 ps | +7.4 ps / +4.9 ps | top-final-6 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.14% / 1.09% (worst rail) | ch-final-9, top-final-6 |
| IR drop, both levels | at most 3% | 2.21% VDD, 2.18% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 40.1 ps | top-final-6 |
| Power, workload | | 67.3 mW a partition, 439.0 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-9, top-final-6 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 67.4 ps each partition, 73.0 ps top, 89.0 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 453.0 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 118.8 (missed) / 47.6 to 48.8 / 32.3 to 35.9 / 76.2 | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | staging 0 and 2 met; 2,596 to 2,767 of 5,295 flip-flops of each partition late (up to 453.0 ps), 483 of 2,955 in the output region, staging 3's 308 and 15 of staging 1's late, 2 of 103 ungated top flip-flops outside: missed | `make clock-report`, release run |
| Region segment R, register files | 365 +/- 25 ps | 4 of 8 clock pins in each partition and 7 of 8 in staging 3 outside: missed | `make clock-report`, release run |
| axi_clk against the output region | 0 +/- 25 ps | -29.0 ps: missed | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | met: worst setup +3.4 ps, worst hold +4.6 ps | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 7.13% partition, 0.28% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels (top: 100% lines, 99.26% branches, mutants 86.7%, control 100%) | ch-final-9, top-final-6 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-9, top-final-6 |

Each open item has its row in `signoff/pending`. Timing of the top rests on
the partition abstract and the register files' typical-only model, so its
figures, and every path through a register file, are estimates; flat timing
runs on both netlists. The run table `runs/runs.csv` holds every run, and the
records in `runs/` give causes, fixes and figures before and after:
`runs/clock-balance.rst` (the runs of c87c340 and 7f8402e, the partition's
root split and balance, its ECO sized alone, T0, T3 and the top's region
retrim), `runs/clock-region-r.rst` (T0, the axi_clk offset and region R after release
1.0), `runs/top-output-clock.rst` (the output region's tree and the port-register
spread), `runs/top-ir.rst` (the partitions' feed point in the IR solver),
`runs/eco-stage.rst`, `runs/clock-skew.rst`, `runs/scan-ports.rst`,
`runs/partition-signoff.rst`, and the excerpts `runs/tcx_clock_SS.rpt`
(trunk report) and `runs/tcx_flat_timing.rpt` of the release run.

What changed the top's result in this release: `rec_valid` is cleared by
the core reset synchronizer's output as well as by the output register's own
reset, so that from any start it is low from the second edge of the core
reset (the gate-level fault of release 1.0). That change moved the top's
placement. On it the top's first ECO round routed its 107 changed nets
without the full reroute that DRT-1231 forced in release 1.0, and met setup
and hold (+7.4 ps and +4.7 ps on the flow's extraction); the second round
found nothing to repair.
Release 1.0's output-region tree and the partitions' place between the M7
straps stand as they were.

`make signoff` builds both levels, runs the partition's sign-off beside the
top's build and the top's after it, both with `--record`, then the project's
checks and the hand-off views (`build/handoff`, with a manifest of commit,
sizes and SHA-256), and fails unless both levels give SIGNOFF PASS. A full run
took five hours in this release, at the pinned thread counts beside other runs on
the same machine.

![Routed partition, ch-final-7 (the same layout as ch-final-8 and ch-final-9)](runs/tcx_ch_final.png)

The routed top of the release (top-final-6). Its congestion map from the
router's final grid puts 5,709 of 174,066 bins outside the macros over 100%,
peaking at 177% at (332.0, 97.8) um in the arbiter region.

![Routed top level, top-final-6](runs/tcx_final.png)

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
`tests/cases/` and must see it fail. `make ir-sum` adds the worst static IR drop of both levels per rail, from
sign-off's `ir` runs with 4 mW for each register file, against 3%, and
fails on a bad input (`make ir-sum-bad`). `make gds-layers` compares each
GDS with its database layer by layer. `make signoff` runs all of them after
the sign-off runs of both levels.