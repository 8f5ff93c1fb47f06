#!/usr/bin/env python3
"""Copy of a GDS with one extra rectangle, a bad input for the layer checks."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, such as 134/0")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# Add the rectangle to the top cell and write the copy
layout = db.Layout()
layout.read(args.gds)
layer, datatype = (int(word) for word in args.layer.split("/"))
index = layout.layer(layer, datatype)
layout.cell(args.top).shapes(index).insert(db.DBox(*args.box))
layout.write(args.output)
print(f"plant_shape: {args.layer} box {args.box} added, written to {args.output}")
