#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ODB_TIMEOUT_S = 3600


class CountError(Exception):
    pass


# layer map and lef files of the klayout technology
def read_technology(lyt_path, def_dir):
    root = ElementTree.parse(lyt_path).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise CountError(f"{lyt_path}: no lefdef reader options")
    layer_map = {}
    for entry in re.findall(r"'([^']+)'", lefdef.findtext("layer-map", "")):
        name, _, target = entry.partition(":")
        layer, _, datatype = target.strip().partition("/")
        layer_map[name.strip()] = (int(layer), int(datatype))

    # metal and cut layers from the connectivity, as M1,V1,M2
    metals, cuts = [], []
    for connection in root.iter("connection"):
        below, via, above = [part.strip() for part in connection.text.split(",")]
        if below.startswith("M") and above.startswith("M"):
            for name in (below, above):
                if name not in metals:
                    metals.append(name)
            cuts.append(via)
    if not metals:
        raise CountError(f"{lyt_path}: no metal connections")

    lef_files = [(def_dir / element.text).resolve() for element in lefdef.iter("lef-files")]
    return layer_map, metals, cuts, lef_files


# the cut layer of every via that the lef files define
def read_lef_vias(lef_files, cuts):
    vias = {}
    for path in lef_files:
        if not path.is_file():
            raise CountError(f"lef file not found: {path}")
        current = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
            elif current and words[:1] == ["END"]:
                current = None
            elif current and len(words) >= 2 and words[0] == "LAYER" and words[1] in cuts:
                vias[current] = words[1]
    return vias


def lines_until(lines, end):
    for line in lines:
        if line.strip().startswith(end):
            return
        yield line
    raise CountError(f"no {end}")


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer).split()
            buffer = []
    if buffer:
        raise CountError("unterminated statement at the end of a section")


# one routing path: LAYER [width] [+ SHAPE x] points, patches and vias, up to the next NEW, + or ;
def count_path(tokens, index, special, vias, metals, counts):
    layer = tokens[index]
    if layer not in metals:
        raise CountError(f"routing on unknown layer {layer}")
    index += 1
    if special and tokens[index].lstrip("-").isdigit():
        index += 1
    has_point = False
    has_via = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            # a wire that goes on past a via changes layer, which this count does not follow
            if has_via:
                raise CountError(f"net {tokens[1]} routes on past a via")
            if has_point:
                counts[layer] += 1
            has_point = True
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            index = tokens.index(")", index) + 1
        elif token == "RECT":
            counts[layer] += 1
            index = tokens.index(")", index) + 1
        elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif token in ("MASK", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("NEW", "+", ";"):
            return index
        elif token in vias:
            repeat = 1
            index += 1
            if tokens[index] in ORIENTATIONS:
                index += 1
            if tokens[index] == "DO":
                repeat = int(tokens[index + 1]) * int(tokens[index + 3])
                index += 7
            counts[vias[token]] += repeat
            has_via = True
        else:
            raise CountError(f"unread routing token {token!r} in net {tokens[1]}")
    raise CountError(f"net {tokens[1]} has no closing semicolon")


def count_net(tokens, special, vias, metals, counts):
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ROUTE_KEYWORDS:
            index = count_path(tokens, index + 2, special, vias, metals, counts)
        elif token == "NEW":
            index = count_path(tokens, index + 1, special, vias, metals, counts)
        elif special and token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            counts[tokens[index + 2]] += 1
            index += 3
        else:
            index += 1


def count_def(def_path, lef_vias, metals, cuts):
    counts = collections.Counter()
    vias = dict(lef_vias)
    design = None
    with open(def_path, errors="replace") as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "VIAS":
                for tokens in statements(lines_until(lines, "END VIAS")):
                    layers = [word for word in tokens if word in cuts]
                    if not layers:
                        raise CountError(f"via {tokens[1]} has no cut layer")
                    vias[tokens[1]] = layers[0]
            elif words[0] in ("NETS", "SPECIALNETS"):
                special = words[0] == "SPECIALNETS"
                for tokens in statements(lines_until(lines, "END " + words[0])):
                    count_net(tokens, special, vias, metals, counts)
    if design is None:
        raise CountError(f"{def_path}: no DESIGN line")
    return design, counts, vias


# runs inside openroad -python, and prints its counts as json
def count_odb(odb_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    counts = collections.Counter()
    vias = {}

    def cut_layer(via):
        if via.getName() not in vias:
            layers = [box.getTechLayer() for box in via.getBoxes() if box.getTechLayer()]
            names = [layer.getName() for layer in layers if layer.getType() == "CUT"]
            if not names:
                raise CountError(f"via {via.getName()} has no cut layer")
            vias[via.getName()] = names[0]
        return vias[via.getName()]

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            has_point = False
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                    has_point = False
                elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    if has_point:
                        counts[decoder.getLayer().getName()] += 1
                    has_point = True
                elif opcode == odb.dbWireDecoder.TECH_VIA:
                    counts[cut_layer(decoder.getTechVia())] += 1
                elif opcode == odb.dbWireDecoder.VIA:
                    counts[cut_layer(decoder.getVia())] += 1
                elif opcode == odb.dbWireDecoder.RECT:
                    counts[decoder.getLayer().getName()] += 1
                opcode = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    counts[cut_layer(box.getTechVia() or box.getBlockVia())] += 1
                else:
                    counts[box.getTechLayer().getName()] += 1
    print(json.dumps({"design": block.getName(), "counts": counts, "vias": vias}))


def count_odb_outside(odb_path):
    command = ["openroad", "-python", "-exit", str(pathlib.Path(__file__).resolve()), "--odb-counts", str(odb_path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=ODB_TIMEOUT_S)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise CountError(f"openroad -python: {error}")
    found = [line for line in result.stdout.splitlines() if line.startswith('{"design"')]
    if result.returncode != 0 or not found:
        raise CountError(f"openroad -python read no counts from {odb_path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    data = json.loads(found[-1])
    return data["design"], collections.Counter(data["counts"]), data["vias"]


# shapes drawn in the design's own cell, and via cells placed there
def count_gds(gds_path, design, layer_map, metals, cuts, vias):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell(design)
    if top is None:
        raise CountError(f"{gds_path}: no cell {design}")
    counts = collections.Counter()
    for name in metals + cuts:
        if name not in layer_map:
            raise CountError(f"layer {name} is not in the layer map")
        index = layout.find_layer(*layer_map[name])
        if index is not None:
            counts[name] += top.shapes(index).size()
    for instance in top.each_inst():
        name = instance.cell.name.removeprefix("VIA_")
        if name in vias:
            counts[vias[name]] += instance.size()
    return counts


def main():
    if sys.argv[1:2] == ["--odb-counts"]:
        count_odb(pathlib.Path(sys.argv[2]))
        return 0

    parser = argparse.ArgumentParser(description="routed shapes per layer in a level's def or database and in its gds")
    parser.add_argument("layout", type=pathlib.Path, help="8_final.def or 8_final.odb")
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--lyt", type=pathlib.Path, help="klayout technology, by default klayout.lyt beside the layout")
    args = parser.parse_args()

    try:
        for path in (args.layout, args.gds):
            if not path.is_file():
                raise CountError(f"not found: {path}")
        lyt = args.lyt or args.layout.parent / "klayout.lyt"
        if not lyt.is_file():
            raise CountError(f"not found: {lyt}")
        layer_map, metals, cuts, lef_files = read_technology(lyt, args.layout.parent)
        if args.layout.suffix == ".odb":
            design, layout_counts, vias = count_odb_outside(args.layout)
        else:
            design, layout_counts, vias = count_def(args.layout, read_lef_vias(lef_files, cuts), metals, cuts)
        unknown = set(layout_counts) - set(metals) - set(cuts)
        if unknown:
            raise CountError(f"shapes on layers outside the layer map: {sorted(unknown)}")
        gds_counts = count_gds(args.gds, design, layer_map, metals, cuts, vias)
    except (CountError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}")
        return 2

    print(f"{'layer':<6} {args.layout.suffix[1:]:>10} {'gds':>10} {'missing':>8}")
    differ = 0
    for name in [metals[0]] + [layer for pair in zip(cuts, metals[1:]) for layer in pair]:
        missing = layout_counts[name] - gds_counts[name]
        differ += missing != 0
        if layout_counts[name] or gds_counts[name]:
            print(f"{name:<6} {layout_counts[name]:>10} {gds_counts[name]:>10} {missing:>8}")
    if differ:
        print(f"{differ} layers of {design} differ between {args.layout.name} and {args.gds.name}")
        return 1
    print(f"every layer of {design} agrees between {args.layout.name} and {args.gds.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
