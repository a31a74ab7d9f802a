#!/usr/bin/env python3
# Activ and GatPoly fill of the chip outside every cell and inside the seal
# ring, in the kit's shapes. The kit's filler takes far too long for these
# layers on a die of this size, so its metal fill runs alone and this adds
# them. As in the kit's filler, GatPoly bars cross the Activ squares. Each bar
# stays inside its square's height and ends 0.35 um past both of its sides,
# so that no Activ edge ends inside a bar short of the kit's end cap of
# 0.18 um. The bars of a row stay 0.9 um apart: joined into rows across the
# die, they made the DRC's GatPoly checks run for over an hour.

import argparse

import klayout.db as db

ACTIV = (1, 22)
GATPOLY = (5, 22)
TILE = 5.0  # um, the tile pitch in x and y
SQUARE = 3.4  # um, the Activ square, centred in its tile
BAR_WIDTH = 4.1  # um, the GatPoly bar, centred in the tile
BAR_HEIGHT = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", type=float, default=45.0, help="keep-out from the die edge, um")
    parser.add_argument("--cell-margin", type=float, default=2.0, help="keep-out around each cell, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    area = db.Region(top.bbox().enlarged(-round(args.edge / dbu)))
    cells = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "sealring" or name.startswith("VIA_") or name.endswith("FILL_CELL"):
            continue
        cells.insert(instance.bbox())
    area -= cells.sized(round(args.cell_margin / dbu))

    # the seal ring's corners reach in past the edge keep-out; its drawn
    # layers count, not its boundary
    seal = layout.cell("sealring")
    if seal is not None:
        ring = db.Region()
        for layer in layout.layer_indexes():
            if layout.get_info(layer).datatype == 0:
                ring.insert(seal.begin_shapes_rec(layer))
        area -= ring.sized(round(args.cell_margin / dbu))
    box = area.bbox()

    # tiles on a fixed grid, each wholly inside the free area
    step = round(TILE / dbu)
    tiles = db.Region()
    tiles.merged_semantics = False
    for x in range(box.left - box.left % step, box.right, step):
        for y in range(box.bottom - box.bottom % step, box.top, step):
            tiles.insert(db.Box(x, y, x + step, y + step))
    tiles = tiles.inside(area)
    tiles.merged_semantics = False

    squares = tiles.sized((round(SQUARE / dbu) - step) // 2)
    bars = tiles.sized((round(BAR_WIDTH / dbu) - step) // 2, (round(BAR_HEIGHT / dbu) - step) // 2, 2)
    for name, layer, shapes in (("Activ", ACTIV, squares), ("GatPoly", GATPOLY, bars)):
        top.shapes(layout.layer(*layer)).insert(shapes)
        print(f"active_fill: {shapes.count()} {name} shapes, {shapes.area() * dbu * dbu / 1e6:.3f} mm2")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
