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

![Placed top level](runs/tcx_placed.png)

The picture is the placed top level (run top-place-6): the four partitions in a
column on the west edge, each partition's four staging macros east of it, the
register block under the north pins and the record output on the east edge.

## Status

Both levels are synthesized and placed at full size on the mission clock.
Nothing is routed, the planned clock trunk is not built, the scan chains are
not stitched and nothing is signed off. The sign-off command's open items
stand in `tb/pending`, which is empty while only the bench checks run.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Bench runs, both levels | BENCH PASS on all 12 | 12 of 12 pass | 05d31f8, CI in a clean clone |
| Sustained throughput (`bench_beats_per_kcycle`) | at least 998 | 999 | 05d31f8, `+test=workload` |
| Largest latency, rx pin to output word, staging empty | 18 cycles from the EB read | 20 from the rx pin (the EB read is not visible at the pins) | 05d31f8, `+test=latency` |
| Mutants caught (all modules, control logic) | at least 26 of 30, 14 of 20 | `tcx` 26 of 30 and 20 of 20, `tcx_ch` 30 of 30 and 19 of 20; the five survivors are explained in `doc/verification.rst` | 05d31f8, CI in a clean clone |
| `tcx_ch` cells at synthesis | planned 26,000, at most 78,000 | 41,191 (45,398 with buffers) | f0cde7d, ch-place-6 |
| `tcx` own cells at synthesis | planned 15,000, at most 45,000 | 20,853 (22,782 with buffers) | f0cde7d, top-place-5 |
| Starting utilization | 53% | 53.0% and 52.9% | f0cde7d, ch-place-6, top-place-5 |
| Outline | twice as wide as tall | 476.28 by 238.14 um | f0cde7d, top-place-5 |
| Channels between partitions | at most 12 um | 8.06 to 8.11 um | f0cde7d, top-place-5 |
| Placed worst setup slack (SS, OCV, scan flops, ideal clocks) | no worse than -50 ps | +8.2 ps (`tcx_ch`), +2.2 ps (`tcx`) | cf7292e, ch-place-7, top-place-6 |
| Sign-off early checks (constraints, taps) | pass | PARTIAL with every run check passing, both levels | f0cde7d, top-place-5 |

Both levels came out larger than planned. The partition's packer (two byte
shifters) and the top's output stage (muxes, which ASAP7 builds from two or
three cells) take most of the excess. The plan's sizes were corrected to the
measured ones rather than cutting function, and the partition is 324 um wide
instead of 210 um. The run table and the run records are in `runs/`.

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
