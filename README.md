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

**Release 1.0: commit a41248d. The partition `tcx_ch` is signed off; the top
`tcx`, and so the block, is not.** Release 1.0 is the layout of that commit's
`make signoff` and its hand-off views, made from the best routed database of
each level.

- `make signoff THREADS=8` ran once in a clean clone with an empty build
  folder, started at commit 7b51521 (partition stages) and fast-forwarded to
  218c8f8 before its top stages; the partition's inputs are the same by
  content at both commits, and no partition stage ran twice. It built both
  levels to GDS with their ECO rounds, ran `signoff run --record` on both,
  every project check and the hand-off views. Commit a41248d changes only
  `signoff/pending`, run records and `runs/signoff.csv` (the `--record`
  figures of that run), and `signoff run --release` ran on it at both levels
  in the same clone.
- `tcx_ch`: **SIGNOFF PASS** with `--record` (run ch-final-8, 28 passed) and
  with `--release` (29 passed).
- `tcx`: **SIGNOFF FAIL** with `--release` (29 passed, failed: gatesim). The
  one open check is gate-level simulation of the final netlist: from one of
  its three random starts, `rec_valid` is high at the second edge of the core
  reset (all 12 tests on that start). Its `--record` run (top-final-5) failed
  the same check and four pending rows that no longer had anything under
  them (hold, IR, port-register spread, levels), since removed. The cause is
  in the RTL (the output register takes its reset only at an edge of the
  gated output clock, whose enable is registered); the fix, gating
  `rec_valid` with the core reset synchronizer's output as was done for the
  AXI handshake outputs, was committed after the release and is not in it.
- Project checks of the release run: scan shift (12 and 56 chains), four-state
  and latency simulations, SLVT share, floorplan checks, IR sum and GDS layer
  counts pass; `make flat-timing` fails on one scan-shift hold hop at FF
  (-1.0 ps) and `make clock-report` on region R inside the partitions, trunk
  T0 and the axi_clk offset (table).

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-8 (218c8f8; `--release` on a41248d) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 passed, failed gatesim (`rec_valid` from one random start) | top-final-5 (218c8f8; `--release` on a41248d) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +0.9 ps / +4.6 ps | ch-final-8 |
| Setup SS / hold FF, `tcx` | 0 ps | +6.8 ps / +4.9 ps | top-final-5 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.14% / 1.09% (worst rail) | ch-final-8, top-final-5 |
| IR drop, both levels | at most 3% | 2.21% VDD, 2.18% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 42.2 ps | top-final-5 |
| Power, workload | | 67.3 mW a partition, 439.1 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-8, top-final-5 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 67.4 ps each partition, 70.6 ps top, 93.6 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 436.8 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 105.5 (missed) / 43.8 to 44.9 / 28.6 to 35.6 / 71.9 | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | output and staging regions met; 327 to 439 of 5,295 flip-flops of each partition late (up to 436.8 ps), 48 of 103 ungated top flip-flops outside: missed | `make clock-report`, release run |
| Region segment R, register files | 365 +/- 25 ps | 1 to 7 of each staging region's 8 clock pins outside: missed | `make clock-report`, release run |
| axi_clk against the output region | 0 +/- 25 ps | -35.3 ps: missed | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | met except -1.0 ps hold at FF in scan shift on one hop, scan_in[47] into u_ch3 | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 7.13% partition, 0.44% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels (top: 100% lines, 99.26% branches, mutants 86.7%, control 100%) | ch-final-8, top-final-5 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-8, top-final-5 |

Each open item has its row in `signoff/pending`. Timing of the top rests on
the partition abstract and the register files' typical-only model, so its
figures, and every path through a register file, are estimates; flat timing
runs on both netlists. The run table `runs/runs.csv` holds every run, and the
records in `runs/` give causes, fixes and figures before and after:
`runs/top-output-clock.rst` (the output region's tree and the port-register
spread), `runs/top-ir.rst` (the partitions' feed point in the IR solver),
`runs/eco-stage.rst`, `runs/clock-skew.rst`, `runs/scan-ports.rst`,
`runs/partition-signoff.rst`, and the excerpts `runs/tcx_clock_SS.rpt`
(trunk report) and `runs/tcx_flat_timing.rpt` of the release run.

What changed the top's result in the release: the output region's clock tree
had put branch buffers beside the staging macros' halo, 60 to 100 um from
their leaves; each tree buffer now stands at the middle of its loads, the
region's root is split in three and its branches are padded to the latest
(port-register spread 71.5 ps to 42.2 ps, top skew within 70.6 ps). The
partitions now stand halfway between a VSS and a VDD M7 strap, the point
where sign-off's solver feeds their current (top IR 1.82% to 1.09%).

`make signoff` builds both levels, runs the partition's sign-off beside the
top's build and the top's after it, both with `--record`, then the project's
checks and the hand-off views (`build/handoff`, with a manifest of commit,
sizes and SHA-256), and fails unless both levels give SIGNOFF PASS. A full run
takes about three hours at the pinned thread counts.

![Routed partition, ch-final-7 (the same layout as ch-final-8)](runs/tcx_ch_final.png)

The routed top of the release (top-final-5). Its congestion map from the
router's final grid puts 6,188 of 174,066 bins outside the macros over 100%,
peaking at 187% at (332.0, 93.2) um in the arbiter region.

![Routed top level, top-final-5](runs/tcx_final.png)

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