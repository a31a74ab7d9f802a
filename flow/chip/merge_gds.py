#!/usr/bin/env python3
# Streams the chip's DEF and puts the cells' own layouts under it: the kit's
# standard cells, pads and bond pad, and the partition's GDS once it exists.

import argparse
import os
import re
import sys

import klayout.db as db


PR_BOUNDARY = (189, 4)


def read_options(lyt, map_file, lefs):
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = map_file
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    # every macro stays an empty cell here, to be filled from its GDS
    config.macro_resolution_mode = 2
    return options


def lef_size(lefs, name):
    for path in lefs:
        found = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit(f"merge_gds: no LEF gives the size of {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells whose layout is empty, such as the SRAMs' placeholders")
    parser.add_argument("--outline", action="append", default=[],
                        help="cell without a layout yet, drawn as its outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, read_options(args.lyt, args.map, args.lef))
    top = layout.top_cell()

    # The partition's GDS holds its own copies of the standard cells. The
    # first copy read wins, so shared cells are not drawn twice.
    for path in args.gds:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, options)

    # cells that the chip does not use
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if cell.name in args.outline:
                # the outline alone, so that fill keeps off the cell
                width, height = lef_size(args.lef, cell.name)
                cell.clear_shapes()
                boundary = layout.layer(*PR_BOUNDARY)
                cell.shapes(boundary).insert(db.DBox(0, 0, width, height))
                print(f"merge_gds: {cell.name} has no layout yet, only its outline")
            elif not any(re.fullmatch(pattern, cell.name) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(empty))}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells to {args.out}")


if __name__ == "__main__":
    main()
