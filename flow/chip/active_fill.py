#!/usr/bin/env python3
# Activ and GatPoly fill of the chip outside every cell and inside the seal
# ring, in the kit's shapes. The kit's filler takes far too long for these
# layers on a die of this size, so its metal fill runs alone and this adds
# them. As in the kit's filler, the GatPoly bars may cross the Activ squares.

import argparse

import klayout.db as db

# layer, shape (um) and tile pitch (um)
PATTERNS = {
    "Activ": ((1, 22), (3.4, 3.4), (5.0, 5.0)),
    "GatPoly": ((5, 22), (5.0, 1.4), (6.0, 2.2)),
}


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

    # shapes on a fixed grid, each with its whole tile inside the free area
    for name, (layer, (width, height), (pitch_x, pitch_y)) in PATTERNS.items():
        step_x, step_y = round(pitch_x / dbu), round(pitch_y / dbu)
        tiles = db.Region()
        tiles.merged_semantics = False
        for x in range(box.left - box.left % step_x, box.right, step_x):
            for y in range(box.bottom - box.bottom % step_y, box.top, step_y):
                tiles.insert(db.Box(x, y, x + step_x, y + step_y))
        shapes = tiles.inside(area)
        shapes.merged_semantics = False
        shapes = shapes.sized((round(width / dbu) - step_x) // 2, (round(height / dbu) - step_y) // 2, 2)
        top.shapes(layout.layer(*layer)).insert(shapes)
        print(f"active_fill: {shapes.count()} {name} shapes, {shapes.area() * dbu * dbu / 1e6:.3f} mm2")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
