#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import numpy

from eco_picture import components
from routed_picture import write_png

WHITE, CELLS, MACRO, OUTLINE, SPARE, USED, WIRE = 0, 1, 2, 3, 4, 5, 6
PALETTE = numpy.array([(255, 255, 255), (214, 214, 214), (150, 160, 175), (40, 40, 40),
                       (20, 90, 230), (220, 30, 30), (240, 140, 0)], numpy.uint8)


def new_wiring(path, names, units):
    """The routed paths of some nets, as lists of points in um."""
    text = Path(path).read_text()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    paths = []
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        if match.group(1) not in names or "+ ROUTED" not in match.group(2):
            continue
        for part in re.split(r"\bNEW\b|\+ ROUTED", match.group(2).split("+ ROUTED", 1)[1]):
            points = []
            last = None
            part = re.sub(r"RECT\s*\([^)]*\)", " ", part)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            if points:
                paths.append(points)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cells and new wiring of a metal-only ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--nets", required=True, help="the routed nets, one a line")
    parser.add_argument("--report", required=True, help="metal.json of the ECO stage")
    parser.add_argument("--macro-size", nargs=3, action="append", metavar=("MASTER", "WIDTH", "HEIGHT"), default=[])
    parser.add_argument("--caption", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    die, placed = components(args.def_file)
    report = json.loads(Path(args.report).read_text())
    used = set(report["used"])
    names = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.routed).read_text()[:4000]).group(1))
    xs, ys = die[0::2], die[1::2]
    scale = args.width / (max(xs) - min(xs))
    height = int(round((max(ys) - min(ys)) * scale))
    picture = numpy.zeros((height, args.width), numpy.uint8)

    def pixel(x, y):
        return (min(max(int((x - min(xs)) * scale), 0), args.width - 1),
                min(max(height - 1 - int((y - min(ys)) * scale), 0), height - 1))

    def mark(x, y, colour, size):
        column, row = pixel(x, y)
        picture[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour

    def line(first, second, colour, size):
        steps = int(max(abs(second[0] - first[0]), abs(second[1] - first[1])) * scale) + 1
        for step in range(steps + 1):
            mark(first[0] + (second[0] - first[0]) * step / steps, first[1] + (second[1] - first[1]) * step / steps,
                 colour, size)

    # RELEASED LAYOUT
    macros = {master: (float(width), float(size)) for master, width, size in args.macro_size}
    for name, (master, x, y) in placed.items():
        if master in macros:
            width, size = macros[master]
            left, top = pixel(x, y + size)
            right, bottom = pixel(x + width, y)
            picture[top:bottom + 1, left:right + 1] = MACRO
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            column, row = pixel(x, y)
            picture[row, column] = CELLS

    # NEW WIRING, THEN THE SPARES
    for points in new_wiring(args.routed, names, units):
        for first, second in zip(points, points[1:]):
            line(first, second, WIRE, 1)
        mark(points[0][0], points[0][1], WIRE, 1)
    for name, (master, x, y) in placed.items():
        if name.startswith("spare_") and not name.endswith("_tie"):
            mark(x, y, USED if name in used else SPARE, 4 if name in used else 2)

    # OUTLINE
    corners = list(zip(xs, ys)) + [(xs[0], ys[0])]
    for first, second in zip(corners, corners[1:]):
        line(first, second, OUTLINE, 1)

    size = write_png(args.output, picture, PALETTE, args.caption)
    print(f"metal_picture: {args.output}, {args.width} x {height} px, {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
