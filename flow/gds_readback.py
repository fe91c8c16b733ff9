#!/usr/bin/env python3
"""Read the block's GDS as an SoC would: find its one top cell, check its
extent and its pin labels against the LEF's pins, place it on an empty top,
write that top and read it back. Then hold the GDS against the LEF abstract:
metal only inside the outline and under the LEF's obstructions or pins, and
nothing on any layer in the outline's notch.

Runs under a Python with the klayout module. Prints 'problem: ...' lines, one
'readback: ...' and one 'abstract: ...' summary, and exits 1 on a problem."""
import argparse
import json
import sys

import klayout.db as db

# ASAP7 GDS layer numbers of the metals in the final GDS; drawing shapes are
# on datatype 0 and pin labels on datatype 2.
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING = 0
LABEL = 2

# Offending areas named in full in a problem line
SHOWN = 3


# LEF ABSTRACT
def read_abstract(path):
    """The macro names, the SIZE and the OBS and PIN PORT rectangles per layer, in um."""
    macros = []
    size = None
    obstructions = {}
    pins = {}
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if section is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macros.append(words[1])
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise ValueError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                    size = (float(words[1]), float(words[3]))
                elif words == ["OBS"]:
                    section, layer = obstructions, None
                elif words == ["PORT"]:
                    section, layer = pins, None
                continue
            if words == ["END"]:
                section = None
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                section.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            else:
                # Vias, polygons, masks or spacing rules would change the covered area, so stop rather than skip them.
                raise ValueError(f"{path}:{number}: not understood inside OBS or PORT: {line.strip()}")
    if section is not None:
        raise ValueError(f"{path}: ends inside OBS or PORT")
    return macros, size, obstructions, pins


def read_outline(text):
    rectangles = json.loads(text)
    if not isinstance(rectangles, list) or not rectangles:
        raise ValueError(f"the outline {text} is not a list of rectangles")
    for rectangle in rectangles:
        if (not isinstance(rectangle, list) or len(rectangle) != 4
                or not all(isinstance(value, (int, float)) for value in rectangle)
                or rectangle[0] >= rectangle[2] or rectangle[1] >= rectangle[3]):
            raise ValueError(f"the outline's rectangle {rectangle} is not [x1, y1, x2, y2] with x1 < x2 and y1 < y2")
    return rectangles


def region_of(rectangles, dbu):
    region = db.Region()
    for rectangle in rectangles:
        region.insert(db.DBox(*rectangle).to_itype(dbu))
    return region.merged()


def flat_copy(region):
    flat = db.Region()
    flat.insert(region)
    return flat


def areas(region, dbu):
    """The count of merged areas of a region and the boxes of the first few, in um."""
    boxes = [str(polygon.bbox().to_dtype(dbu)) for polygon in flat_copy(region).merged().each()]
    shown = ", ".join(boxes[:SHOWN]) + (" ..." if len(boxes) > SHOWN else "")
    return len(boxes), shown


def count_shapes(block, index):
    shapes = block.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SAll - db.Shapes.STexts
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def shapes_over(block, layers, region):
    """The drawn shapes with area in a region, counted one by one."""
    # Read them flat, since a deep region splits large polygons and would count the pieces.
    shapes = db.Region()
    for index in layers:
        shapes += db.Region(block.begin_shapes_rec_touching(index, region.bbox()))
    shapes.merged_semantics = False
    return shapes.overlapping(flat_copy(region)).count()


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def compare_abstract(layout, block, outline, obstructions, pins):
    """Problems and the summary of the block's GDS held against its LEF abstract."""
    problems = []
    dbu = layout.dbu
    inside = region_of(outline, dbu)
    bounds = inside.bbox()
    notch = db.Region(bounds) - inside
    beyond = db.Region((bounds + block.bbox()).enlarged(1, 1)) - inside
    store = db.DeepShapeStore()

    # Metal inside the L and under the LEF
    # Area outside the L is left out of the cover test, so that a stray shape is reported once, as outside the L.
    counts = []
    for name, number in METAL_LAYERS.items():
        layers = []
        total = 0
        drawn = db.Region()
        for index in sorted(layout.layer_indexes(), key=lambda i: layout.get_info(i).datatype):
            if layout.get_info(index).layer != number:
                continue
            count = count_shapes(block, index)
            if count:
                layers.append(index)
                total += count
                drawn += db.Region(block.begin_shapes_rec(index), store)
        cover = region_of(obstructions.get(name, []) + pins.get(name, []), dbu)
        faults = []
        for where, region in (("outside the L", drawn - inside),
                              ("inside the L but outside the LEF's OBS and pins", drawn - (cover + beyond))):
            if region.is_empty():
                faults.append(0)
                continue
            count = shapes_over(block, layers, region)
            found, shown = areas(region, dbu)
            problems.append(f"{name}: {counted(count, 'drawn shape')} {where}, over {counted(found, 'area')}: {shown}")
            faults.append(count)
        datatypes = "+".join(str(layout.get_info(index).datatype) for index in layers) or "-"
        counts.append(f"{name} ({number}/{datatypes}) {total}/{faults[0]}/{faults[1]}")

    # Nothing in the notch, on any layer
    # Texts count only strictly inside, since a pin label may sit on the notch's edge.
    interior = notch.sized(-1)
    window = notch.bbox()
    crowded = 0
    for index in layout.layer_indexes():
        if notch.is_empty():
            break
        info = layout.get_info(index)
        found = db.Region(block.begin_shapes_rec_touching(index, window)) & notch
        texts = db.Texts(block.begin_shapes_rec_touching(index, window)).interacting(interior)
        if not found.is_empty() or not texts.is_empty():
            crowded += 1
            total, shown = areas(found, dbu)
            labels = counted(texts.count(), "text")
            problems.append(f"{info.layer}/{info.datatype}: {counted(total, 'area')} and {labels} in the notch "
                            f"{window.to_dtype(dbu)}: {shown or 'texts only'}")
    if not block.bbox().inside(bounds):
        problems.append(f"the cell's extent {block.bbox().to_dtype(dbu)} reaches beyond the outline's "
                        f"bounding box {bounds.to_dtype(dbu)}")

    every = len(layout.layer_indexes())
    clear = f"{every - crowded} of {every} layers clear of the notch {window.to_dtype(dbu)}"
    if notch.is_empty():
        clear = "no notch in the outline"
    return problems, f"shapes drawn/outside the L/outside the LEF's OBS and pins: {', '.join(counts)}; {clear}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the block's cell name")
    parser.add_argument("--pins", required=True, help="JSON {pin: [[layer, [x1, y1, x2, y2]], ...]} from the LEF")
    parser.add_argument("--origin", nargs=2, type=float, required=True, help="place on the empty top, um")
    parser.add_argument("--out", required=True, help="GDS of the empty top to write")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--outline", required=True, help="JSON [[x1, y1, x2, y2], ...] whose union is the block, um")
    args = parser.parse_args()
    problems = []
    outline = read_outline(args.outline)
    macros, size, obstructions, lef_pins = read_abstract(args.lef)
    if macros != [args.top]:
        print(f"problem: {args.lef} holds the macros {', '.join(macros) or 'none'}, not {args.top} alone")
        return 1
    if size is None:
        print(f"problem: {args.lef} gives no SIZE")
        return 1
    if not any(name in obstructions or name in lef_pins for name in METAL_LAYERS):
        print(f"problem: {args.lef} has neither obstructions nor pins on {', '.join(METAL_LAYERS)}")
        return 1
    span = db.DBox()
    for rectangle in outline:
        span += db.DBox(*rectangle)
    if span.to_itype(0.001) != db.DBox(0, 0, *size).to_itype(0.001):
        problems.append(f"the outline spans {span}, not the LEF's SIZE {size[0]:g} by {size[1]:g} from the origin")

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

    faults, summary = compare_abstract(layout, block, outline, obstructions, lef_pins)
    problems += faults

    for problem in problems:
        print(f"problem: {problem}")
    print(f"abstract: {summary}")
    if problems:
        return 1
    print(f"readback: one top cell {args.top}, {extent.width():g} x {extent.height():g} um from "
          f"({extent.left:g}, {extent.top - extent.height():g}); {labelled} of {len(pins)} LEF pins labelled over "
          f"drawn metal inside their shapes; placed at ({ox:g}, {oy:g}) on an empty top, written and read back "
          f"with {again.cells()} cells; cells without shapes: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"problem: the readback stopped: {type(error).__name__}: {error}")
        sys.exit(1)
