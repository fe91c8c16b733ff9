#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from view_compare import ViewError, read_lef

TOLERANCE = 1e-4


# OUTLINE
def rectangles(lines):
    """The rectangles of shape lines as (layer, x1, y1, x2, y2)."""
    found = []
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[1] == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[2:])
            found.append((words[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def outline_edges(obstructions, pins):
    """The boundary of the block as edges (facing, axis coordinate, start, end).

    The outline is the union of the obstructions on the layers that carry no
    pin, because the obstructions of a pin layer are opened around its pins."""
    pin_layers = {shape[0] for shapes in pins.values() for shape in rectangles(shapes)}
    cover = [shape[1:] for shape in rectangles(obstructions) if shape[0] not in pin_layers]
    if not cover:
        raise ViewError("no obstruction layer without pins, so the outline is unknown")
    xs = sorted({value for box in cover for value in (box[0], box[2])})
    ys = sorted({value for box in cover for value in (box[1], box[3])})

    def covered(column, row):
        if not (0 <= column < len(xs) - 1 and 0 <= row < len(ys) - 1):
            return False
        x = (xs[column] + xs[column + 1]) / 2
        y = (ys[row] + ys[row + 1]) / 2
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in cover)

    # Cell sides between a covered and an open cell, joined along each line
    sides = {}
    for column in range(len(xs) - 1):
        for row in range(-1, len(ys) - 1):
            below, above = covered(column, row), covered(column, row + 1)
            if below != above:
                facing = "north" if below else "south"
                sides.setdefault((facing, ys[row + 1]), []).append((xs[column], xs[column + 1]))
    for row in range(len(ys) - 1):
        for column in range(-1, len(xs) - 1):
            left, right = covered(column, row), covered(column + 1, row)
            if left != right:
                facing = "east" if left else "west"
                sides.setdefault((facing, xs[column + 1]), []).append((ys[row], ys[row + 1]))
    edges = []
    for (facing, position), spans in sides.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if abs(low - end) < TOLERANCE:
                end = high
            else:
                edges.append((facing, position, start, end))
                start, end = low, high
        edges.append((facing, position, start, end))
    return sorted(edges)


def edge_name(edge):
    facing, position, start, end = edge
    along = "x" if facing in ("north", "south") else "y"
    across = "y" if along == "x" else "x"
    return f"{facing}-facing edge at {across} = {position:g} ({along} {start:g} to {end:g})"


# PIN ORDER
def pin_order(pins, edges):
    """The pins on each edge, sorted along it, and the pins on no edge."""
    order = {edge: [] for edge in edges}
    inside = []
    for name, shapes in pins.items():
        placed = False
        for _, x1, y1, x2, y2 in rectangles(shapes):
            for edge in edges:
                facing, position, start, end = edge
                if facing in ("north", "south"):
                    touches = min(abs(y1 - position), abs(y2 - position)) < TOLERANCE
                    within = start - TOLERANCE <= x1 and x2 <= end + TOLERANCE
                    centre = (x1 + x2) / 2
                else:
                    touches = min(abs(x1 - position), abs(x2 - position)) < TOLERANCE
                    within = start - TOLERANCE <= y1 and y2 <= end + TOLERANCE
                    centre = (y1 + y2) / 2
                if touches and within:
                    order[edge].append((centre, name))
                    placed = True
                    break
            if placed:
                break
        if not placed:
            inside.append(name)
    return {edge: [name for _, name in sorted(found)] for edge, found in order.items()}, sorted(inside)


def compare_pins(released, grade):
    differences = []
    header_a, pins_a, obstruction_a = read_lef(released)
    header_b, pins_b, obstruction_b = read_lef(grade)
    for key in header_a:
        if header_a[key] != header_b[key]:
            differences.append(f"{key} {header_a[key]} is {header_b[key]}")

    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            differences.append(f"pin {pin} is missing")
        elif pin not in pins_a:
            differences.append(f"pin {pin} is new")
        elif pins_a[pin] != pins_b[pin]:
            moved = sorted(set(pins_a[pin]) ^ set(pins_b[pin]))
            differences.append(f"pin {pin} differs: {'; '.join(moved[:2])}")

    edges_a = outline_edges(obstruction_a, pins_a)
    edges_b = outline_edges(obstruction_b, pins_b)
    for edge in sorted(set(edges_a) ^ set(edges_b)):
        differences.append(f"outline: the {edge_name(edge)} is only in the "
                           f"{'released' if edge in edges_a else 'grade'} abstract")
    order_a, inside_a = pin_order(pins_a, edges_a)
    order_b, inside_b = pin_order(pins_b, edges_b)
    for edge in edges_a:
        if edge not in order_b or order_a[edge] == order_b[edge]:
            continue
        first = next((index for index, (name_a, name_b) in enumerate(zip(order_a[edge], order_b[edge]))
                      if name_a != name_b), min(len(order_a[edge]), len(order_b[edge])))
        released_name = order_a[edge][first] if first < len(order_a[edge]) else "no pin"
        grade_name = order_b[edge][first] if first < len(order_b[edge]) else "no pin"
        differences.append(f"pin order on the {edge_name(edge)} differs at place {first + 1} of "
                           f"{len(order_a[edge])}: {grade_name} where the released abstract has {released_name}")
    if inside_a != inside_b:
        differences.append(f"pins on no edge: {' '.join(inside_a) or 'none'} in the released abstract, "
                           f"{' '.join(inside_b) or 'none'} in the grade")
    counts = ", ".join(f"{len(order_a[edge])} on the {edge_name(edge)}" for edge in edges_a if order_a[edge])
    return header_a, len(pins_a), len(edges_a), counts, inside_a, differences


def main():
    parser = argparse.ArgumentParser(description="Hold a grade's abstract pins against the released abstract")
    parser.add_argument("--released", required=True, help="folder of the released views")
    parser.add_argument("--grade", required=True, help="folder of the grade's views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        header, pins, edges, counts, inside, differences = compare_pins(Path(args.released) / args.lef,
                                                                         Path(args.grade) / args.lef)
    except (ViewError, OSError, ValueError) as error:
        lines.append(f"FAIL views: {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2
    if differences:
        lines += [f"FAIL {args.lef}: {difference}" for difference in differences]
    else:
        lines.append(f"pass {args.lef}: SIZE {header['SIZE']} and {pins} pins with the shapes and layers "
                     f"of the released abstract")
        lines.append(f"pass {args.lef}: pin order equal on {edges} outline edges ({counts}), "
                     f"{len(inside)} pins on no edge ({' '.join(inside)})")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
