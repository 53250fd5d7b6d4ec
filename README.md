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

**The design is not signed off.** Release 1.5 (commit 1aaf892, the layouts
of one `make signoff THREADS=8` in a clean clone of commit 70dbf99, runs
ch-final-18 and top-final-17) gives SIGNOFF PASS at both levels with
`--record`, and `tcx_ch` with `--release`, but one project check fails: the
clock report misses region R in four regions and at six register-file clock
pins (listed in `signoff/pending`). The top's `--release` run, run again to
the end in a new clone of 70dbf99 on the release run's build folder, passed
28 checks (routing, IR drop and goals among them) and failed `levels` (no
partition run was found to have judged the partition's GDS in that clone)
and `record` (the power figure then lacked the partitions); not traced.
Release 1.5 holds the RTL change after release 1.4: every record carries its
payload cut, and one enable rise gives one time slot.

- `tcx_ch`: **SIGNOFF PASS**, 28 passed with `--record` (run ch-final-18),
  29 with `--release`: setup +7.5 ps at SS, hold +4.9 ps at FF.
- `tcx`: **SIGNOFF PASS**, 29 passed with `--record` (run top-final-17),
  `--release` failed on `levels` and `record` in a new clone (above): setup
  +12.5 ps, hold +4.4 ps.
- Project checks of the run: scan shift (12 and 56 chains), four-state and
  latency simulations, flat timing (four runs: function mode SS setup
  +5.0 ps, FF hold +4.2 ps), SLVT share, floorplan checks, IR sum, GDS
  layer counts and the hand-off views (`make handoff`) pass. The clock report (`runs/tcx_clock_SS.rpt`) meets every
  trunk segment T0 to T3, skew, insertion, the rx clocks and the axi_clk
  offset, and misses region R.
- Release 1.4 (commit fd9eb39, layouts of fb0b3bd) is superseded: its RTL
  holds both faults (a repeat record left its cut out, and an enable rise
  could give two time slots). It met every trunk segment and region.

What changed since release 1.4 (run record `runs/release-1.5.rst`): the
record length in `rtl/ch/tcx_ch_encoder.v`, the time-slot request in
`rtl/top/tcx_staging.v`, the bench's decoder and model, and the
`dictionary` and `time_wrap` runs, which fail on the RTL before the change.
CI now runs sign-off's coverage check at both levels.

Region R is missed in four places, each with its cause read from the run
(`signoff/pending`, `runs/release-1.5.rst`): the output region is early (no
pad fitted ahead of its gate within trunk segment T3, and it had no pad chain
below the gate), staging 0 is early (its middle lay within half a pad of
390 ps, and its 31 ps spread leaves the earliest flip-flops outside),
partitions 2 and 3 are late by up to 0.3 ps (their pins routed about 4 ps
later than the ECO round read), and staging 2's register files sit on two
branches 50 ps apart from the clock stage on. The flow's clock ECO now mends
each cause (commits e542097, 24c6342 and f9600b3; run record
`runs/region-r-eco.rst`): a region without a pad chain starts one below its
gate, regions are judged by their earliest and latest flip-flop, a second
ECO round retrims what the first round's routing moved, a new pad splits the
routed net and is read on its wire model, and register-file buffers move to
a buffer-driving net of their tree in reach.

No `make signoff` of f9600b3 has been run, so these figures are scratch
builds, not sign-off: f9600b3's ECO rounds run at the flow's 8 threads on
release 1.5's routed top (runs top-eco-19 to top-final-20) give CLOCK REPORT
PASS on the flow's netlist and extraction, with region R met everywhere
(`runs/tcx_clock_SS_scratch_f9600b3.rpt`; least room 3.0 ps at the
partitions' latest flip-flops). A run of its second round on another first
round (top-final-19) gives CLOCK REPORT PASS and FLAT TIMING PASS on
sign-off's extraction (FF hold +1.9 ps), and sign-off's run on that top
passes every layout check (28 passed, setup +16.8 ps, hold +2.3 ps;
`levels` and `record` fail on the scratch build, which has no partition run
of its own). A `make signoff` of 24c6342 was stopped in the top's route
stage, since its ECO lacks f9600b3's register-file reach; its partition is
byte-identical to release 1.5's and gives SIGNOFF PASS with `--record` (28)
and `--release` (29).

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-18 (70dbf99; `--release` in the same clone) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed (`--record`); `--release`, run again to the end in a new clone of 70dbf99 on the same build folder: SIGNOFF FAIL, 28 passed, `levels` found no partition run that had judged the partition's GDS and `record` then read the top's power alone (170.0 mW) | top-final-17 (70dbf99) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +7.5 ps / +4.9 ps | ch-final-18 |
| Setup SS / hold FF, `tcx` | 0 ps | +12.5 ps / +4.4 ps | top-final-17 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.16% / 1.15% (worst rail) | ch-final-18, top-final-17 |
| IR drop, both levels | at most 3% | 2.16% VDD, 2.26% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 25.1 ps at SS (28.1 ps TT, 29.1 ps FF) | top-final-17 |
| Power, workload | | 67.2 mW a partition, 438.7 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-18, top-final-17 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 61.5 to 61.6 ps each partition, 70.3 ps top, 74.9 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 415.3 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 91.5 / 44.7 and 46.8 / 35.5 to 42.1 / 71.8: met | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | **missed**: output region 361.2 to 385.0 ps (243 early), staging 0 363.6 to 395.0 ps (68 early), partitions 2 and 3 up to 415.2 and 415.3 ps (5 and 7 late); partitions 0 and 1, staging 1 to 3 and the 103 flip-flops without a planned gate met (release 1.5); scratch build of f9600b3's ECO (not a `make signoff`): met, 369.5 to 412.0 ps | `make clock-report`, release run; top-final-20 (f9600b3, scratch) |
| Region segment R, register files | 365 +/- 25 ps | **missed** at six of staging 2's pins (up to 397.6 ps); every other register file met (release 1.5); scratch build of f9600b3's ECO: met, 344.7 to 374.4 ps | `make clock-report`, release run; top-final-20 (f9600b3, scratch) |
| axi_clk against the output region | 0 +/- 25 ps | -3.2 ps | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | function mode SS: setup +5.0 ps, hold +14.2 ps; FF: hold +4.2 ps; scan shift SS and FF: hold +14.2 and +4.2 ps: met | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 6.70% partition, 0.51% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels (coverage 100% of lines, 99.3% and 99.4% of branches) | ch-final-18, top-final-17 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-18, top-final-17 |

`signoff/pending` holds one row, the clock report's region R. Timing of the
top rests on the partition abstract and the register files' typical-only
model, so its figures, and every path through a register file, are
estimates; flat timing runs on both netlists. Power and IR drop count each
register file at 4 mW and are estimates too. The run table `runs/runs.csv`
holds every run, and the records in `runs/` give causes, fixes and figures
before and after: `runs/region-r-eco.rst` (the clock ECO's mend of region R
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
check passes. The release run started at 15:42 UTC and reached the hand-off
step at about 20:50 at the pinned thread counts, beside CI checks in its
first 20 minutes and the `--release` runs of both levels in its last hour.

The routed partition of the release (ch-final-18). Its congestion map from
the router's final grid puts 7,476 of 35,916 bins outside the macros over
100%, peaking at 181% at (7.1, 8.3) um.

![Routed partition, ch-final-18](runs/tcx_ch_final.png)

The routed top of the release (top-final-17). Its congestion map puts 6,559
of 174,424 bins outside the macros over 100%, peaking at 175% at (288.7,
127.9) um.

![Routed top level, top-final-17](runs/tcx_final.png)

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