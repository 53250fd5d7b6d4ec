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

**Release 1.3: commit c173b26, the layouts of one `make signoff
THREADS=8` in a clean clone of commit 5bbecf7 (runs ch-final-14 and
top-final-11). Both levels are signed off: `tcx_ch` and `tcx` give
SIGNOFF PASS with `--record` and with `--release`. Flat timing now passes in both modes at SS and FF. One project check fails: the
trunk report misses T3 and region R, so the job as the requirements define
it (every trunk segment at its latency) is not done.**

- **The trunk report misses T3 and region R** (`runs/tcx_clock_SS.rpt`): T3
  reads 68.5 ps against 80 +/- 10; in region R 722 of the output region's
  2,955 flip-flops are early (353.7 to 389.3 ps) and so are the eight
  ungated flip-flops of each partition (355.4 to 357.6 ps). T0 (93.5 ps),
  T1, T2, the axi_clk offset (+4.4 ps), every skew and insertion limit, the
  partitions' gated flip-flops (366.7 to 407.7 ps), the staging regions, the
  top's 71 ungated flip-flops and every register file meet their plan. Both
  groups are balanced on the placement estimate; fixes that retrim them on
  the routed extraction are committed (96b6c4e, 4574b67) and a scratch
  build of them met T3 (88.1 ps), the output region and the upper
  partitions' ungated flip-flops, but routing put partitions 2 and 3 12 ps
  earlier there (see below). Not in this release.
- The hand-off step of the release run stopped at the top's Liberty view
  (the derate-loss step picked a clock that sign-off's constraints refuse
  for `scan_en`); fixed in 7d6f58a, and the hand-off views were then
  written in the release clone with that one file taken from 7d6f58a
  (`build/handoff/manifest.txt` says "with local changes";
  `doc/integration.rst`).

- `tcx_ch`: **SIGNOFF PASS**, 28 passed with `--record` (run ch-final-14),
  29 with `--release`: setup +8.4 ps at SS, hold +5.3 ps at FF.
- `tcx`: **SIGNOFF PASS**, 29 passed with `--record` (run top-final-11),
  30 with `--release`: setup +4.1 ps, hold +5.4 ps.
- Project checks of the run: scan shift (12 and 56 chains), four-state and
  latency simulations, flat timing (four runs), SLVT share, floorplan
  checks, IR sum and GDS layer counts pass; `make clock-report` fails as
  above; `make handoff` failed as above and passed once re-run.
- Release 1.2 (commit 703f94b, layouts of 72108f6) is superseded. Against
  it, this release meets flat timing (-13.3 ps before, +0.1 ps now), every
  register file (one staging 3 pin at 327.7 ps before) and the top's
  ungated flip-flops (38 outside before), and its hand-off Liberty views
  carry the block's derate on their input checks.

What changed since release 1.2 (run records `runs/flat-reset-setup.rst`,
`runs/clock-balance.rst`):

- The partition's timing views, which the top reads, and every hand-off
  Liberty view add to each input's setup and hold arcs what the level's
  5% derate costs that input (`write_timing_model` leaves the derate out):
  up to 32.6 ps setup and 27.2 ps hold on the partition's inputs, up to
  35.9 ps and 34.4 ps on the block's. The top's repair then closes the
  partition-boundary paths that flat timing missed.

After release 1.3, one more `make signoff THREADS=8` ran in a clean clone of
commit 8332b62, which holds the clock fixes 96b6c4e, 4574b67, 95af885 and
1e73768 (runs ch-final-16 and top-final-13; `runs/clock-balance.rst`, last
section). Both levels gave SIGNOFF PASS with `--record` (`tcx_ch` 28
passed, setup +8.4 ps, hold +5.3 ps, and 29 with `--release`; `tcx` 29
passed, setup +19.9 ps, hold +2.0 ps), flat timing passed (function mode SS
setup +8.3 ps, FF hold +2.0 ps) and so did every other project check but
the trunk report. That report met T3 (89.5 ps) and the output region, but
missed T1 (56.2 and 69.2 ps against 45 +/- 10) and region R in all four
partitions (late, up to 429.3 ps) and in staging 2 and 3, which is worse
than release 1.3, so it was not released. The cause: the ECO's pad ahead of
the lower branch buffer was read without the wire ahead of it (+12.1 ps
read, +29.7 ps routed), and the full reroute after DRT-1231 routed the
spine centre's net again (T1 to the upper branch 47.1 to 56.2 ps). The fix
committed after that run (eecab48: pads read with their input wire, branch
and tap buffers sized before any pad is added; its third part, clock nets
kept through the full reroute, left 36 M5 spacing errors at sign-off and
is taken out again) was run only as a scratch ECO on that run's routed top (runs
top-eco-13 to top-final-14, flow netlists and extraction): `make
clock-report` passed there, with every trunk segment
and region inside (T1 45.8 and 45.5 ps, T3 88.1 ps, partitions 371.5 to
413.7 ps; `runs/tcx_clock_SS_scratch_eecab48.rpt`), and flat timing in
function mode passed (SS setup +8.3 ps, FF hold +1.2 ps). `signoff run
--record` on that scratch top gave SIGNOFF FAIL: routing (36 M5 spacing
errors between signal wires and the kept wire of `trunk_root_net`) and
levels (the scratch clone held no sign-off run of the partition); setup
+18.3 ps and hold +2.1 ps passed. The committed flow without the kept
clock wires has not been through a `make signoff` from a clean clone.

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-14 (5bbecf7; `--release` in the same clone) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed (`--record`), 30 passed (`--release`) | top-final-11 (5bbecf7; `--release` in the same clone) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +8.4 ps / +5.3 ps | ch-final-14 |
| Setup SS / hold FF, `tcx` | 0 ps | +4.1 ps / +5.4 ps | top-final-11 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.14% / 1.09% (worst rail) | ch-final-14, top-final-11 |
| IR drop, both levels | at most 3% | 2.21% VDD, 2.18% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 20.4 ps | top-final-11 |
| Power, workload | | 67.2 mW a partition, 438.9 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-14, top-final-11 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 58.7 ps each partition, 63.1 ps top, 63.1 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 408.7 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 93.5 / 48.0 to 48.6 / 32.2 to 36.4 / 68.5 (missed by 1.5 ps) | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | partitions' gated flip-flops (366.7 to 407.7 ps), staging 0 to 3 and the top's ungated flip-flops met; 722 of 2,955 early in the output region (from 353.7 ps) and the 32 ungated partition flip-flops early (355.4 to 357.6 ps): missed | `make clock-report`, release run |
| Region segment R, register files | 365 +/- 25 ps | every pin met (345.6 to 372.5 ps) | `make clock-report`, release run |
| axi_clk against the output region | 0 +/- 25 ps | +4.4 ps | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | function mode SS: setup +0.1 ps, hold +15.2 ps; FF: hold +5.2 ps; scan shift SS and FF: hold +15.2 and +5.2 ps: met | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 5.90% partition, 0.30% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels | ch-final-14, top-final-11 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-14, top-final-11 |

Each open item has its row in `signoff/pending`. Timing of the top rests on
the partition abstract and the register files' typical-only model, so its
figures, and every path through a register file, are estimates; flat timing
runs on both netlists. The run table `runs/runs.csv` holds every run, and the
records in `runs/` give causes, fixes and figures before and after:
`runs/flat-reset-setup.rst` (the flat miss of release 1.2, its fix and this
release's flat timing), `runs/clock-balance.rst` (the partition's root split
and balance, its ECO sized alone, T0, T3, the top's region retrim, and the
scratch build of the ungated and output-region retrim),
`runs/route-repair.rst` (repair on global routes and its margin),
`runs/eco-stage.rst` (the ECO rounds and the reroute on their own guides),
`runs/clock-region-r.rst` (T0, the axi_clk offset and region R after release
1.0), `runs/top-output-clock.rst` (the output region's tree and the
port-register spread), `runs/top-ir.rst` (the partitions' feed point in the
IR solver), `runs/clock-skew.rst`, `runs/scan-ports.rst`,
`runs/partition-signoff.rst`, and the excerpts `runs/tcx_clock_SS.rpt`
(trunk report), `runs/tcx_flat_timing.rpt` and the scan shift reports of the
release run.

`make signoff` builds both levels, runs the partition's sign-off beside the
top's build and the top's after it, both with `--record`, then the project's
checks and the hand-off views (`build/handoff`, with a manifest of commit,
sizes and SHA-256), and fails unless both levels give SIGNOFF PASS and every
check passes. The release run took 4 h 13 min (16:26 to 20:39 UTC) at the
pinned thread counts, beside scratch runs of four and eight threads on the
same machine.

The routed partition of the release (ch-final-14, the same layout as release
1.2's). Its congestion map from the router's final grid puts 7,430 of 35,916
bins outside the macros over 100%, peaking at 187% at (7.7, 44.2) um.

![Routed partition, ch-final-14](runs/tcx_ch_final.png)

The routed top of the release (top-final-11). Its congestion map puts 6,113
of 174,066 bins outside the macros over 100%, peaking at 181% at (332.0,
93.2) um in the arbiter region.

![Routed top level, top-final-11](runs/tcx_final.png)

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