#!/usr/bin/env python3
# Masks that differ between two layouts

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"mask diff: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--layers", required=True, help="name=layer/datatype, comma separated")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read both layouts
layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.top_cell() is None:
        fail(f"{path} has no top cell")
    layouts.append(layout)

# Compare each drawing layer hierarchically, since both layouts share their cells
store = db.DeepShapeStore()
store.threads = 4
rows = []
for item in args.layers.split(","):
    name, spec = item.split("=")
    layer, datatype = (int(value) for value in spec.split("/"))
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
    if regions[0].is_empty() and regions[1].is_empty():
        fail(f"layer {name} ({spec}) is empty in both layouts")
    if regions[0].is_empty() or regions[1].is_empty():
        difference = regions[0] + regions[1]
    else:
        difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    rows.append((name, spec, difference.count(), area))
    print(f"mask diff: {name} {spec}: {difference.count()} polygons differ, {area:.3f} um2", flush=True)

with open(args.output, "w") as handle:
    handle.write("layer,gds,polygons_differing,area_um2,changed\n")
    for name, spec, count, area in rows:
        handle.write(f"{name},{spec},{count},{area:.3f},{'yes' if count else 'no'}\n")
print(f"mask diff: {sum(1 for row in rows if row[2])} of {len(rows)} layers differ")
