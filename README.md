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

**Both levels are signed off.** Release 1.6 (commit 78de549, the layouts of one
`make signoff THREADS=8` in a clean clone of commit 05ad3f9, runs ch-final-20
and top-final-21) gives SIGNOFF PASS at both levels with `--record` and with
`--release` in the same clone, and every project check passes, the clock
report with every trunk segment T0 to T3 and region R within plan among
them.

- `tcx_ch`: **SIGNOFF PASS**, 28 passed with `--record` (run ch-final-20),
  29 with `--release`: setup +7.5 ps at SS, hold +4.9 ps at FF.
- `tcx`: **SIGNOFF PASS**, 29 passed with `--record` (run top-final-21),
  30 with `--release`: setup +16.8 ps, hold +5.0 ps.
- Project checks of the run: scan shift (12 and 56 chains), four-state and
  latency simulations, flat timing (four runs: function mode SS setup
  +7.4 ps, FF hold +4.3 ps), the clock report (`runs/tcx_clock_SS.rpt`),
  SLVT share, floorplan checks, IR sum, GDS layer counts and the hand-off
  views (`make handoff`) pass.
- Release 1.5 (layouts of 70dbf99) is superseded: it missed region R in four
  places. Release 1.6 has the same RTL, constraints and partition layout;
  the top's clock ECO changed (run records `runs/region-r-eco.rst` and
  `runs/release-1.6.rst`).

The top's clock ECO starts a pad chain below a region gate that has none,
judges each region by its earliest and latest flip-flop against the window,
splits a routed net for a new pad and reads the pad on the net's wire model,
moves register-file clock buffers onto a buffer-driving net of their own
tree in reach, and runs a second round on the first round's wires that opens
only for what lies outside its window (commits e542097, 24c6342 and
f9600b3). No ECO script or metal patch outside the flow was made for this
release.

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-20 (05ad3f9; `--release` in the same clone) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed (`--record`), 30 passed (`--release`) | top-final-21 (05ad3f9; `--release` in the same clone) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +7.5 ps / +4.9 ps | ch-final-20 |
| Setup SS / hold FF, `tcx` | 0 ps | +16.8 ps / +5.0 ps | top-final-21 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.16% / 1.15% (worst rail) | ch-final-20, top-final-21 |
| IR drop, both levels | at most 3% | 2.16% VDD, 2.26% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 18.6 ps at SS (17.1 ps TT, 20.2 ps FF) | top-final-21 |
| Power, workload | | 67.2 mW a partition, 438.7 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-20, top-final-21 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 61.5 to 61.6 ps each partition, 66.4 ps top, 67.3 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 412.0 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 91.5 / 44.3 and 47.2 / 35.3 to 39.1 / 72.2: met | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | 369.5 to 412.0 ps in every region: met (partitions 369.5 to 412.0, output region 383.0 to 407.3, staging 370.7 to 411.1, the 103 without a planned gate 369.5 to 409.9) | `make clock-report`, release run |
| Region segment R, register files | 365 +/- 25 ps | 344.7 to 374.4 ps: met | `make clock-report`, release run |
| axi_clk against the output region | 0 +/- 25 ps | +1.2 ps | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | function mode SS: setup +7.4 ps, hold +20.1 ps; FF: hold +4.3 ps; scan shift SS and FF: hold +20.1 and +4.3 ps: met | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 6.70% partition, 0.43% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels (coverage 100% of lines, 99.3% and 99.4% of branches) | ch-final-20, top-final-21 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-20, top-final-21 |

`signoff/pending` holds no row. Timing of the
top rests on the partition abstract and the register files' typical-only
model, so its figures, and every path through a register file, are
estimates; flat timing runs on both netlists. Power and IR drop count each
register file at 4 mW and are estimates too. The run table `runs/runs.csv`
holds every run, and the records in `runs/` give causes, fixes and figures
before and after: `runs/release-1.6.rst` (the release run and its trunk
report), `runs/region-r-eco.rst` (the clock ECO's mend of region R
and its scratch rounds), `runs/release-1.5.rst` (the RTL change after
release 1.4, its layout run and its region R misses), `runs/clock-balance.rst` (the partition's root split and
balance, its ECO sized alone, T0, T3, the top's region retrim, the trunk
retrim at the first ECO round and release 1.4's trunk report),
`runs/flat-reset-setup.rst` (the flat miss of release 1.2 and its fix),
`runs/route-repair.rst` (repair on global routes and its margin),
`runs/eco-stage.rst` (the ECO rounds, the reroute after DRT-1231 and the
named-net reroute of 3cb1c0b), `runs/clock-region-r.rst` (T0, the axi_clk
offset and region R after release 1.0), `runs/top-output-clock.rst` (the
output region's tree and the port-register spread), `runs/top-ir.rst` (the
partitions' feed point in the IR solver), `runs/clock-skew.rst`,
`runs/scan-ports.rst`, `runs/partition-signoff.rst`, and the excerpts
`runs/tcx_clock_SS.rpt` (trunk report), `runs/tcx_flat_timing.rpt`,
`runs/tcx_ch_capture_hold.rpt` (`make capture-hold`) and the scan shift
reports of the release run.

`make signoff` builds both levels, runs the partition's sign-off beside the
top's build and the top's after it, both with `--record`, then the project's
checks and the hand-off views (`build/handoff`, with a manifest of commit,
sizes and SHA-256), and fails unless both levels give SIGNOFF PASS and every
check passes. The release run started at 05:42 UTC with an empty build
folder and reached the hand-off step at about 11:36 at the pinned thread
counts, beside the `--release` runs of both levels (the partition's at 3
threads during the top's build, the top's at 6 threads beside its
`--record` run).

The routed partition of the release (ch-final-20). Its congestion map from
the router's final grid puts 7,476 of 35,916 bins outside the macros over
100%, peaking at 181% at (7.1, 8.3) um.

![Routed partition, ch-final-20](runs/tcx_ch_final.png)

The routed top of the release (top-final-21). Its congestion map puts 6,550
of 174,424 bins outside the macros over 100%, peaking at 175% at (288.7,
127.9) um.

![Routed top level, top-final-21](runs/tcx_final.png)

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
bench, mutants and coverage at both levels, the partition through placement with its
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