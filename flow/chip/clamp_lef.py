#!/usr/bin/env python3
# The partition's TopMetal1 straps overshoot its outline by a fraction of a
# micron, and the abstract's bloated obstructions follow them, which shuts in
# the pins on its north and south edges. This clamps every rectangle of the
# macro to its outline.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(rf"MACRO\s+{args.macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        sys.exit(f"clamp_lef: no size of {args.macro} in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    clamped = 0

    def clamp(match):
        nonlocal clamped
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        box = (max(0.0, x0), max(0.0, y0), min(width, x1), min(height, y1))
        if box != (x0, y0, x1, y1):
            clamped += 1
        return match.group(1) + " ".join(f"{value:g}" for value in box) + " ;"

    text = re.sub(r"(\bRECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", clamp, text)
    with open(args.lef, "w") as out:
        out.write(text)
    print(f"clamp_lef: {clamped} rectangles clamped to the {width:g} x {height:g} um outline")


if __name__ == "__main__":
    main()
