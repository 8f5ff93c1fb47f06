#!/usr/bin/env python3
"""GDS of a routed DEF, with the cells' and macros' own layouts merged in."""
import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers and purposes")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def read_options(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Give the LEFs with full paths and read none beside the DEF: the technology file's LEF paths count
    # from the DEF's folder, and a via whose LEF is not found is dropped with only a warning.
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(arguments.map)
    options.lefdef_config = config
    return options


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.tech, arguments.map] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge: no file {path}")

    # Read the routed design with the LEF abstracts of its cells
    layout = db.Layout()
    print(f"merge: reading {arguments.def_file}", flush=True)
    layout.read(arguments.def_file, read_options(arguments))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # Empty each abstract, so that the layouts read next take its place
    abstracts = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_") or cell.name.startswith("via"):
            continue
        abstracts[cell.name] = cell
    vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name not in abstracts)
    for cell in abstracts.values():
        cell.clear()
    print(f"merge: {len(abstracts)} cells to fill, {vias} via cells kept", flush=True)

    # Read the cell and macro layouts into the same cells
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in arguments.gds:
        print(f"merge: reading {path}", flush=True)
        layout.read(path, options)

    # Fail on a cell that no layout filled
    empty = sorted(name for name, cell in abstracts.items() if cell.is_empty())
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    # Write the design's cell and all below it
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(arguments.output, save)
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"merge: wrote {arguments.output}, {len(abstracts)} cells merged, {shapes} shapes in {arguments.top}")


if __name__ == "__main__":
    main()
