#!/usr/bin/env python3
"""Map of the static drop over a layout, from sign-off's ir/NET.voltage.csv files, as a PNG."""
import argparse
import csv
import re
import struct
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (224, 224, 224)
INK = (0, 0, 0)
MARK = (230, 30, 30)
TEXT_PX = 11


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
            match = re.match(r'\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if match:
                if not units:
                    raise SystemExit(f'{def_path}: DIEAREA before UNITS')
                return [int(value) / units for value in match.groups()]
    raise SystemExit(f'{def_path}: no DIEAREA')


def supply_volts(log_path):
    match = re.search(r'Supply voltage\s*:\s*(\S+) V', Path(log_path).read_text())
    if not match:
        raise SystemExit(f'{log_path}: no supply voltage')
    return float(match.group(1))


# drop at every pin: below the supply for a power net, above it for a ground net
def pin_drops(ir_dir, net):
    supply = supply_volts(ir_dir / f'{net}.log')
    points = []
    with open(ir_dir / f'{net}.voltage.csv') as handle:
        for row in csv.DictReader(handle):
            volts = float(row['Voltage'])
            drop = supply - volts if supply > 0 else volts
            points.append((float(row['X location']), float(row['Y location']), drop * 1000.0, row['Instance']))
    if not points:
        raise SystemExit(f'{ir_dir}/{net}.voltage.csv holds no pin')
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    part = fraction - index
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[index], RAMP[index + 1]))


def pack(rgb):
    return 0xFF000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def text_pixels(text):
    # glyphs of KLayout's default font, rasterized on a grid of 10 units a pixel
    region = db.TextGenerator.default_generator().text(text, 0.1, 1.0)
    box = region.bbox()
    scale = TEXT_PX * 10.0 / box.height()
    region = region.transformed(db.ICplxTrans(scale, 0, False, -box.left * scale, -box.bottom * scale))
    width = int(region.bbox().right / 10) + 1
    areas = region.rasterize(db.Point(0, 0), db.Vector(10, 10), db.Vector(10, 10), width, TEXT_PX)
    pixels = [(column, TEXT_PX - 1 - row) for row in range(TEXT_PX) for column in range(width)
              if areas[row][column] > 40]
    return pixels, width


def draw_text(image, text, left, top, align='left'):
    pixels, width = text_pixels(text)
    if align == 'right':
        left -= width
    for column, row in pixels:
        image.set_pixel(left + column, top + row, pack(INK))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ir', required=True, help="sign-off's ir folder")
    parser.add_argument('--def', dest='def_path', required=True, help='the DEF that gives the die')
    parser.add_argument('--nets', default='VDD,VSS')
    parser.add_argument('--out', required=True)
    parser.add_argument('--panel', type=int, default=240, help='pixels across each net')
    args = parser.parse_args()

    ir_dir = Path(args.ir)
    x0, y0, x1, y1 = die_area(args.def_path)
    nets = args.nets.split(',')
    drops = {net: pin_drops(ir_dir, net) for net in nets}
    top_mv = max(point[2] for points in drops.values() for point in points)
    if top_mv <= 0:
        raise SystemExit('every pin reads no drop')

    # worst drop of each bin
    size = args.panel
    step = max(x1 - x0, y1 - y0) / size
    grids = {}
    for net, points in drops.items():
        grid = [[None] * size for _ in range(size)]
        for x, y, drop, _ in points:
            column = min(int((x - x0) / step), size - 1)
            row = min(int((y1 - y) / step), size - 1)
            if 0 <= column and 0 <= row and (grid[row][column] is None or drop > grid[row][column]):
                grid[row][column] = drop
        grids[net] = grid

    # panels side by side, the scale below
    margin, gap, bar = 10, 20, 12
    width = 2 * margin + len(nets) * size + (len(nets) - 1) * gap
    panel_top = margin + TEXT_PX + 4
    bar_top = panel_top + size + 10
    height = bar_top + bar + 4 + TEXT_PX + margin
    image = lay.PixelBuffer(width, height)
    image.fill(pack((255, 255, 255)))

    for index, net in enumerate(nets):
        left = margin + index * (size + gap)
        draw_text(image, net, left, margin)
        for row in range(size):
            for column in range(size):
                value = grids[net][row][column]
                rgb = EMPTY if value is None else colour(value / top_mv)
                image.set_pixel(left + column, panel_top + row, pack(rgb))
        x, y, drop, name = max(drops[net], key=lambda point: point[2])
        column = min(int((x - x0) / step), size - 1)
        row = min(int((y1 - y) / step), size - 1)
        for offset in range(-4, 5):
            for dx, dy in ((offset, 0), (0, offset)):
                if 0 <= column + dx < size and 0 <= row + dy < size:
                    image.set_pixel(left + column + dx, panel_top + row + dy, pack(MARK))
        print(f'{net}: worst {drop:.3f} mV at {name} ({x:.1f}, {y:.1f}) um, {len(drops[net])} pins')

    bar_width = width - 2 * margin
    for column in range(bar_width):
        rgb = colour(column / (bar_width - 1))
        for row in range(bar):
            image.set_pixel(margin + column, bar_top + row, pack(rgb))
    # the default font has capitals only, so the unit stays off the scale
    draw_text(image, '0', margin, bar_top + bar + 4)
    draw_text(image, f'{top_mv:.2f}', width - margin, bar_top + bar + 4, align='right')

    # a tEXt chunk after IHDR names the script
    data = image.to_png_data()
    end = 8 + 12 + struct.unpack('>I', data[8:12])[0]
    body = b'tEXt' + b'Software\0scripts/ir_map.py'
    chunk = struct.pack('>I', len(body) - 4) + body + struct.pack('>I', zlib.crc32(body) & 0xFFFFFFFF)
    Path(args.out).write_bytes(data[:end] + chunk + data[end:])
    print(f'{args.out}: {width} x {height}, scale 0 to {top_mv:.3f} mV, {step:.2f} um a pixel')


if __name__ == '__main__':
    main()
