#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

import numpy

PERIOD_PS = 10000
CLOCK_TO_Q_PS = 20
LOAD_MARGIN = 200
CLOCK_CYCLES = 256
MIN_COMPARE = 64
SNAPSHOTS = 3


class CheckError(Exception):
    pass


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


def write_netlist(openroad, database, netlist, work, platform):
    script = work / f"{netlist.stem}_write.tcl"
    script.write_text(
        f"read_lef {platform}/lef/asap7_tech_1x_201209.lef\n"
        f"foreach vt {{L R SL}} {{ read_lef {platform}/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef }}\n"
        f"read_lef {platform}/lef/fakeregfile_128x64.lef\n"
        f"read_db {database}\n"
        f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n"
    )
    netlist.unlink(missing_ok=True)
    run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / f"{netlist.stem}_write.log", 600)
    if not netlist.exists():
        raise CheckError(f"openroad wrote no {netlist}")


def split_modules(text):
    return re.findall(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)


# cell models from the kit's liberty
# yosys leaves the clock gate without a function, so its latch is written here. Every flop output gets
# a clock-to-output delay, because the cells are otherwise zero-delay and a flop behind a clock gate or
# tree buffer would see its neighbour's new value at the same edge.
def build_models(platform, models, work):
    libraries = []
    gate_libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
            if not found:
                raise CheckError(f"no {group} {flavour} SS liberty in {platform}")
            libraries.append(found[0])
        sequential = platform / f"lib/NLDM/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib"
        libraries.append(sequential)
        gate_libraries.append(sequential)
    raw = work / "cells_yosys.v"
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {raw}"], work / "cells_yosys.log", 600)

    gates = set()
    for library in gate_libraries:
        gates.update(re.findall(r"cell \((\w+)\)\s*\{[^{}]*clock_gating_integrated_cell\s*:\s*latch_posedge_precontrol", library.read_text()))
    if not gates:
        raise CheckError("no clock gate in the liberty")
    output = ["`timescale 1ps/1ps\n"]
    for name in sorted(gates):
        output.append(
            f"module {name} (CLK, ENA, SE, GCLK);\n"
            "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n  reg enabled;\n\n"
            "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enabled = ENA | SE;\n\n"
            "  assign GCLK = CLK & enabled;\nendmodule\n"
        )
    delayed = set()
    for name, ports, body in split_modules(raw.read_text()):
        if name in gates:
            raise CheckError(f"yosys wrote a model of the clock gate {name}")
        if "always @(posedge" in body:
            body, count = re.subn(r"^(\s*)assign (QN?) = (IQN?);", rf"\1assign #{CLOCK_TO_Q_PS} \2 = \3;", body, flags=re.M)
            if count:
                delayed.add(name)
        output.append(f"module {name}({ports});{body}endmodule\n")
    models.write_text("".join(output))
    return gates | delayed


def read_netlist(netlist):
    modules = {}
    for name, ports, body in split_modules(netlist.read_text()):
        declared = {}
        for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            declared[port] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
        if sorted(port.strip() for port in ports.split(",")) != sorted(declared):
            raise CheckError(f"ports of {name} in {netlist} could not be parsed")
        instances = {}
        for master, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
            instances[instance.lstrip("\\")] = master
        modules[name] = {"ports": declared, "instances": instances}
    return modules


# chains as the stitch step listed them
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        heading = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if heading:
            bit = int(heading.group(1))
            if bit in chains:
                raise CheckError(f"{path}:{number}: chain {bit} listed twice")
            current = chains[bit] = {"clock": heading.group(2), "length": int(heading.group(3)), "flops": []}
        elif re.fullmatch(r"  \S+", line) and current is not None:
            current["flops"].append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for bit, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {bit} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


def write_bench(bench, module, ports, clocks, chains, flops, cycles, snapshots, work):
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if direction != "input":
            signal = "scan_out" if port == "scan_out" else ""
        elif port in clocks:
            signal = f"clocks[{clocks.index(port)}]"
        elif port == "scan_in":
            signal = "scan_in"
        elif port in ("test_mode", "scan_en") or port.endswith("rst_n"):
            signal = f"{width}'b" + "1" * width
        else:
            signal = f"{width}'d0"
        connections.append(f"        .{port}({signal})")
    probes = "".join(f"        $fwrite(snapshot, \"%b\", dut.{scope}\\{name} .QN);\n" for scope, name in flops)
    snapshot_test = " || ".join(f"cycle == {cycle}" for cycle in snapshots)
    bench.write_text(
        "`timescale 1ps/1ps\n\n"
        "module tcx_scan_shift_tb;\n\n"
        f"    localparam PERIOD = {PERIOD_PS};\n"
        f"    localparam CYCLES = {cycles};\n"
        f"    localparam CHAINS = {chains};\n"
        f"    localparam CLOCKS = {len(clocks)};\n\n"
        "    reg [CHAINS-1:0] stimulus [0:CYCLES-1];\n"
        "    reg [CLOCKS-1:0] enables [0:CYCLES-1];\n"
        "    reg [CLOCKS-1:0] clocks = 0;\n"
        "    reg [CHAINS-1:0] scan_in = 0;\n"
        "    wire [CHAINS-1:0] scan_out;\n"
        "    integer cycle;\n"
        "    integer response;\n"
        "    integer snapshot;\n\n"
        f"    {module} dut (\n" + ",\n".join(connections) + "\n    );\n\n"
        "    task write_snapshot;\n    begin\n" + probes + "        $fwrite(snapshot, \"\\n\");\n    end\n    endtask\n\n"
        "    // every cycle applies a bit, samples the outputs, then pulses the enabled clocks\n"
        "    initial begin\n"
        f"        $readmemb(\"{work}/stimulus.txt\", stimulus);\n"
        f"        $readmemb(\"{work}/enables.txt\", enables);\n"
        f"        response = $fopen(\"{work}/response.txt\", \"w\");\n"
        f"        snapshot = $fopen(\"{work}/snapshot.txt\", \"w\");\n"
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin\n"
        "            scan_in = stimulus[cycle];\n"
        "            #(PERIOD / 4);\n"
        "            $fdisplay(response, \"%b\", scan_out);\n"
        f"            if ({snapshot_test})\n"
        "                write_snapshot;\n"
        "            #(PERIOD / 4);\n"
        "            clocks = enables[cycle];\n"
        "            #(PERIOD / 2);\n"
        "            clocks = 0;\n"
        "        end\n"
        "        $fclose(response);\n"
        "        $fclose(snapshot);\n"
        "        $display(\"scan shift: %0d cycles done\", CYCLES);\n"
        "        $finish;\n"
        "    end\n\n"
        "endmodule\n"
    )


def read_values(path, rows, width):
    lines = path.read_text().splitlines() if path.exists() else []
    if len(lines) != rows:
        raise CheckError(f"{path.name} holds {len(lines)} lines, not {rows}")
    values = numpy.zeros((rows, width), dtype=numpy.int8)
    for row, line in enumerate(lines):
        if len(line) != width or set(line) - set("01xzXZ"):
            raise CheckError(f"{path.name} line {row + 1} unparsed")
        values[row] = [{"0": 0, "1": 1}.get(character, 2) for character in line]
    return values


# length and clock of one chain
# The load cycles run every clock, which fixes the length. The clock cycles then run a random set of
# clocks each, and only the chain's own clock explains its output through them.
def measure(applied, seen, enables, clocks, load_cycles):
    matches = []
    inverted = []
    for length in range(0, load_cycles - MIN_COMPARE + 1):
        expected = applied[: load_cycles - length] ^ (length & 1)
        observed = seen[length:load_cycles]
        if numpy.array_equal(observed, expected):
            matches.append(length)
        elif numpy.array_equal(observed, expected ^ 1):
            inverted.append(length)
    if len(matches) > 1:
        return None, None, f"undecided, lengths {matches[:4]} all match"
    if not matches:
        if inverted:
            return None, None, f"inverted wrongly at length {inverted[0]}"
        return None, None, f"broken, no length up to {load_cycles - MIN_COMPARE} matches"
    length = matches[0]
    if length == 0:
        return 0, None, "scan_in wired straight to scan_out"

    owners = []
    for index, clock in enumerate(clocks):
        enabled = enables[:, index].astype(bool)
        captured = applied[enabled]
        shifts = numpy.concatenate(([0], numpy.cumsum(enabled)[:-1]))
        flushed = shifts >= length
        if numpy.array_equal(seen[flushed], captured[shifts[flushed] - length] ^ (length & 1)):
            owners.append(clock)
    if len(owners) > 1:
        return length, None, f"clock undecided between {' '.join(owners)}"
    if not owners:
        return length, None, "no single clock shifts it"
    return length, owners[0], None


# every listed flop must hold the bit that its place in the chain gives
def check_order(applied, snapshot, snapshots, columns, names):
    for row, cycle in enumerate(snapshots):
        for place, column in enumerate(columns, 1):
            if place > cycle:
                break
            if snapshot[row, column] != applied[cycle - place] ^ (place & 1):
                return f"flop {place} ({names[place - 1]}) out of the listed order"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--block", help="module name of the hardened partition")
    parser.add_argument("--block-db", type=pathlib.Path)
    parser.add_argument("--block-netlist", type=pathlib.Path)
    parser.add_argument("--block-chains", type=pathlib.Path)
    parser.add_argument("--instance", action="append", default=[], help="INSTANCE:FIRST_BIT[:BLOCK_CLOCK=CLOCK]...")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=800)
    parser.add_argument("--macro-model", type=pathlib.Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--platform", type=pathlib.Path, default=pathlib.Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    started = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_shift.rpt").unlink(missing_ok=True)

    # netlists
    levels = [(arguments.level, arguments.db, arguments.netlist)]
    if arguments.block:
        levels.append((arguments.block, arguments.block_db, arguments.block_netlist))
    netlists = []
    for module, database, given in levels:
        if bool(database) == bool(given):
            raise CheckError(f"give {module} either a database or a netlist")
        netlist = given.resolve() if given else work / f"{module}.v"
        if database:
            write_netlist(arguments.openroad, database.resolve(), netlist, work, arguments.platform)
        if not netlist.exists():
            raise CheckError(f"no netlist {netlist}")
        netlists.append(netlist)
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    for module, database, given in levels:
        if module not in modules:
            raise CheckError(f"no module {module} in the netlists")

    # expected chains, with each flop as a scope and a name
    expected = {}
    for bit, chain in read_chains(arguments.chains).items():
        expected[bit] = dict(chain, where="own", flops=[("", name) for name in chain["flops"]])
    scopes = {"": arguments.level}
    if arguments.block:
        if not arguments.block_chains or not arguments.instance:
            raise CheckError("a block needs --block-chains and --instance")
        block_chains = read_chains(arguments.block_chains)
        for item in arguments.instance:
            instance, first, *renames = item.split(":")
            renamed = dict(rename.split("=", 1) for rename in renames)
            scopes[f"{instance}."] = arguments.block
            if modules[arguments.level]["instances"].get(instance) != arguments.block:
                raise CheckError(f"{arguments.level} has no instance {instance} of {arguments.block}")
            for bit, chain in block_chains.items():
                if int(first) + bit in expected:
                    raise CheckError(f"scan bit {int(first) + bit} is claimed twice")
                expected[int(first) + bit] = dict(
                    chain, clock=renamed.get(chain["clock"], chain["clock"]), where=f"{instance} {bit}",
                    flops=[(f"{instance}.", name) for name in chain["flops"]])
        placed = list(modules[arguments.level]["instances"].values()).count(arguments.block)
        if placed != len(arguments.instance):
            raise CheckError(f"{arguments.level} holds {placed} instances of {arguments.block}, not {len(arguments.instance)}")

    ports = modules[arguments.level]["ports"]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", *arguments.clocks):
        if port not in ports:
            raise CheckError(f"{arguments.level} has no port {port}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        raise CheckError("scan_in and scan_out differ in width")
    if sorted(expected) != list(range(chains)):
        raise CheckError(f"the chain reports give bits {sorted(expected)}, the ports 0 to {chains - 1}")

    # every scan flop is listed once
    scan_flops = set()
    for scope, module in scopes.items():
        scan_flops.update((scope, name) for name, master in modules[module]["instances"].items() if master.startswith("SDFH"))
    listed = [flop for bit in sorted(expected) for flop in expected[bit]["flops"]]
    unlisted = scan_flops - set(listed)
    unknown = set(listed) - scan_flops
    if len(listed) != len(set(listed)) or unlisted or unknown:
        raise CheckError(f"{len(listed)} listed flops against {len(scan_flops)} scan flops in the netlists, "
                         f"{len(unlisted)} unlisted, {len(unknown)} not scan flops, {len(listed) - len(set(listed))} listed twice")

    # models
    models = work / "cells.v"
    modelled = build_models(arguments.platform, models, work)
    sequential = {master for module in modules.values() for master in module["instances"].values()
                  if re.match(r"(SDF|DFF|ASYNC|ICG|DHL|DLL)", master)}
    if sequential - modelled:
        raise CheckError(f"no delayed model for {' '.join(sorted(sequential - modelled))}")

    # stimulus
    load_cycles = arguments.limit + LOAD_MARGIN
    cycles = load_cycles + CLOCK_CYCLES
    snapshots = list(range(load_cycles - SNAPSHOTS, load_cycles))
    generator = random.Random(arguments.seed)
    stimulus = numpy.array([[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)], dtype=numpy.int8)
    enables = numpy.ones((cycles, len(arguments.clocks)), dtype=numpy.int8)
    enables[load_cycles:] = [[generator.getrandbits(1) for _ in arguments.clocks] for _ in range(CLOCK_CYCLES)]
    for first in range(len(arguments.clocks)):
        for second in range(first + 1, len(arguments.clocks)):
            if numpy.array_equal(enables[load_cycles:, first], enables[load_cycles:, second]):
                raise CheckError("two clocks got the same enables, change --seed")
    (work / "stimulus.txt").write_text("".join("".join(map(str, row[::-1])) + "\n" for row in stimulus))
    (work / "enables.txt").write_text("".join("".join(map(str, row[::-1])) + "\n" for row in enables))

    # simulation
    bench = work / "tcx_scan_shift_tb.sv"
    write_bench(bench, arguments.level, ports, arguments.clocks, chains, listed, cycles, snapshots, work)
    for name in ("response.txt", "snapshot.txt", "vvp.log"):
        (work / name).unlink(missing_ok=True)
    sources = [bench, models, arguments.macro_model.resolve(), *netlists]
    compile_time = run(["iverilog", "-g2012", "-s", "tcx_scan_shift_tb", "-o", str(work / "scan_shift.vvp"), *map(str, sources)],
                       work / "iverilog.log", arguments.timeout)
    simulate_time = run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "vvp.log", arguments.timeout)
    if f"scan shift: {cycles} cycles done" not in (work / "vvp.log").read_text():
        raise CheckError("the simulation did not finish, see vvp.log")
    response = read_values(work / "response.txt", cycles, chains)[:, ::-1]
    snapshot = read_values(work / "snapshot.txt", len(snapshots), len(listed))

    # results
    report = [f"scan shift of {arguments.level}: {chains} chains, {len(listed)} scan flops, "
              f"{cycles} cycles at {PERIOD_PS / 1000:g} ns, limit {arguments.limit}", ""]
    report.append(f"{'bit':>4}  {'chain':<9}  {'clock':<9}  {'measured clock':<14}  {'measured':>8}  {'expected':>8}  result")
    failed = 0
    column = 0
    for bit in range(chains):
        chain = expected[bit]
        columns = list(range(column, column + chain["length"]))
        column += chain["length"]
        length, clock, problem = measure(stimulus[:, bit], response[:, bit], enables, arguments.clocks, load_cycles)
        if problem is None and length > arguments.limit:
            problem = f"longer than the limit of {arguments.limit}"
        if problem is None and length != chain["length"]:
            problem = "length differs from the chain report"
        if problem is None and clock != chain["clock"]:
            problem = "clock differs from the chain report"
        if problem is None:
            problem = check_order(stimulus[:, bit], snapshot, snapshots, columns, [name for scope, name in chain["flops"]])
        if problem is not None and length is None:
            unknown = int(numpy.count_nonzero(response[chain["length"]:load_cycles, bit] > 1))
            if unknown:
                problem += f", {unknown} unknown bits after {chain['length']} shifts"
        failed += problem is not None
        measured = "-" if length is None else str(length)
        report.append(f"{bit:>4}  {chain['where']:<9}  {chain['clock']:<9}  {clock or '-':<14}  {measured:>8}  "
                      f"{chain['length']:>8}  {problem or 'pass'}")
    report.append("")
    report.append(f"compile {compile_time:.0f} s, simulation {simulate_time:.0f} s, total {time.time() - started:.0f} s")
    report.append(f"scan shift {arguments.level}: " + ("PASS" if failed == 0 else f"FAIL, {failed} of {chains} chains"))
    text = "\n".join(report) + "\n"
    (work / "scan_shift.rpt").write_text(text)
    print(text, end="")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"scan shift: FAIL: {error}")
        sys.exit(1)
