#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import numpy

from routed_picture import write_png

WHITE, CELLS, MACRO, OUTLINE = 0, 1, 2, 3
COPIED, FLOP, BUFFER, REMOVED, CLOCK = 4, 5, 6, 7, 8
PALETTE = numpy.array([(255, 255, 255), (214, 214, 214), (150, 160, 175), (40, 40, 40),
                       (220, 30, 30), (120, 0, 160), (240, 140, 0), (20, 90, 230), (0, 150, 60)], numpy.uint8)


def components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text).group(1).replace(
        "(", " ").replace(")", " ").split()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                   int(match.group(4)) / units)
    return die, found


def wire_points(path, names, units=1000):
    """The points of the routed segments of some nets, in um."""
    text = Path(path).read_text()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    points = []
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        if match.group(1).replace("\\", "") in names:
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", match.group(2)):
                points.append((int(x) / units, int(y) / units))
    return points


def main():
    parser = argparse.ArgumentParser(description="Picture of the ECO's cells on the released layout")
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--patched-def", required=True)
    parser.add_argument("--patch", required=True, help="patch.json of the ECO stage")
    parser.add_argument("--macro-size", nargs=3, action="append", metavar=("MASTER", "WIDTH", "HEIGHT"), default=[])
    parser.add_argument("--clock-nets", nargs="*", default=[])
    parser.add_argument("--caption", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    die, released = components(args.released_def)
    _, patched = components(args.patched_def)
    patch = json.loads(Path(args.patch).read_text())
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

    # RELEASED LAYOUT
    macros = {master: (float(width), float(size)) for master, width, size in args.macro_size}
    for name, (master, x, y) in patched.items():
        if master in macros:
            width, size = macros[master]
            left, top = pixel(x, y + size)
            right, bottom = pixel(x + width, y)
            picture[top:bottom + 1, left:right + 1] = MACRO
        elif not master.startswith(("FILLER", "TAPCELL")):
            column, row = pixel(x, y)
            picture[row, column] = CELLS
    for x, y in wire_points(args.patched_def, set(args.clock_nets)):
        mark(x, y, CLOCK, 1)

    # PATCH
    for name in patch["removed"]:
        if name in released:
            mark(released[name][1], released[name][2], REMOVED, 3)
    copied = set(patch["cells_copied"])
    for name, (master, x, y) in patched.items():
        if name in copied:
            mark(x, y, COPIED, 3)
        elif name not in released and re.match(r"^[a-z0-9]+_scan_buffer", name):
            mark(x, y, BUFFER, 4)
    for name in patch["added_registers"]:
        mark(patched[name][1], patched[name][2], FLOP, 6)

    # OUTLINE
    corners = list(zip(xs, ys)) + [(xs[0], ys[0])]
    for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
        steps = int(max(abs(x2 - x1), abs(y2 - y1)) * scale) + 1
        for step in range(steps + 1):
            column, row = pixel(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps)
            picture[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = OUTLINE

    size = write_png(args.output, picture, PALETTE, args.caption)
    print(f"eco_picture: {args.output}, {args.width} x {height} px, {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
