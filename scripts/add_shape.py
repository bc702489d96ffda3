#!/usr/bin/env python3
# Copy of a layout with one rectangle added to its top cell

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype")
parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
if top is None:
    print(f"add shape: FAIL, {args.input} has no top cell")
    sys.exit(1)

# Add the rectangle on the named layer
layer, datatype = (int(value) for value in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    print(f"add shape: FAIL, {args.input} has no layer {args.layer}")
    sys.exit(1)
x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
layout.write(args.output)
print(f"add shape: {args.output} holds {args.input} with a {x2 - x1:g} by {y2 - y1:g} um rectangle on {args.layer}")
