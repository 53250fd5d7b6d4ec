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

Milestone work in progress: RTL, testbench, constraints and the flow through
placement. Nothing is routed and nothing is signed off yet. The table below is
kept to what has been run.

| Target | Limit | Result | Commit and run |
|---|---|---|---|
| Bench, both levels | BENCH PASS on every run | not run yet | |
| Sustained throughput (`bench_beats_per_kcycle`) | at least 998 | not run yet | |
| EB read to east output register | at most 18 cycles | not run yet | |
| `tcx_ch` cells | about 26,000 | not run yet | |
| `tcx` own cells | about 15,000 | not run yet | |
| Starting utilization | 53% at each level | not run yet | |
| Placed worst setup slack (SS, OCV, scan flops) | no worse than -50 ps | not run yet | |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts read in place from `$FLOW_HOME`.

## Test

```
make ci
```

runs the checks that CI runs (`.ci/run` calls it).
