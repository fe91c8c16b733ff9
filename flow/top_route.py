#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from handoff import (TOP, HandoffError, die_outline, lef_pins, netlist_ports, number, outline_edges,
                     outline_rectangles, subtract, write_wrapper)

# SCRATCH TOP
# The SoC's die around the block, the block's place on it, and how far from
# each block pin its driver or load stands at the SoC.
DIE_UM = (403.2, 259.2)
CORE_MARGIN_UM = 14.4
BLOCK_ORIGIN_UM = (57.6, 57.6)
PORT_DISTANCE_UM = 8.0
FRONT_END_PORT_DISTANCE_UM = 24.0
FRONT_END_FLOP = "DFFHQNx1_ASAP7_75t_R"
FRONT_END_INPUTS = re.compile(r"^smp_(data\[\d+\]|valid|gate)$")
PORT_SIZE_UM = {"M4": (0.192, 0.024), "M5": (0.024, 0.192), "M6": (0.192, 0.032)}

# OpenROAD's global router takes the side a block pin faces from the nearest
# side of the block's bounding box, which for the notch's pins is wrong, and
# starts their route at the pin's inner end. A boundary of its routing cells
# (0.57 um from the die's origin on this platform) must then not lie within
# a pin's depth below the notch's south edge, nor within half a pin's depth
# left of its west edge. For that router the block moves up by rows and
# right by sites from its place until both hold.
OPEN_ROUTING_CELL_UM = 0.57
ROW_UM = 0.27
SITE_UM = 0.054


def open_router_origin(origin, notch_corner, depth):
    x, y = origin
    while (notch_corner[1] + y) % OPEN_ROUTING_CELL_UM < depth:
        y = round(y + ROW_UM, 4)
    while (notch_corner[0] + x) % OPEN_ROUTING_CELL_UM < depth / 2:
        x = round(x + SITE_UM, 4)
    return x, y


def pin_facing(box, rectangles):
    """the side of the L that a pin stands on, as the direction it faces"""
    x1, y1, x2, y2 = box
    for kind, at, low, high in outline_edges(rectangles):
        if kind == "v" and low - 0.001 <= y1 and y2 <= high + 0.001:
            if abs(x1 - at) < 0.001 and not inside(x1 - 0.01, (y1 + y2) / 2, rectangles):
                return "west"
            if abs(x2 - at) < 0.001 and not inside(x2 + 0.01, (y1 + y2) / 2, rectangles):
                return "east"
        if kind == "h" and low - 0.001 <= x1 and x2 <= high + 0.001:
            if abs(y1 - at) < 0.001 and not inside((x1 + x2) / 2, y1 - 0.01, rectangles):
                return "south"
            if abs(y2 - at) < 0.001 and not inside((x1 + x2) / 2, y2 + 0.01, rectangles):
                return "north"
    raise HandoffError(f"a pin at {box} stands on no side of the L")


def subtract_all(boxes, cuts):
    for cut in cuts:
        boxes = subtract(boxes, cut)
    return boxes


def inside(x, y, rectangles):
    return any(a <= x <= c and b <= y <= d for a, b, c, d in rectangles)


def outward(box, facing, distance):
    """the point at distance from the middle of the pin's outer end, in block coordinates"""
    x1, y1, x2, y2 = box
    return {"west": (x1 - distance, (y1 + y2) / 2), "east": (x2 + distance, (y1 + y2) / 2),
            "south": ((x1 + x2) / 2, y1 - distance), "north": ((x1 + x2) / 2, y2 + distance)}[facing]


def place_port(name, layer, point, origin):
    width, height = PORT_SIZE_UM[layer]
    x, y = point[0] + origin[0], point[1] + origin[1]
    return (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{number(x)} {number(y)}}} "
            f"-pin_size {{{number(width)} {number(height)}}} -placed_status")


def front_end_wrapper(ports, flopped, path):
    """the wrapper with a flop between each sample port and its block pin"""
    write_wrapper(ports, path)
    text = path.read_text()
    lines = [f"  wire q_{index};" for index in range(len(flopped))]
    for index, name in enumerate(flopped):
        lines.append(f"  {FRONT_END_FLOP} u_front_end_{index} (.CLK(clk_smp), .D({name}), .QN(q_{index}));")
    buses = {}
    for index, name in enumerate(flopped):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {})[bit] = f"q_{index}"
    instance = re.search(rf"  {TOP} u_block \((.*)\);", text)
    connections = []
    for connection in instance.group(1).split(", "):
        base = re.match(r"\.(\w+)\(", connection).group(1)
        if base not in buses:
            connections.append(connection)
        elif None in buses[base]:
            connections.append(f".{base}({buses[base][None]})")
        else:
            bits = buses[base]
            connections.append(f".{base}({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})")
    block = f"  {TOP} u_block ({', '.join(connections)});"
    path.write_text(text.replace(instance.group(0), "\n".join(lines) + "\n" + block))


# The platform's technology LEF has no overlap layer, so the abstract's size
# is the bounding box. An SoC that places cells in the notch adds one to its
# own technology LEF and gives the block the L as overlap obstructions.
def write_footprint(lef, tech_lef, rectangles, out):
    tech = tech_lef.read_text()
    if "\nEND LIBRARY" not in tech:
        raise HandoffError(f"{tech_lef} does not end its library")
    overlap = "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n"
    (out / "tech_overlap.lef").write_text(tech.replace("\nEND LIBRARY", "\n" + overlap + "END LIBRARY", 1))
    block = lef.read_text()
    shapes = "".join(f"     RECT  {' '.join(number(value) for value in box)} ;\n" for box in rectangles)
    if block.count("\n  OBS\n") != 1:
        raise HandoffError(f"{lef} has not one obstruction section")
    (out / "block_overlap.lef").write_text(block.replace("\n  OBS\n", "\n  OBS\n    LAYER OVERLAP ;\n" + shapes, 1))


def command_prepare(args):
    rectangles = outline_rectangles(die_outline(args.def_file))
    pins = lef_pins(args.lef)
    ports = netlist_ports(args.netlist)
    origin = BLOCK_ORIGIN_UM
    if args.open_router_place:
        corner = [min(box[2] for box in rectangles), min(box[3] for box in rectangles)]
        depth = max(max(x2 - x1, y2 - y1) for _, _, shapes in pins.values() for _, (x1, y1, x2, y2) in shapes[:1]
                    if max(x2 - x1, y2 - y1) < 1.0)
        origin = open_router_origin(origin, corner, depth)
    args.out.mkdir(parents=True, exist_ok=True)
    port_lines = []
    flopped = []
    flop_lines = []
    facings = {}
    for name in ports:
        if name not in pins:
            raise HandoffError(f"port {name} has no pin in {args.lef}")
        layer, box = pins[name][2][0]
        facing = pin_facing(box, rectangles)
        facings[facing] = facings.get(facing, 0) + 1
        if args.front_end and FRONT_END_INPUTS.match(name):
            flop = outward(box, facing, PORT_DISTANCE_UM)
            flop_lines.append(f"place_inst -name u_front_end_{len(flopped)} "
                              f"-location {{{number(flop[0] + origin[0])} {number(flop[1] + origin[1])}}}")
            flopped.append(name)
            port_lines.append(place_port(name, layer, outward(box, facing, FRONT_END_PORT_DISTANCE_UM), origin))
        else:
            port_lines.append(place_port(name, layer, outward(box, facing, PORT_DISTANCE_UM), origin))
    wrapper = args.out / "soc_top.v"
    if args.front_end:
        front_end_wrapper(ports, flopped, wrapper)
    else:
        write_wrapper(ports, wrapper)
    (args.out / "ports.tcl").write_text("\n".join(port_lines) + "\n")
    (args.out / "front_end.tcl").write_text("\n".join(flop_lines) + "\n")
    width = max(r[2] for r in rectangles)
    height = max(r[3] for r in rectangles)
    notch = [box for box in subtract_all([(0, 0, width, height)], rectangles)]
    if len(notch) != 1:
        raise HandoffError(f"the bounding box less the outline leaves {len(notch)} rectangles, not one notch")
    notch = [value + origin[index % 2] for index, value in enumerate(notch[0])]
    outline = [[value + origin[index % 2] for index, value in enumerate(box)] for box in rectangles]
    margin = CORE_MARGIN_UM
    (args.out / "setup.tcl").write_text(
        f"set die_area {{0 0 {number(DIE_UM[0])} {number(DIE_UM[1])}}}\n"
        f"set core_area {{{number(margin)} {number(margin)} {number(DIE_UM[0] - margin)} {number(DIE_UM[1] - margin)}}}\n"
        f"set block_origin {{{number(origin[0])} {number(origin[1])}}}\n"
        f"set notch {{{' '.join(number(value) for value in notch)}}}\n"
        f"set outline {{{' '.join('{' + ' '.join(number(value) for value in box) + '}' for box in outline)}}}\n"
        f"set front_end_flops {len(flopped)}\n")
    if args.footprint:
        write_footprint(args.lef, args.tech_lef, rectangles, args.out)
    sides = ", ".join(f"{count} {facing}" for facing, count in sorted(facings.items()))
    print(f"top_route prepare: block at ({number(origin[0])}, {number(origin[1])}), {len(ports)} ports ({sides}), "
          f"{len(flopped)} front-end flops, in {args.out}")
    return 0


# JUDGING THE ROUTE
def routing_layers(tech_lef):
    """{metal: width} and {via: (lower metal, upper metal)} of the technology LEF"""
    widths = {}
    vias = {}
    layer = via = None
    kind = None
    for line in tech_lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer, kind = words[1], None
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif layer and words[0] == "WIDTH" and kind == "ROUTING" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            vias[via].append(words[1])
        elif via and words[0] == "END" and words[1:] == [via]:
            via = None
    return widths, {name: [layer for layer in layers if layer in widths] for name, layers in vias.items()}


def def_sections(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise HandoffError(f"{path} gives no distance units")

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        return match.group(1) if match else ""
    return int(units.group(1)), section("COMPONENTS"), section("PINS"), section("NETS"), section("VIAS")


def statements(section):
    return [" ".join(part.split()) for part in section.split(";") if part.strip().startswith("-")]


def boxes_touch(a, b):
    return a[1] == b[1] and a[0][0] <= b[0][2] and b[0][0] <= a[0][2] and a[0][1] <= b[0][3] and b[0][1] <= a[0][3]


def net_items(route, units, widths, vias):
    """the wires and via ends of one net's routing as (box, layer, via index)"""
    items = []
    tokens = route.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    last = None
    via_count = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 1
        elif token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif layer is None and token in widths:
            layer, last = token, None
            index += 1
        elif token == "MASK":
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            half = widths[layer] * units / 2
            if last is not None:
                items.append(((min(x, last[0]) - half, min(y, last[1]) - half,
                               max(x, last[0]) + half, max(y, last[1]) + half), layer, None))
            else:
                items.append(((x - half, y - half, x + half, y + half), layer, None))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            items.append(((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), layer, None))
            index = close + 1
        elif token in vias:
            if last is None or len(vias[token]) != 2:
                raise HandoffError(f"via {token} without a point or with metals {vias[token]}")
            for metal in vias[token]:
                half = widths[metal] * units / 2
                items.append(((last[0] - half, last[1] - half, last[0] + half, last[1] + half), metal, via_count))
            layer = vias[token][1] if vias[token][0] == layer else vias[token][0]
            via_count += 1
            index += 1
        else:
            raise HandoffError(f"unparsed routing word {token}")
    return items


def connected(items, terminals):
    """whether the terminals lie in one piece of the net's routing"""
    nodes = items + terminals
    parent = list(range(len(nodes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            same_via = nodes[first][2] is not None and nodes[first][2] == nodes[second][2]
            if same_via or boxes_touch(nodes[first], nodes[second]):
                parent[find(first)] = find(second)
    roots = {find(len(items) + index) for index in range(len(terminals))}
    return len(roots) == 1


def check_nets(def_path, lef, tech_lef, faults, notes):
    units, components, pins_section, nets, via_section = def_sections(def_path)
    widths, vias = routing_layers(tech_lef)
    for statement in statements(via_section):
        name = statement.split()[1]
        vias[name] = [layer for layer in re.findall(r"(?:RECT|POLYGON|LAYERS)\s+(\S+)", statement) if layer in widths]
        for cut in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement):
            vias[name] = [cut[0], cut[2]]
    block = re.search(rf"- u_block {TOP} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    if not block or block.group(3) != "N":
        raise HandoffError(f"{def_path} does not hold u_block placed in orientation N")
    origin = (int(block.group(1)), int(block.group(2)))
    block_pins = {}
    for name, (direction, use, shapes) in lef_pins(lef).items():
        block_pins[name] = [((origin[0] + x1 * units, origin[1] + y1 * units, origin[0] + x2 * units,
                              origin[1] + y2 * units), layer, None) for layer, (x1, y1, x2, y2) in shapes]
    ports = {}
    for statement in statements(pins_section):
        name = statement.split()[1]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape or not place or place.group(3) != "N":
            raise HandoffError(f"port {name} has no shape or place in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        dx1, dy1, dx2, dy2 = (int(shape.group(index)) for index in range(2, 6))
        ports[name] = [((x + dx1, y + dy1, x + dx2, y + dy2), shape.group(1), None)]
    open_nets = []
    routed = 0
    for statement in statements(nets):
        name = statement.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        terminals = []
        for owner, pin in members:
            if owner == "PIN":
                terminals += ports.get(pin, [])
            elif owner == "u_block":
                terminals += block_pins.get(pin, [])
        route = statement.split("+ ROUTED", 1)
        if len(members) != 2 or len(terminals) < 2:
            raise HandoffError(f"net {name} does not join one port and one block pin")
        if len(route) == 1 or not connected(net_items("+ ROUTED" + route[1], units, widths, vias), terminals):
            open_nets.append(name)
        else:
            routed += 1
    if open_nets:
        faults.append(f"{len(open_nets)} nets not routed from their port to the block's pin: "
                      f"{', '.join(open_nets[:8])}")
    else:
        notes.append(f"every one of the {routed} signal nets routed from its top port to the block's pin")
    return routed, open_nets


def command_judge(args):
    faults = []
    notes = []
    log = args.log.read_text(errors="replace")
    if args.front_end:
        result = re.search(r"^top_route: front end (\d+) flops, (\d+) inside the notch, (\d+) over the L, "
                           r"placement (legal|not legal)$", log, re.M)
        if not result:
            faults.append(f"{args.log.name}: no front-end placement result")
        else:
            flops, notch, over, legal = result.groups()
            line = f"front end ({args.label}): {notch} of {flops} flops inside the notch, {over} over the L, {legal}"
            good = int(notch) == int(flops) and int(over) == 0 and legal == "legal"
            (notes if good or not args.expect_notch else faults).append(line)
    else:
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$", log, re.M)
        if not totals:
            faults.append(f"{args.log.name}: no congestion report from global routing")
        elif int(totals[-1][2]) > 0:
            faults.append(f"global route: {totals[-1][2]} overflows (horizontal {totals[-1][0]}, "
                          f"vertical {totals[-1][1]})")
        else:
            notes.append("global route: no overflow")
        counts = re.findall(r"Number of violations = (\d+)", log)
        if args.global_only:
            if "top_route: done" not in log:
                faults.append(f"{args.log.name}: global routing did not finish")
        elif not counts or "top_route: done" not in log:
            faults.append(f"{args.log.name}: detailed routing did not finish")
        elif int(counts[-1]) > 0:
            places = re.findall(r"^\s+\d+ at \( ([\d.]+ [\d.]+) \) - .*$", log, re.M)
            faults.append(f"detailed route: {counts[-1]} violations, first at ({', '.join(places[:3])})")
        else:
            notes.append("detailed route: no violation")
        supplies = re.findall(r"^top_route: supply (\S+) (POWER|GROUND) (\d+) shapes on M9, (\d+) under an obstruction$",
                              log, re.M)
        for name in ("VDD", "VSS"):
            found = [entry for entry in supplies if entry[0] == name]
            if not found or int(found[0][2]) == 0:
                faults.append(f"{name}: no shape on M9")
            elif int(found[0][3]) > 0:
                faults.append(f"{name}: {found[0][3]} of {found[0][2]} M9 shapes under an obstruction")
            else:
                notes.append(f"{name}: all {found[0][2]} M9 shapes free of obstructions on M9 and above")
        if args.global_only:
            pass
        elif (args.dir / "soc_top.def").is_file():
            check_nets(args.dir / "soc_top.def", args.lef, args.tech_lef, faults, notes)
        else:
            faults.append("soc_top.def: missing, so the nets were not traced")
    lines = [f"pass {note}" for note in notes] + [f"FAIL {fault}" for fault in faults]
    lines.append(f"top route {args.label}: {len(notes)} passed, {len(faults)} failed")
    text = "\n".join(lines) + "\n"
    args.report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare", help="write the scratch top's netlist and port places")
    prepare.add_argument("--lef", type=Path, required=True)
    prepare.add_argument("--netlist", type=Path, required=True, help="the block's netlist, for its ports")
    prepare.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, for the outline")
    prepare.add_argument("--front-end", action="store_true", help="a flop at the SoC before each sample pin")
    prepare.add_argument("--open-router-place", action="store_true",
                         help="move the block to where OpenROAD's global router reaches the notch's pins")
    prepare.add_argument("--footprint", action="store_true", help="copies of the LEFs with the L on an overlap layer")
    prepare.add_argument("--tech-lef", type=Path, help="the platform's technology LEF, for --footprint")
    prepare.add_argument("--out", type=Path, required=True)
    judge = commands.add_parser("judge", help="judge a scratch top's route or front-end placement")
    judge.add_argument("--dir", type=Path, required=True, help="the session's folder")
    judge.add_argument("--log", type=Path, required=True)
    judge.add_argument("--lef", type=Path, required=True, help="the block's LEF as the session read it")
    judge.add_argument("--tech-lef", type=Path, required=True)
    judge.add_argument("--front-end", action="store_true")
    judge.add_argument("--global-only", action="store_true", help="a session that stopped after global routing")
    judge.add_argument("--expect-notch", action="store_true", help="fail unless every flop lies in the notch")
    judge.add_argument("--label", required=True)
    judge.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    try:
        return {"prepare": command_prepare, "judge": command_judge}[args.command](args)
    except (OSError, KeyError, ValueError, HandoffError) as error:
        print(f"top_route {args.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
