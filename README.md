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

**Release 1.2: commit 703f94b, the layouts of one `make signoff THREADS=8`
in a clean clone of commit 72108f6 (runs ch-final-13 and top-final-9). Both
levels are signed off: `tcx_ch` and `tcx` give SIGNOFF PASS with `--record`
and with `--release`.** Two of the project's own checks fail in that run:

- **Flat timing misses setup at SS by 13.3 ps** (76 endpoints, TNS -263.4
  ps), on the core reset from the top's `core_reset` register into
  partition 3's packer registers. Each level meets the path on its own (the
  top's sign-off reads +28.1 ps at `u_ch3/core_rst` against the partition's
  Liberty view), but the view's setup arcs are written without the
  partition's on-chip-variation derate, and the top's reset net takes 440 ps
  where the partition's constraints allow 400 (`runs/flat-reset-setup.rst`).
  Release 1.1 met flat timing (+3.4 ps); this one does not, and a chip that
  times the block flat sees the miss. Not fixed in this release.
- **The trunk report misses T3 and region R** (`runs/tcx_clock_SS.rpt`):
  T3 reads 69.7 ps against 80 +/- 10 (0.3 ps short); region R has 1,295 of
  the output region's 2,955 flip-flops early (351.9 to 394.6 ps), 38 of 103
  ungated top flip-flops outside (350.5 to 400.1 ps), 0 to 10 of each
  partition's 5,295 flip-flops early (361.8 to 405.8 ps) and one of staging
  3's register-file clock pins early (327.7 ps). T0 (91.8 ps), T1, T2, the
  axi_clk offset (+6.4 ps), every skew and insertion limit, the staging
  regions and the partitions' register files meet their plan.

So the job as the requirements define it, both levels signed off, every
check passing and every trunk segment at its latency, is not done.

- `tcx_ch`: **SIGNOFF PASS**, 28 passed with `--record` (run ch-final-13),
  29 with `--release`: setup +8.4 ps at SS, hold +5.3 ps at FF.
- `tcx`: **SIGNOFF PASS**, 29 passed with `--record` (run top-final-9),
  30 with `--release`: setup +5.3 ps, hold +3.5 ps.
- Project checks of the run: scan shift (12 and 56 chains), four-state and
  latency simulations, SLVT share, floorplan checks, IR sum, GDS layer
  counts and the hand-off views (`build/handoff`) pass; `make flat-timing`
  and `make clock-report` fail as above. The flat-timing target stopped at
  its first run (function mode, SS); its other three runs were made in the
  same clone afterwards and pass (worst hold +3.7 ps at FF).
- Release 1.1 (commit e229433, layouts of 862fe60) is superseded. Against
  it, this release meets T0 (118.8 ps before), the axi_clk offset (-29.0 ps
  before) and every partition register file, and brings each partition's
  flip-flops from 388.4-453.0 ps to 361.8-405.8 ps; it loses flat timing.

What changed since release 1.1 (run records `runs/clock-balance.rst`,
`runs/route-repair.rst`, `runs/eco-stage.rst`):

- The partition's tree is balanced on global routes (its gated subtrees
  padded towards the 80th percentile of their means, the ungated root left
  as the clock stage padded it): its flip-flops spread 39.0 ps from its
  `core_clk` pin (215.2 to 254.2 ps), against 62.8 ps in release 1.1.
- The partition's repair on global routes aims at +20 ps, since its routed
  extraction had read 14 to 23 ps below the global-route figure; in this run
  +19.7 ps there and +4.8 ps extracted, leaving its ECO only hold to repair.
- ECO rounds repair setup by sizing alone (clones read free of wire during
  the round), and the full reroute after DRT-1231 runs on the round's own
  guides (on a scratch database -1.4 ps where a new global route gave
  -18.3 ps).
- The top's trunk: the T0 run at three times the width with the LEF's
  wide-wire spacing (the spacing fault of the previous run, top-final-8), an
  SLVT spine-centre buffer, a smaller upper-branch buffer, each trunk
  segment padded to its own plan, a leaf buffer on every ungated load, and
  the staging, ungated and axi_clk regions brought to 390 ps on the routed
  extraction by the top's first ECO round.

Committed since release 1.2 and not yet built through sign-off: the
partition's views take the partition's own derate into their setup and hold
arcs (commit 143274e; on the release's partition `core_rst` takes
32.6 ps, and the top re-timed with that view reads -4.5 ps at
`u_ch3/core_rst` against flat timing's -13.3 ps, `runs/flat-reset-setup.rst`).
A scratch top rebuilt on those views (f1f5203, run top-final-10, not a
release) gave SIGNOFF PASS (29 passed, `signoff run --record` in the scratch
clone) and met flat timing in function mode on the flow's netlists and
extraction (+0.1 ps setup at SS, +5.2 ps hold at FF), and put every
partition's flip-flops inside region R; T3 (68.5 ps), the output region and
the ungated top flip-flops still miss.

Two `make signoff` runs between the releases did not sign off the top:
c87c340 (`drc`, two M4.W.3 markers on the T0 run's even-multiple width,
top-final-7) and 7f8402e (`routing`, one M5 spacing violation at the T0
run, top-final-8; its trunk report is `runs/tcx_clock_SS_top-final-8.rpt`).

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-13 (72108f6; `--release` in the same clone) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed (`--record`), 30 passed (`--release`) | top-final-9 (72108f6; `--release` in the same clone) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +8.4 ps / +5.3 ps | ch-final-13 |
| Setup SS / hold FF, `tcx` | 0 ps | +5.3 ps / +3.5 ps | top-final-9 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.14% / 1.09% (worst rail) | ch-final-13, top-final-9 |
| IR drop, both levels | at most 3% | 2.21% VDD, 2.18% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 24.8 ps | top-final-9 |
| Power, workload | | 67.2 mW a partition, 438.9 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-13, top-final-9 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 58.7 ps each partition, 72.4 ps top, 78.1 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 405.8 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 91.8 / 46.6 to 47.2 / 30.4 to 37.6 / 69.7 (missed by 0.3 ps) | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | staging 0 to 3 met, partition 1 met; 1, 9 and 10 of 5,295 flip-flops early in partitions 0, 2 and 3 (from 361.8 ps), 1,295 of 2,955 early in the output region (from 351.9 ps), 38 of 103 ungated top flip-flops outside (350.5 to 400.1 ps): missed | `make clock-report`, release run |
| Region segment R, register files | 365 +/- 25 ps | every partition pin met (342.1 to 370.6 ps); 1 of 8 in staging 3 early (327.7 ps): missed | `make clock-report`, release run |
| axi_clk against the output region | 0 +/- 25 ps | +6.4 ps | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | function mode at SS: setup -13.3 ps on 76 endpoints (missed), hold +16.5 ps; function mode at FF and scan shift at SS and FF met (worst hold +3.7 ps) | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 5.90% partition, 0.21% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels (top: 100% lines, 99.26% branches, mutants 86.7%, control 100%) | ch-final-13, top-final-9 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-13, top-final-9 |

Each open item has its row in `signoff/pending`. Timing of the top rests on
the partition abstract and the register files' typical-only model, so its
figures, and every path through a register file, are estimates; flat timing
runs on both netlists. The run table `runs/runs.csv` holds every run, and the
records in `runs/` give causes, fixes and figures before and after:
`runs/flat-reset-setup.rst` (the flat miss of this release),
`runs/clock-balance.rst` (the partition's root split and balance, its ECO
sized alone, T0, T3 and the top's region retrim, and the runs of c87c340 and
7f8402e), `runs/route-repair.rst` (repair on global routes and its margin),
`runs/eco-stage.rst` (the ECO rounds and the reroute on their own guides),
`runs/clock-region-r.rst` (T0, the axi_clk offset and region R after release
1.0), `runs/top-output-clock.rst` (the output region's tree and the
port-register spread), `runs/top-ir.rst` (the partitions' feed point in the
IR solver), `runs/clock-skew.rst`, `runs/scan-ports.rst`,
`runs/partition-signoff.rst`, and the excerpts `runs/tcx_clock_SS.rpt`
(trunk report) and `runs/tcx_flat_timing.rpt` of the release run.

`make signoff` builds both levels, runs the partition's sign-off beside the
top's build and the top's after it, both with `--record`, then the project's
checks and the hand-off views (`build/handoff`, with a manifest of commit,
sizes and SHA-256), and fails unless both levels give SIGNOFF PASS and every
check passes. The release run took 4 h 2 min (08:47 to 12:49 UTC) at the
pinned thread counts, beside scratch runs of four threads on the same
machine.

The routed partition of the release (ch-final-13). Its congestion map from
the router's final grid puts 7,430 of 35,916 bins outside the macros over
100%, peaking at 187% at (7.7, 44.2) um.

![Routed partition, ch-final-13](runs/tcx_ch_final.png)

The routed top of the release (top-final-9). Its congestion map puts 6,030
of 174,066 bins outside the macros over 100%, peaking at 180% at (332.0,
93.2) um in the arbiter region.

![Routed top level, top-final-9](runs/tcx_final.png)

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