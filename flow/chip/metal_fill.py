#!/usr/bin/env python3
# Metal fill in the gaps that the kit's filler leaves. Its pattern lies on one
# grid over the whole die, so little of it fits between the partition's wires
# and several 800 um windows stay below the minimum coverage. Smaller shapes,
# aligned to each gap, are added to every window of a layer that lies below
# the target. The SRAM macros, the pads and the seal ring get none.

import argparse
import multiprocessing
import re
import time

import klayout.db as db

# layer, minimum fill width, space to the layer, between fill shapes and to
# TRANS (um). The kit's rule values ask 0.6 um between Metal(n) fill shapes,
# the rules document 0.42, so the larger is kept.
LAYERS = {
    "Metal1": (8, 1.0, 0.42, 0.6, 1.0),
    "Metal2": (10, 1.0, 0.42, 0.6, 1.0),
    "Metal3": (30, 1.0, 0.42, 0.6, 1.0),
    "Metal4": (50, 1.0, 0.42, 0.6, 1.0),
    "Metal5": (67, 1.0, 0.42, 0.6, 1.0),
    "TopMetal1": (126, 5.0, 3.0, 3.0, 4.9),
    "TopMetal2": (134, 5.0, 3.0, 3.0, 4.9),
}
FILL, SLIT = 22, 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
GRID = 0.005

# coverage windows as the kit's density deck steps them
WINDOW, STEP = 800.0, 400.0
MINIMUM = 0.25
CELL = 16.0

KEEP_OUT = r"^(RM_IHPSG13_\dP_\d+x\d+_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)"


class Grid(db.TileOutputReceiver):
    def __init__(self, columns, rows):
        self.values = [[0.0] * columns for _ in range(rows)]

    def put(self, ix, iy, tile, obj, dbu, clip):
        if iy < len(self.values) and ix < len(self.values[0]):
            self.values[iy][ix] = obj


def coverage(layout, top, die, number, threads):
    # area (um2) of the layer and its fill in each CELL square
    grid = Grid(round(die.width() / CELL), round(die.height() / CELL))
    tiles = db.TilingProcessor()
    tiles.threads = threads
    tiles.tile_size(CELL, CELL)
    tiles.tile_origin(die.left, die.bottom)
    tiles.frame = die
    tiles.input("drawn", layout, top.cell_index(), layout.layer(number, 0))
    tiles.input("fill", layout, top.cell_index(), layout.layer(number, FILL))
    tiles.input("slit", layout, top.cell_index(), layout.layer(number, SLIT))
    tiles.var("scale", layout.dbu * layout.dbu)
    tiles.output("area", grid)
    tiles.queue("_output(area, to_f(((drawn + fill) - slit).area(_tile.bbox)) * scale)")
    tiles.execute(f"coverage of layer {number}")
    return grid.values


def window_starts(extent):
    count = max(1 + int((extent - WINDOW) // STEP), 1)
    starts = [index * STEP for index in range(count)]
    if extent > WINDOW + (count - 1) * STEP:
        starts.append(extent - WINDOW)
    return starts


def windows(die, values):
    # window corners are rounded to the CELL grid
    size = round(WINDOW / CELL)
    found = []
    for y in window_starts(die.height()):
        for x in window_starts(die.width()):
            column, row = round(x / CELL), round(y / CELL)
            area = sum(sum(line[column:column + size]) for line in values[row:row + size])
            left, bottom = die.left + column * CELL, die.bottom + row * CELL
            found.append((db.DBox(left, bottom, left + WINDOW, bottom + WINDOW), area / (WINDOW * WINDOW)))
    return found


def summary(name, die, values):
    found = windows(die, values)
    total = sum(map(sum, values)) / (die.width() * die.height())
    low = min(found, key=lambda window: window[1])
    high = max(found, key=lambda window: window[1])
    below = sum(1 for _, ratio in found if ratio < MINIMUM)
    return (f"{name} global {total:.2%}, windows {low[1]:.2%} at ({low[0].left:.0f}, {low[0].bottom:.0f}) "
            f"to {high[1]:.2%}, {below} of {len(found)} below {MINIMUM:.0%}")


def keep_out_boxes(layout, top, pattern):
    targets = [cell.cell_index() for cell in layout.each_cell() if re.match(pattern, cell.name)]
    boxes = db.Region()
    if targets:
        instances = top.begin_instances_rec()
        instances.targets = targets
        while not instances.at_end():
            boxes.insert((instances.trans() * instances.inst_trans()) * instances.inst_cell().bbox())
            instances.next()
    return boxes


# each worker reads the layout once, then fills one tile of one layer at a time
worker = {}


def start_worker(gds, keep_out):
    worker["layout"] = db.Layout()
    worker["layout"].read(gds)
    worker["top"] = worker["layout"].top_cell()
    worker["keep_out"] = db.Region([db.Polygon.from_s(text) for text in keep_out])


def fill_tile(job):
    name, area = job
    layout, top = worker["layout"], worker["top"]
    number, width, space, fill_space, trans_space = LAYERS[name]
    dbu = layout.dbu
    grid = round(GRID / dbu)
    free = db.Region([db.Polygon.from_s(text) for text in area])

    # each shape sits in a footprint with half the fill space around it, so
    # shapes of neighbouring footprints and tiles keep the full space
    halo = round(fill_space / 2 / dbu) + grid
    reach = free.bbox().enlarged(round(max(space, fill_space, trans_space) / dbu) + 2 * grid)

    blocked = db.Region()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer == number and info.datatype != FILL:
            blocked.insert(top.begin_shapes_rec_touching(layer, reach))
    fills = db.Region(top.begin_shapes_rec_touching(layout.layer(number, FILL), reach))
    trans = db.Region(top.begin_shapes_rec_touching(layout.layer(*TRANS), reach))
    no_fill = db.Region(top.begin_shapes_rec_touching(layout.layer(*NO_METAL_FILL), reach))

    free -= worker["keep_out"].sized(round(space / dbu) + grid - halo)
    free -= blocked.sized(round(space / dbu) + grid - halo)
    free -= fills.sized(round(fill_space / dbu) + grid - halo)
    free -= trans.sized(round(trans_space / dbu) + grid - halo)
    free -= no_fill

    # larger shapes first, then narrower ones in what is left
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("fill")
    shapes = scratch.layer(1, 0)
    size = round(width / dbu)
    for shape_width, shape_height in ((2 * size, 2 * size), (size, 2 * size), (2 * size, size), (size, size)):
        if free.is_empty():
            break
        pattern = scratch.create_cell(f"fill_{shape_width}x{shape_height}")
        pattern.shapes(shapes).insert(db.Box(halo, halo, halo + shape_width, halo + shape_height))
        footprint = db.Box(0, 0, shape_width + 2 * halo, shape_height + 2 * halo)
        rest = db.Region()
        target.fill_region(free, pattern.cell_index(), footprint, None, rest, db.Vector(0, 0), None)
        free = rest
    target.flatten(True)

    # the pattern origin found for each gap may lie off the manufacturing
    # grid, so shapes move onto it by at most half a step, within the margin
    placed = []
    for shape in target.shapes(shapes).each():
        box = shape.box
        dx = round(box.left / grid) * grid - box.left
        dy = round(box.bottom / grid) * grid - box.bottom
        placed.append((box.left + dx, box.bottom + dy, box.right + dx, box.top + dy))
    return name, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=0.30, help="fill the windows of a layer below this coverage")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--keep-out", default=KEEP_OUT, help="cells that get no fill, as a regular expression")
    parser.add_argument("--edge", type=float, default=45.0, help="keep-out from the die edge, um")
    parser.add_argument("--seal-margin", type=float, default=2.0, help="keep-out around the seal ring, um")
    parser.add_argument("--tile", type=float, default=100.0, help="fill tile, um")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.dbbox()

    # fill area: inside the seal ring, and in the workers outside the macros and pads
    allowed = db.Region(top.bbox().enlarged(-round(args.edge / dbu)))
    seal = layout.cell("sealring")
    if seal is not None:
        ring = db.Region()
        for layer in layout.layer_indexes():
            if layout.get_info(layer).datatype == 0:
                ring.insert(seal.begin_shapes_rec(layer))
        allowed -= ring.sized(round(args.seal_margin / dbu))
    keep_out = keep_out_boxes(layout, top, args.keep_out)
    print(f"metal_fill: {keep_out.count()} macro and pad cells kept free of fill")

    # tiles of the windows below the target
    names = args.layers.split(",")
    jobs = []
    step = round(args.tile / dbu)
    for name in names:
        values = coverage(layout, top, die, LAYERS[name][0], args.jobs)
        print(f"metal_fill: before: {summary(name, die, values)}", flush=True)
        low = db.Region()
        for box, ratio in windows(die, values):
            if ratio < args.target:
                low.insert(box.to_itype(dbu))
        low = (low & allowed) - keep_out
        bounds = low.bbox()
        for x in range(bounds.left, bounds.right, step):
            for y in range(bounds.bottom, bounds.top, step):
                piece = low & db.Region(db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top)))
                if not piece.is_empty():
                    jobs.append((name, [str(polygon) for polygon in piece.each()]))

    added = {name: db.Region() for name in names}
    context = multiprocessing.get_context("spawn")
    with context.Pool(args.jobs, start_worker, (args.gds, [str(polygon) for polygon in keep_out.each()])) as pool:
        for name, boxes in pool.imap_unordered(fill_tile, jobs):
            for box in boxes:
                added[name].insert(db.Box(*box))
    print(f"metal_fill: {len(jobs)} tiles filled after {time.time() - start:.0f} s", flush=True)

    for name in names:
        if added[name].is_empty():
            continue
        number = LAYERS[name][0]
        top.shapes(layout.layer(number, FILL)).insert(added[name])
        values = coverage(layout, top, die, number, args.jobs)
        print(f"metal_fill: {added[name].count()} {name} shapes, {added[name].area() * dbu * dbu / 1e6:.3f} mm2")
        print(f"metal_fill: after: {summary(name, die, values)}", flush=True)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"metal_fill: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
