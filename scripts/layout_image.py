#!/usr/bin/env python3
"""Picture of a layout as PNG, drawn by KLayout without a display."""
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help='KLayout layer properties (.lyp)')
    parser.add_argument('--out', required=True)
    parser.add_argument('--size', type=int, default=800)
    parser.add_argument('--depth', type=int, default=1, help='hierarchy levels drawn in full')
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier_levels = args.depth
    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)
    print(f'{args.out}: {args.size} x {args.size}')


if __name__ == '__main__':
    main()
