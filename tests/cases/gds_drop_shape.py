import sys

import klayout.db as db

# copy of a GDS with the first shape of one layer removed from the design's own cell
source, target, design, layer, datatype = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])
layout = db.Layout()
layout.read(source)
cell = layout.cell(design)
index = layout.find_layer(layer, datatype)
if cell is None or index is None:
    sys.exit(f"{source}: no cell {design} or no layer {layer}/{datatype}")
shapes = cell.shapes(index)
first = next(iter(shapes.each()), None)
if first is None:
    sys.exit(f"{source}: no shape on {layer}/{datatype} in {design}")
shapes.erase(first)
layout.write(target)
