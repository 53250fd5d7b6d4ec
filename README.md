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

**Release 1.4: commit fd9eb39, the layouts of one `make signoff
THREADS=8` in a clean clone of commit fb0b3bd (runs ch-final-17 and
top-final-15). Both levels are signed off: `tcx_ch` and
`tcx` give SIGNOFF PASS with `--record` and with `--release`. Every project
check of the run passes, the trunk report among them: every trunk segment
(T0 to T3) and region R meet their plan.**

- `tcx_ch`: **SIGNOFF PASS**, 28 passed with `--record` (run ch-final-17),
  29 with `--release`: setup +8.4 ps at SS, hold +5.3 ps at FF.
- `tcx`: **SIGNOFF PASS**, 29 passed with `--record` (run top-final-15),
  30 with `--release`: setup +12.6 ps, hold +2.4 ps.
- Project checks of the run: scan shift (12 and 56 chains), four-state and
  latency simulations, flat timing (four runs), the clock and trunk report
  (`runs/tcx_clock_SS.rpt`), SLVT share, floorplan checks, IR sum, GDS
  layer counts and the hand-off views (`make handoff`) pass.
- Release 1.3 (commit c173b26, layouts of 5bbecf7) is superseded. Against
  it, this release meets T3 (87.4 ps, was 68.5) and region R in the output
  region (368.0 to 399.4 ps, 722 of 2,955 flip-flops were early) and in the
  partitions' ungated flip-flops (32 were early).

What changed since release 1.3 (run record `runs/clock-balance.rst`: the end
of its section on region R on the routed extraction, and its last three
sections):

- The first ECO round retrims the clock regions on the routed extraction:
  the ungated region's pads and the output region's pad ahead of its gate
  (96b6c4e, 4574b67), the branch points and band taps that bring each
  partition's clock pin to region R (95af885, 1e73768), each branch buffer
  sized before any pad, and a pad read with the wire ahead of it
  (eecab48).
- The make signoff of 8332b62, between the two releases, gave SIGNOFF PASS
  at both levels but missed T1 and region R, because its pad was read
  without its wire and its full reroute routed the spine centre's net
  again; that run was not released.

Figures with the least room: T2 up to 42.4 ps (limit 45), T3 87.4 ps (limit
90), and flat hold at FF +1.4 ps (function and scan shift mode). The full
reroute that follows DRT-1231 in the top's first ECO round (at
`u_output.skid_entry0[208]/SE`, in every top build since 96b6c4e) routes the
trunk's untouched nets again, and how it routes them is not under the
flow's control: it gave the spine centre's net 26.8 fF of wire here and
32.7 fF in the 8332b62 run. Commit 3cb1c0b, after this release's run and
not in its layouts, reroutes the stopped pin's net alone first and keeps
every other wire; it was run only on a scratch top, through the detailed
route (`runs/eco-stage.rst`, last section).

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (`--record`), 29 passed (`--release`) | ch-final-17 (fb0b3bd; `--release` in the same clone) |
| `tcx` sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed (`--record`), 30 passed (`--release`) | top-final-15 (fb0b3bd; `--release` in the same clone) |
| Setup SS / hold FF, `tcx_ch` | 0 ps | +8.4 ps / +5.3 ps | ch-final-17 |
| Setup SS / hold FF, `tcx` | 0 ps | +12.6 ps / +2.4 ps | top-final-15 |
| IR drop, `tcx_ch` / `tcx` | at most 1.5% | 1.14% / 1.09% (worst rail) | ch-final-17, top-final-15 |
| IR drop, both levels | at most 3% | 2.21% VDD, 2.18% VSS | `make ir-sum`, release run |
| Port-register clock spread, `tcx` | 50 ps | 12.8 ps at SS (19.2 ps TT, 24.3 ps FF) | top-final-15 |
| Power, workload | | 67.2 mW a partition, 438.9 mW block (register files from Liberty and 4 mW each: an estimate) | ch-final-17, top-final-15 |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 58.6 to 58.7 ps each partition, 61.0 ps top, 61.4 ps block-wide: met | `make clock-report`, release run |
| `core_clk` insertion | at most 595 ps | 410.3 ps | `make clock-report`, release run |
| Trunk T0 / T1 / T2 / T3 | 90, 45, 35, 80 ps +/- 10 | 90.3 / 45.2 to 45.5 / 38.2 to 42.4 / 87.4: met | `make clock-report`, release run |
| Region segment R, flip-flops | 390 +/- 25 ps | partitions' gated flip-flops 368.5 to 410.3 ps, output region 368.0 to 399.4 ps, staging 0 to 3 370.9 to 399.8 ps, the 103 flip-flops without a planned gate 369.1 to 410.3 ps: met | `make clock-report`, release run |
| Region segment R, register files | 365 +/- 25 ps | every pin met (348.9 to 375.1 ps) | `make clock-report`, release run |
| axi_clk against the output region | 0 +/- 25 ps | +1.0 ps | `make clock-report`, release run |
| Flat timing, both modes, SS and FF | 0 ps | function mode SS: setup +6.6 ps, hold +20.9 ps; FF: hold +1.4 ps; scan shift SS and FF: hold +20.9 and +1.4 ps: met | `make flat-timing`, release run |
| Scan shift | every chain | 12 of 12 partition chains, 56 of 56 top chains | `make scan-shift`, release run |
| SLVT share | at most 32% | 5.90% partition, 0.44% top | `make cell-share`, release run |
| Bench, coverage, mutants | pass | pass at both levels | ch-final-17, top-final-15 |
| LVS, DRC, equivalence, crossings | pass | pass at both levels | ch-final-17, top-final-15 |

`signoff/pending` is empty at this release: no item is open. Timing of the
top rests on the partition abstract and the register files' typical-only
model, so its figures, and every path through a register file, are
estimates; flat timing runs on both netlists. Power and IR drop count each
register file at 4 mW and are estimates too. The run table `runs/runs.csv`
holds every run, and the records in `runs/` give causes, fixes and figures
before and after: `runs/clock-balance.rst` (the partition's root split and
balance, its ECO sized alone, T0, T3, the top's region retrim, the trunk
retrim at the first ECO round and this release's trunk report),
`runs/flat-reset-setup.rst` (the flat miss of release 1.2 and its fix),
`runs/route-repair.rst` (repair on global routes and its margin),
`runs/eco-stage.rst` (the ECO rounds, the reroute after DRT-1231 and the
named-net reroute of 3cb1c0b), `runs/clock-region-r.rst` (T0, the axi_clk
offset and region R after release 1.0), `runs/top-output-clock.rst` (the
output region's tree and the port-register spread), `runs/top-ir.rst` (the
partitions' feed point in the IR solver), `runs/clock-skew.rst`,
`runs/scan-ports.rst`, `runs/partition-signoff.rst`, and the excerpts
`runs/tcx_clock_SS.rpt` (trunk report), `runs/tcx_flat_timing.rpt` and the
scan shift reports of the release run.

`make signoff` builds both levels, runs the partition's sign-off beside the
top's build and the top's after it, both with `--record`, then the project's
checks and the hand-off views (`build/handoff`, with a manifest of commit,
sizes and SHA-256), and fails unless both levels give SIGNOFF PASS and every
check passes. The release run took 3 h 54 min (03:39 to 07:33 UTC) at
the pinned thread counts, beside scratch detailed routes of six threads on
the same machine in its first 47 minutes.

The routed partition of the release (ch-final-17). Its congestion map from
the router's final grid puts 7,430 of 35,916 bins outside the macros over
100%, peaking at 187% at (7.7, 44.2) um.

![Routed partition, ch-final-17](runs/tcx_ch_final.png)

The routed top of the release (top-final-15). Its congestion map puts 6,055
of 174,066 bins outside the macros over 100%, peaking at 188% at (289.3,
128.5) um.

![Routed top level, top-final-15](runs/tcx_final.png)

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