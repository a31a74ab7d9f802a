#!/usr/bin/env python3
# Picture of the chip's GDS, with the kit's layer colors and without fill.

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.load_layer_props(args.lyp)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")

    # fill and seal ring details only blur a picture this small
    layout = view.cellview(0).layout()
    for layer in view.each_layer():
        info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
        if info is not None and (info.datatype in (22, 25) or info.layer == 63):
            layer.visible = False
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)
    print(f"layout_image: {args.png}")


if __name__ == "__main__":
    main()
