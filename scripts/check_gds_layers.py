#!/usr/bin/env python3
"""Layers that the block must leave empty in its GDS."""
import argparse
import sys

import klayout.db as db


def layer_numbers(map_path, names):
    """GDS layer and datatype pairs of the named layers, from the stream map."""
    pairs = {}
    for line in open(map_path):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#"):
            name = words[0]
            if words[0] == "NAME":
                name = words[1].split("/")[0]
            if name in names:
                pairs.setdefault(name, set()).add((int(words[-2]), int(words[-1])))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--empty", nargs="+", required=True, help="layer names that must hold no shape")
    args = parser.parse_args()

    # Find the layer numbers
    pairs = layer_numbers(args.map, set(args.empty))
    missing = [name for name in args.empty if name not in pairs]
    if missing:
        sys.exit(f"check_gds_layers: {' '.join(missing)} not in {args.map}")

    # Read the merged GDS
    print(f"check_gds_layers: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_gds_layers: no cell {args.top} in {args.gds}")

    # Count shapes of each layer over the whole hierarchy
    failed = 0
    for name in args.empty:
        count = 0
        box = db.Box()
        for layer, datatype in sorted(pairs[name]):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in top.begin_shapes_rec(index).each():
                count += 1
                box += shape.shape().bbox().transformed(shape.trans())
        where = "" if count == 0 else f", within {box.to_dtype(layout.dbu)}"
        numbers = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(pairs[name]))
        print(f"{'PASS' if count == 0 else 'FAIL'} {name} ({numbers}): {count} shapes{where}", flush=True)
        failed += count > 0
    print(f"check_gds_layers: {len(args.empty) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
