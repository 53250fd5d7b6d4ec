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

Neither level is signed off. The last full sign-off of both levels is that
of the closure pass (layouts of commit 9fa7431, `signoff run --record` on
each), summarized below. The work after it rebuilt both levels in scratch
builds without a full sign-off run, and its results are in the second table.

| Target | Limit | Result, layouts of commit 9fa7431 |
|---|---|---|
| `tcx_ch` sign-off | SIGNOFF PASS | 26 checks pass (lvs, drc, ir 1.14%, gatesim, equiv, mutants among them); open: slack -4.9 ps setup SS, -6.4 ps hold FF; electrical 0.345 ns slew on 14 pins |
| `tcx` sign-off | SIGNOFF PASS | 17 checks pass, and gatesim, equiv, rtl, macros, grid, power, lvs and clocks now pass too; open: ir 2.04%, slack -99.6 ps (rx scan outputs), -32.3 ps setup, -2.9 ps hold; electrical 0.709 ns on clock-gate test inputs; levels |
| Bench, coverage, mutants, both levels | pass | pass (RTL of commit 1399d25, bench of 72e4ea5) |
| Gate-level runs, both levels | pass | 24 of 24 at each level |
| Scan shift, every chain | pass | 12 of 12 (partition), 56 of 56 (top) |
| Trunk T0 to T3 | 90, 45, 35, 80 ps +/- 10 | 92.4, 45.5 to 51.7, 32.8 to 35.7, 71.8: pass (`make clock-report`) |
| `core_clk` insertion | at most 595 ps | 482.1 ps |
| `core_clk` skew | 80 ps a level, 100 ps block-wide | 83.8 partition, 84.3 top, 110.7 block-wide: miss (sign-off's own figures 77.2 and 78.3 ps) |
| Region segment R | 390 +/- 25 ps | miss on most partition flip-flops (392 to 482 ps) |
| Flat timing, function SS | 0 | -37.0 ps setup; scan-mode runs not completed in this pass |
| IR drop, both levels | at most 3% | 3.17% VDD, 3.10% VSS: miss (`make ir-sum`) |
| SLVT share | at most 32% | 4.04% (partition), 0.51% (top) |
| Floorplan and scan checks | pass | pass at both levels |

| Run (commit) | What changed | Result |
|---|---|---|
| ch-eco-1 (flow of e6965a6 before its slew margin) | partition with scan pins at chain ends; ECO round with a full reroute after DRT-1231 | routed -72.0 ps SS to +11.4 ps, FF hold +5.0 ps, no router violations; `signoff run` without `--record`: slack passes (+3.0 ps setup, +5.0 ps hold), open: 8 pins at 0.329 ns slew, one clock leaf at 109.7 ps slew at TT |
| ch-route-5, ch-final-3 (e6965a6) | scan-hop buffers, register-file taps up to 80 um with delay buffers | +5.1 ps at global route; the ECO reroute left 196 router violations and was dropped, so -5.1 ps SS; register files 56 to 71 ps ahead and flip-flops 16 ps later (rejected, ba703a2) |
| ch-route-6, ch-final-4 (uncommitted) | leaves split across macro gaps | extracted flip-flop spread 245 to 343 ps, ECO dropped (80 violations), -11.0 ps (rejected) |
| top-route-4, top-final-3 (e6965a6) | M7 straps every 5.4 um, staging macros on strap pairs, test_mode repaired at placement, ECO round | ECO routed clean; -231.0 ps SS on partition scan inputs reached over the partitions (runs/scan-ports.rst); `signoff --only ir,electrical`: clock-gate test-mode slew cleared, one repeater at 0.357 ns; IR 0.98% VDD and 0.92% VSS against 1.5% (was 2.04% and 2.02%) |
| ch-place-10, ch-clock-3, ch-route-7 (2e9e90a, 2132a61) | partition chains end at its west (rx) and east (core) edges; leaves across register files cut (12); SLVT partition tree | placement +11.8 ps; clock stage +9.7 ps, hold +6.1 ps, flip-flops 209.8 to 236.7 ps estimated; routed -25.6 ps SS at global route, extracted flip-flops 228.3 to 293.5 ps (65 ps spread, no gap-leaf tail), about 25 ps late from a root-net detour (runs/clock-skew.rst) |
| ch-eco-2 (6148978), ch-eco-3 (b5699af), ch-eco-4 (b316319, scratch) | full reroute after DRT-1231 from a new global route; rows filled; then the reroute in a session of its own | ch-eco-2 and ch-eco-3 left 367 router violations each and were dropped; the same placement rerouted in a fresh session routed clean (runs/eco-stage.rst). `signoff run` without `--record` on that layout (ch-final-6): clocks, lvs, equiv, macros and the rest pass; open: slack -6.2 ps setup SS (3 endpoints), -6.8 ps hold FF (18 endpoints), electrical 17 pins at 0.342 ns, since the full reroute moved the wires that the round had repaired |
| top scratch build (b5699af flow, partition views of ch-route-7) | top against the new partition pins | placement +5.5 ps, clock stage +11.6 ps, hold +4.8 ps; partition scan inputs +5.1 ps worst (was -520.3 ps), scan outputs +173.2 ps worst (runs/scan-ports.rst); not routed at this status |

Each open item has its row in `signoff/pending`. The partition's scan chains
now end at the edges that the top reaches from its own logic, which cleared the
top's scan-port misses at placement and clock stage. The partition's ECO round
now routes clean, but a full reroute after DRT-1231 moves the wires that the
round repaired, so the partition needs a second round on the rerouted wires
before its slack and slew can pass. Both levels still stand on their last
signed-off figures above. `make signoff` builds both levels,
runs sign-off with `--record` on each, the project's checks and the hand-off
views, and fails unless both levels give SIGNOFF PASS. Its level steps did
nothing before commit 8e37feb (make applies no pattern rule to a phony
target), so no earlier `make signoff` result stands.

![Routed top level](runs/tcx_final.png)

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
`make gds-layers` compares each GDS with its database layer by layer.