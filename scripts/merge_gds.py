#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and SRAMs."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--tech', required=True, help='KLayout technology file (.lyt)')
    parser.add_argument('--map', required=True, help='DEF layer map')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--gds', nargs='+', required=True, help='layouts of the cells')
    parser.add_argument('--allow-empty', default='', help='pattern of cells that may have no layout')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # the technology's reader options, with the LEF paths and the map given in
    # full, since the .lyt counts them from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'no cell {args.top} in {args.def_file}')

    # drop the abstracts, then take each cell's layout from the libraries
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA'):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not cell.name.startswith('VIA')
             and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name))]
    if empty:
        sys.exit(f'cells without a layout: {" ".join(sorted(empty)[:20])}')

    # the top cell and what it uses, alone
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.out)
    print(f'{args.out}: {result.cells()} cells')


if __name__ == '__main__':
    main()
