#!/usr/bin/env python3
"""Read the block's GDS as an SoC would: find its one top cell, check its
extent and its pin labels against the LEF's pins, place it on an empty top,
write that top and read it back.

Runs under a Python with the klayout module. Prints 'problem: ...' lines and
one 'readback: ...' summary, and exits 1 on a problem."""
import argparse
import json
import sys

import klayout.db as db

# ASAP7 GDS layer numbers of the metals in the final GDS; drawing shapes are
# on datatype 0 and pin labels on datatype 2.
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING = 0
LABEL = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the block's cell name")
    parser.add_argument("--pins", required=True, help="JSON {pin: [[layer, [x1, y1, x2, y2]], ...]} from the LEF")
    parser.add_argument("--origin", nargs=2, type=float, required=True, help="place on the empty top, um")
    parser.add_argument("--out", required=True, help="GDS of the empty top to write")
    args = parser.parse_args()
    problems = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"problem: the top cells are {', '.join(tops) or 'none'}, not {args.top} alone")
        return 1
    block = layout.cell(args.top)
    pins = json.loads(open(args.pins).read())
    extent = block.bbox().to_dtype(layout.dbu)
    width = max(box[2] for shapes in pins.values() for _, box in shapes)
    height = max(box[3] for shapes in pins.values() for _, box in shapes)
    if extent.left < -0.001 or extent.bottom < -0.001 or extent.right < width - 0.001 or extent.top < height - 0.001:
        problems.append(f"the cell's extent {extent} does not hold the LEF's pins")

    # Each LEF pin needs a label of its name on its layer, and drawn metal, inside its shape.
    labels = {}
    drawn = {}
    for name, number in METAL_LAYERS.items():
        label_layer = layout.find_layer(number, LABEL)
        drawing_layer = layout.find_layer(number, DRAWING)
        if label_layer is not None:
            for shape in block.shapes(label_layer).each(db.Shapes.STexts):
                text = shape.dtext
                labels.setdefault((name, text.string), []).append((text.x, text.y))
        if drawing_layer is not None:
            drawn[name] = db.Region(block.begin_shapes_rec(drawing_layer))
    labelled = 0
    for pin, shapes in sorted(pins.items()):
        found = False
        for layer, (x1, y1, x2, y2) in shapes:
            places = labels.get((layer, pin), [])
            if not any(x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001 for x, y in places):
                continue
            box = db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))
            if layer in drawn and not (drawn[layer] & db.Region(box)).is_empty():
                found = True
        if found:
            labelled += 1
        else:
            problems.append(f"{pin} has no label of its name over drawn metal inside its LEF shape")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())

    # The empty top: the block placed at the origin given, written and read again.
    top = layout.create_cell("soc_top")
    ox, oy = args.origin
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(ox, oy))))
    top.write(args.out)
    again = db.Layout()
    again.read(args.out)
    tops = [cell.name for cell in again.top_cells()]
    if tops != ["soc_top"]:
        problems.append(f"the written top reads back with top cells {', '.join(tops)}")
    else:
        instances = list(again.cell("soc_top").each_inst())
        placed = again.cell("soc_top").bbox().to_dtype(again.dbu)
        expected = extent.moved(db.DVector(ox, oy))
        if len(instances) != 1 or instances[0].cell.name != args.top:
            problems.append("the written top does not hold the block once")
        elif placed != expected:
            problems.append(f"the block covers {placed} on the top, not {expected}")
        if again.cells() != layout.cells():
            problems.append(f"the written top holds {again.cells()} cells against {layout.cells()}")

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        return 1
    print(f"readback: one top cell {args.top}, {extent.width():g} x {extent.height():g} um from "
          f"({extent.left:g}, {extent.top - extent.height():g}); {labelled} of {len(pins)} LEF pins labelled over "
          f"drawn metal inside their shapes; placed at ({ox:g}, {oy:g}) on an empty top, written and read back "
          f"with {again.cells()} cells; cells without shapes: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
