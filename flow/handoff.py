#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TOP = "solano_tme"


class HandoffError(Exception):
    pass


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# DIE OUTLINE
def die_outline(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise HandoffError(f"{def_path} has no DIEAREA")
        else:
            raise HandoffError(f"{def_path} has no DIEAREA")
    if units is None:
        raise HandoffError(f"{def_path} gives no distance units")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return [(x / units, y / units) for x, y in points]


# A rectilinear outline is cut into horizontal slabs, and slabs with the same
# extent in x are merged, so the L gives two rectangles.
def outline_rectangles(points):
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[::2], crossings[1::2]))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x1, low, x2, high) for low, high, spans in slabs for x1, x2 in spans]


# The rectangle of an obstruction line, or None for any other line
def obstruction_shapes(lines):
    inside = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
        elif inside and stripped == "END":
            inside = False
        elif inside and stripped.startswith("POLYGON"):
            raise HandoffError("the abstract has a polygon among its obstructions")
        elif inside and stripped.startswith("RECT"):
            yield line, tuple(float(value) for value in stripped.split()[1:5])
            continue
        yield line, None


def layer_clearances(tech_lef):
    """{layer: the largest spacing of the layer's rules}, wide-metal spacing included"""
    clearances = {}
    layer = None
    in_table = False
    for line in tech_lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            in_table = False
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif layer and words[0] == "SPACING" and len(words) >= 2 and re.match(r"^[\d.]+$", words[1]):
            clearances[layer] = max(clearances.get(layer, 0.0), float(words[1]))
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and in_table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if re.match(r"^[\d.]+$", word)]
            clearances[layer] = max([clearances.get(layer, 0.0)] + values)
        elif layer and in_table and words[0] not in ("PARALLELRUNLENGTH",) and not re.match(r"^[\d.]+$", words[0]):
            in_table = False
    return clearances


def subtract(boxes, cut):
    """the parts of boxes outside the rectangle cut"""
    left = []
    a, b, c, d = cut
    for x1, y1, x2, y2 in boxes:
        if a >= x2 or c <= x1 or b >= y2 or d <= y1:
            left.append((x1, y1, x2, y2))
            continue
        if y1 < b:
            left.append((x1, y1, x2, b))
        if d < y2:
            left.append((x1, d, x2, y2))
        low, high = max(y1, b), min(y2, d)
        if x1 < a:
            left.append((x1, low, a, high))
        if c < x2:
            left.append((c, low, x2, high))
    return left


# An obstruction that covers a pin hides the pin's access from a router at
# the top, and one that ends a few nanometres from it is a spacing fault to
# the first wire that lands there. Each signal pin therefore gets an opening
# in the obstruction of its own layer, from its inner end to the outline and
# as wide as the pin plus the layer's wide-metal spacing on each side. The
# supply pins on M9 are left uncovered over their own shapes, so that the SoC
# can drop its vias on them, and no layer above M9 is obstructed, since the
# block draws nothing there.
LAYERS_ABOVE_BLOCK = ("Pad",)


def pin_openings(pins, rectangles, clearances):
    openings = {}
    for name, (direction, use, shapes) in pins.items():
        for layer, box in shapes:
            if use in ("POWER", "GROUND"):
                openings.setdefault(layer, []).append(box)
                continue
            space = clearances.get(layer)
            if space is None:
                raise HandoffError(f"the technology LEF gives no spacing for {layer} of pin {name}")
            x1, y1, x2, y2 = box
            if not on_outline(box, rectangles):
                raise HandoffError(f"pin {name} does not touch the outline")
            horizontal = any(abs(x - at) < 0.001 for kind, at, low, high in outline_edges(rectangles)
                             if kind == "v" and low - 0.001 <= y1 and y2 <= high + 0.001 for x in (x1, x2))
            if horizontal:
                openings.setdefault(layer, []).append((x1, y1 - space, x2, y2 + space))
            else:
                openings.setdefault(layer, []).append((x1 - space, y1, x2 + space, y2))
    return openings


# A database read from a DEF lists the supply terminals first, and one built
# stage by stage lists them last. The supply pins are moved after the signal
# pins, so that the abstract of an ECO read from a DEF stays byte for byte
# that of the release it patches.
def supply_pins_last(lines):
    header, signal, supply, rest = [], [], [], []
    block = None
    for line in lines:
        words = line.split()
        if block is None and words[:1] == ["PIN"] and len(words) == 2:
            block = [line]
        elif block is None:
            (rest if signal or supply else header).append(line)
        else:
            block.append(line)
            if words == ["END", block[0].split()[1]]:
                uses = {" ".join(entry.split()) for entry in block}
                (supply if uses & {"USE POWER ;", "USE GROUND ;"} else signal).extend(block)
                block = None
    if block is not None:
        raise HandoffError(f"pin {block[0].split()[1]} is not closed")
    return header + signal + supply + rest


def clip_lef(raw, out, rectangles, clearances):
    pins = lef_pins(raw)
    openings = pin_openings(pins, rectangles, clearances)
    written = []
    before = after = cut = 0
    layer = None
    above = False
    for line, shape in obstruction_shapes(raw.read_text().splitlines()):
        words = line.split()
        if shape is None and words[:1] == ["LAYER"] and len(words) == 3:
            layer = words[1]
            above = layer in LAYERS_ABOVE_BLOCK
            if above:
                continue
        if shape is None:
            written.append(line)
            continue
        before += 1
        if above:
            continue
        indent = line[:len(line) - len(line.lstrip())]
        x1, y1, x2, y2 = shape
        boxes = []
        for left, bottom, right, top in rectangles:
            box = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
            if box[0] < box[2] and box[1] < box[3]:
                boxes.append(box)
        for opening in openings.get(layer, []):
            boxes = subtract(boxes, opening)
        for box in boxes:
            written.append(f"{indent}RECT  {' '.join(number(value) for value in box)} ;")
            after += 1
    if before == 0:
        raise HandoffError(f"{raw} has no obstructions")
    out.write_text("\n".join(supply_pins_last(written)) + "\n")
    return before, after, sum(len(boxes) for boxes in openings.values())


def command_lef(args):
    rectangles = outline_rectangles(die_outline(args.def_file))
    before, after, openings = clip_lef(args.raw, args.out, rectangles, layer_clearances(args.tech_lef))
    shapes = ", ".join(f"({number(a)} {number(b)}) to ({number(c)} {number(d)})" for a, b, c, d in rectangles)
    print(f"handoff lef: {before} obstructions cut to {after} inside the die, {shapes}, "
          f"with {openings} pin openings")
    return 0


# TRUNK PLAN
def placed_gates(def_path, gates):
    found = {gate: [] for gate in gates}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    section = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section or units is None:
                continue
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            for gate in gates:
                if name.startswith(gate + ".") and master.startswith("ICG"):
                    found[gate].append((name, master, int(match.group(3)) / units,
                                        int(match.group(4)) / units, match.group(5)))
    if units is None:
        raise HandoffError(f"{def_path} gives no distance units")
    for gate, cells in found.items():
        if len(cells) != 1:
            raise HandoffError(f"{gate} holds {len(cells)} placed clock gate cells in {def_path}, not one")
    return {gate: cells[0] for gate, cells in found.items()}


def command_trunk(args):
    report = json.loads(args.report.read_text())
    plan = json.loads(args.plan.read_text())
    figures = report["figures"]
    corners = report["targets"]["corners"]
    gates = {entry["region"]: entry["gate"] for entry in plan["gates"]}
    placed = placed_gates(args.def_file, list(gates.values()))
    port = next(pin for pin in plan["pins"] if pin["port"] == "clk_smp")
    source = report["source"]

    lines = [
        f"{TOP} clock trunk of {source['database']} ({source['parasitics']} parasitics)",
        "Written by make handoff from the clock report of that database. Times in ps, places in um.",
        "",
        f"clk_smp enters on {port['layer']} at ({number(port['x'])}, {number(port['y'])}) on the {port['edge']} edge.",
        "",
        "REGIONAL GATES",
        f"{'region':8s} {'gate cell':28s} {'master':20s} {'x':>9s} {'y':>9s}  orient",
    ]
    for region, gate in gates.items():
        name, master, x, y, orient = placed[gate]
        lines.append(f"{region:8s} {name:28s} {master:20s} {x:9.3f} {y:9.3f}  {orient}")
    for corner in corners:
        lines += ["", f"INSERTION AT {corner.upper()}",
                  f"{'region':8s} {'sinks':>6s} {'gate':>7s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>6s}"]
        for region, by_corner in figures["regions"].items():
            row = by_corner[corner]
            gate = f"{row['gate_arrival_ps']:.1f}" if "gate_arrival_ps" in row else "-"
            lines.append(f"{region:8s} {row['sinks']:6d} {gate:>7s} {row['insertion_min_ps']:7.1f} "
                         f"{row['insertion_mean_ps']:7.1f} {row['insertion_max_ps']:7.1f} {row['skew_ps']:6.1f}")
        ring = figures["clk_ring"][corner]
        lines.append(f"{'clk_ring':8s} {ring['sinks']:6d} {'-':>7s} {ring['insertion_min_ps']:7.1f} "
                     f"{ring['insertion_mean_ps']:7.1f} {ring['insertion_max_ps']:7.1f} {ring['skew_ps']:6.1f}")
        whole = figures["corners"][corner]
        lines.append(f"clk_smp at {corner}: largest insertion {whole['max_insertion_ps']}, skew {whole['max_skew_ps']}, "
                     f"port registers at a mean of {whole['port_register_mean_ps']} "
                     f"with a spread of {whole['port_register_spread_ps']}")
    lines += ["", "Gate, min, mean and skew take each arrival halfway between early and late, gate at the clock pin",
              "of the region's gate and the others over its sinks. Max is the latest arrival at a sink.", "", "TARGETS"]
    for entry in report["judged"]:
        verdict = "met" if entry["met"] else "MISSED"
        lines.append(f"{entry['figure']:32s} {entry['value']:9.2f}  {entry['sense']} {entry['target']:<8g} {verdict}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff trunk: wrote {args.out}")
    if args.table:
        args.table.write_text(trunk_table(gates, placed, figures, corners, source))
        print(f"handoff trunk: wrote {args.table}")
    return 0


# The same plan as a reStructuredText table for the integration notes: one row
# a region, with its gate, and insertion and skew at each corner.
def trunk_table(gates, placed, figures, corners, source):
    head = ["region", "gate cell", "master", "place (um)"]
    for corner in corners:
        head += [f"{corner.upper()} insertion min / mean / max (ps)", f"{corner.upper()} skew (ps)"]
    rows = []
    for region, by_corner in figures["regions"].items():
        name, master, x, y, orient = placed[gates[region]] if region in gates else ("-", "-", None, None, "")
        place = f"({x:.3f}, {y:.3f}) {orient}" if x is not None else "-"
        row = [region, f"``{name}``" if name != "-" else "-", master, place]
        for corner in corners:
            figure = by_corner[corner]
            row += [f"{figure['insertion_min_ps']:.1f} / {figure['insertion_mean_ps']:.1f} / "
                    f"{figure['insertion_max_ps']:.1f}", f"{figure['skew_ps']:.1f}"]
        rows.append(row)
    row = ["clk_ring", "-", "-", "-"]
    for corner in corners:
        figure = figures["clk_ring"][corner]
        row += [f"{figure['insertion_min_ps']:.1f} / {figure['insertion_mean_ps']:.1f} / "
                f"{figure['insertion_max_ps']:.1f}", f"{figure['skew_ps']:.1f}"]
    rows.append(row)
    lines = [f".. Written by flow/handoff.py trunk from the clock report of {source['database']}.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


# BOUNDARY CONSTRAINTS
# The SDC view of a mode, cut to what applies at the block's ports: commands
# that name a pin or cell inside the block are left out, and each port delay
# loses its reference pin, so that it counts from the clock port. Both copies
# leave out the port drivers. The model's copy keeps the derates that apply to
# every cell, since the model's arcs hold nominal delays, and leaves out the
# derates of the memories, whose cells are inside the model, and
# current_design.
def sdc_commands(text):
    command = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        if command.strip() and not command.lstrip().startswith("#"):
            yield " ".join(command.split())
        command = ""
    if command.strip():
        raise HandoffError("the constraints end inside a continued line")


REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


def command_boundary(args):
    model, flat = [], []
    left_out = references = 0
    for command in sdc_commands(args.sdc.read_text()):
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            command, found = REFERENCE_PIN.subn("", command)
            references += found
        if re.search(r"\[get_(pins|cells|nets|lib_cells)\b", command) and word != "set_timing_derate":
            left_out += 1
            continue
        if word == "set_driving_cell":
            continue
        if word == "set_timing_derate":
            flat.append(command)
            if "get_lib_cells" not in command:
                model.append(command)
            continue
        flat.append(command)
        if word != "current_design":
            model.append(command)
    if not any(command.startswith("create_clock") for command in model):
        raise HandoffError(f"{args.sdc} defines no clock on a port")
    header = [f"# Port constraints of {args.sdc.name} for the check of the timing models,",
              "# written by flow/handoff.py boundary. Delays count from the clock ports."]
    args.model_sdc.write_text("\n".join(header + model) + "\n")
    args.flat_sdc.write_text("\n".join(header + flat) + "\n")
    print(f"handoff boundary: {args.sdc.name}: {len(model)} commands for the model, {left_out} inside the block "
          f"left out, {references} reference pins dropped")
    return 0


# CHECKS
def run_tool(tool, script, work):
    path = work / script[0]
    path.write_text(script[1])
    try:
        result = subprocess.run([tool, "-no_splash", "-exit", str(path)], capture_output=True, text=True,
                                errors="replace", timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    (work / (script[0] + ".log")).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def tcl_path(path):
    return "{" + str(Path(path).resolve()) + "}"


def check_liberty(path, sta, work, faults, notes):
    script = (f"readback_{path.stem}.tcl",
              f"read_liberty {tcl_path(path)}\n"
              "foreach lib [get_libs *] {\n"
              "    puts \"readback: library [get_name $lib]\"\n"
              "    foreach cell [get_lib_cells [get_name $lib]/*] {\n"
              "        set pins [get_lib_pins [get_name $lib]/[get_name $cell]/*]\n"
              "        puts \"readback: cell [get_name $cell] [llength $pins]\"\n"
              "    }\n"
              "}\n")
    code, text = run_tool(sta, script, work)
    if code != 0:
        last = [line for line in text.splitlines() if line.startswith(("Error", "error"))] or text.splitlines()[-1:]
        faults.append(f"{path.name}: not readable by OpenSTA ({last[0] if last else 'no output'})")
        return
    libraries = re.findall(r"^readback: library (\S+)", text, re.M)
    cells = re.findall(r"^readback: cell (\S+) (\d+)", text, re.M)
    if [name for name, _ in cells] != [TOP]:
        faults.append(f"{path.name}: holds {len(cells)} cells ({' '.join(name for name, _ in cells)}), not {TOP} alone")
        return
    notes.append(f"{path.name}: read by OpenSTA, library {' '.join(libraries)}, {len(cells)} cell "
                 f"({cells[0][0]}, {cells[0][1]} pins and buses)")


def check_constraints(path, sta, work, netlist, libraries, faults, notes):
    reads = "".join(f"read_liberty {tcl_path(lib)}\n" for lib in libraries)
    script = (f"readback_{path.stem}.tcl",
              reads + f"read_verilog {tcl_path(netlist)}\nlink_design {TOP}\n"
              "puts \"readback: constraints start\"\n"
              f"read_sdc {tcl_path(path)}\n"
              "puts \"readback: constraints end\"\n"
              "puts \"readback: clocks [lmap clock [all_clocks] {get_name $clock}]\"\n")
    code, text = run_tool(sta, script, work)
    if code != 0:
        last = [line for line in text.splitlines() if line.startswith(("Error", "error"))] or text.splitlines()[-1:]
        faults.append(f"{path.name}: not readable on the final netlist ({last[0] if last else 'no output'})")
        return
    match = re.search(r"^readback: constraints start$(.*?)^readback: constraints end$", text, re.M | re.S)
    if not match:
        faults.append(f"{path.name}: the readback did not reach the end of the constraints")
        return
    messages = [line for line in match.group(1).splitlines() if line.startswith(("Warning", "Error"))]
    for line in messages[:10]:
        faults.append(f"{path.name}: {line}")
    clocks = re.search(r"^readback: clocks(.*)$", text, re.M).group(1).split()
    if not clocks:
        faults.append(f"{path.name}: defines no clock")
    if not messages and clocks:
        notes.append(f"{path.name}: read on the final netlist without a warning, clocks {' '.join(clocks)}")


def check_abstract(path, openroad, work, tech_lef, rectangles, faults, notes):
    script = (f"readback_{path.stem}.tcl",
              f"read_lef {tcl_path(tech_lef)}\nread_lef {tcl_path(path)}\n"
              f"set master [[ord::get_db] findMaster {TOP}]\n"
              "set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]\n"
              "puts \"readback: block [expr {[$master getWidth] / double($dbu)}] "
              "[expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]] "
              "[llength [$master getObstructions]]\"\n")
    code, text = run_tool(openroad, script, work)
    match = re.search(r"^readback: block (\S+) (\S+) (\d+) (\d+)$", text, re.M)
    if code != 0 or not match:
        last = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))] or text.splitlines()[-1:]
        faults.append(f"{path.name}: not readable by OpenROAD ({last[0] if last else 'no output'})")
        return
    outside = 0
    for _, shape in obstruction_shapes(path.read_text().splitlines()):
        if shape is not None and not any(shape[0] >= left and shape[1] >= bottom and shape[2] <= right
                                         and shape[3] <= top for left, bottom, right, top in rectangles):
            outside += 1
    if outside:
        faults.append(f"{path.name}: {outside} obstructions reach outside the die outline")
        return
    width, height, pins, shapes = match.groups()
    notes.append(f"{path.name}: read by OpenROAD, block {number(float(width))} x {number(float(height))} um, "
                 f"{pins} pins, {shapes} obstructions, all inside the die outline")


# THE BLOCK'S PORTS
def netlist_ports(path):
    """{port bit: direction} from the top module's declarations"""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in (name.strip() for name in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise HandoffError(f"{path} declares no ports")
    return ports


def lef_pins(path):
    """{pin: (direction, use, [(layer, (x1, y1, x2, y2))])} of the block's macro"""
    pins = {}
    current = layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = ["", "SIGNAL", []]
        elif current and words[0] == "END" and words[1:] == [current]:
            current = None
        elif current and words[0] == "DIRECTION":
            pins[current][0] = words[1].lower()
        elif current and words[0] == "USE":
            pins[current][1] = words[1]
        elif current and words[0] == "LAYER":
            layer = words[1]
        elif current and words[0] == "RECT":
            pins[current][2].append((layer, tuple(float(value) for value in words[1:5])))
    return {name: tuple(value) for name, value in pins.items()}


def check_pins(abstract, netlist, faults, notes):
    ports = netlist_ports(netlist)
    pins = lef_pins(abstract)
    signal = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    supply = sorted(f"{name} ({pin[1].lower()})" for name, pin in pins.items() if pin[1] in ("POWER", "GROUND"))
    problems = [f"{name} is in the netlist only" for name in sorted(set(ports) - set(signal))]
    problems += [f"{name} is in the LEF only" for name in sorted(set(signal) - set(ports))]
    problems += [f"{name} is {signal[name][0]} in the LEF and {ports[name]} in the netlist"
                 for name in sorted(set(ports) & set(signal)) if signal[name][0] != ports[name]]
    problems += [f"{name} has no shape" for name in sorted(signal) if not signal[name][2]]
    if supply != ["VDD (power)", "VSS (ground)"]:
        problems.append(f"the supply pins are {', '.join(supply) or 'missing'}, not VDD and VSS")
    for problem in problems[:10]:
        faults.append(f"{abstract.name} against {netlist.name}: {problem}")
    if len(problems) > 10:
        faults.append(f"{abstract.name} against {netlist.name}: {len(problems) - 10} more differences")
    if not problems:
        notes.append(f"{abstract.name} against {netlist.name}: the same {len(ports)} signal pins with the same "
                     f"directions, and {', '.join(supply)}")
    return ports, pins


def write_wrapper(ports, path):
    """a top whose ports carry the block's names, with the block as u_block"""
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    declarations = []
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits != [None] else ""
        declarations.append(f"  {direction} {width}{base}")
    connections = ", ".join(f".{base}({base})" for base in buses)
    path.write_text(f"module soc_top (\n{','.join(chr(10) + line for line in declarations)[1:]}\n);\n"
                    f"  {TOP} u_block ({connections});\nendmodule\n")


# THE MODELS AT THEIR BOUNDARY
# Each model is read in the wrapper with its mode's port constraints, and the
# worst slack through each port is set against flat timing of the netlist
# with its SPEF at the same corner and with the same constraints. A model
# that reads better than the flat netlist hides misses at the SoC.
MODEL_TOLERANCE_PS = 2.0


def port_slacks(text):
    slacks = {}
    for name, late, early in re.findall(r"^port (\S+) (\S+) (\S+)$", text, re.M):
        slacks[name] = tuple(None if value in ("INF", "-INF") or abs(float(value)) > 1e20 else float(value)
                             for value in (late, early))
    return slacks


def sdc_clock_ports(path):
    ports = set()
    for command in sdc_commands(path.read_text()):
        if command.startswith("create_clock"):
            for names in re.findall(r"\[get_ports \{([^}]+)\}\]", command):
                ports.update(names.split())
    return ports


def sdc_latency_free_ports(path):
    """ports whose bound counts without clock latency, which a model's arc cannot hold"""
    ports = set()
    for command in sdc_commands(path.read_text()):
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            source = command.split("-from", 1)[1] if "-from" in command else ""
            for names in re.findall(r"\[get_ports \{([^}]+)\}\]", source):
                ports.update(names.split())
    return ports


def check_model(model, sdc, flat_ports, wrapper, sta, work, faults, notes):
    script = (f"readback_{model.stem}_boundary.tcl",
              f"read_liberty {tcl_path(model)}\nread_verilog {tcl_path(wrapper)}\nlink_design soc_top\n"
              "puts \"readback: constraints start\"\n"
              f"read_sdc {tcl_path(sdc)}\n"
              "puts \"readback: constraints end\"\n"
              "foreach port [concat [all_inputs] [all_outputs]] {\n"
              "    puts \"port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]\"\n"
              "}\n")
    code, text = run_tool(sta, script, work)
    match = re.search(r"^readback: constraints start$(.*?)^readback: constraints end$", text, re.M | re.S)
    if code != 0 or not match:
        last = [line for line in text.splitlines() if line.startswith(("Error", "error"))] or text.splitlines()[-1:]
        faults.append(f"{model.name}: not timed in a wrapper with {sdc.name} ({last[0] if last else 'no output'})")
        return
    messages = [line for line in match.group(1).splitlines() if line.startswith(("Warning", "Error"))]
    for line in messages[:5]:
        faults.append(f"{model.name} with {sdc.name}: {line}")
    if not flat_ports.is_file():
        faults.append(f"{model.name}: flat port slacks {flat_ports} missing")
        return
    flat = port_slacks(flat_ports.read_text())
    boundary = port_slacks(text)
    clocks = sdc_clock_ports(sdc)
    latency_free = sdc_latency_free_ports(sdc)
    problems = []
    differences = {"setup": [], "hold": []}
    model_only = []
    set_aside = []
    for name in sorted(set(flat) | set(boundary)):
        if name in clocks:
            continue
        if name not in flat or name not in boundary:
            problems.append(f"{name} is timed on one side only")
            continue
        for check, at_flat, at_model in zip(("setup", "hold"), flat[name], boundary[name]):
            if at_flat is None and at_model is None:
                continue
            if at_model is None:
                problems.append(f"{name} {check} is unconstrained in the model")
                continue
            if at_flat is None:
                model_only.append(f"{name} {check}")
                continue
            if name in latency_free:
                set_aside.append(f"{name} {check} {at_model:.1f} against {at_flat:.1f}")
                continue
            differences[check].append((at_model - at_flat, name))
            if at_model - at_flat > MODEL_TOLERANCE_PS:
                problems.append(f"{name} {check} reads {at_model:.1f} ps in the model against {at_flat:.1f} ps flat")
    if not differences["setup"] or not differences["hold"]:
        problems.append("no port was compared on both setup and hold")
    for problem in problems[:10]:
        faults.append(f"{model.name}: {problem}")
    if len(problems) > 10:
        faults.append(f"{model.name}: {len(problems) - 10} more port differences")
    if not problems and not messages:
        spans = []
        for check, values in differences.items():
            low, high = min(values), max(values)
            spans.append(f"{check} on {len(values)} ports, model minus flat {low[0]:+.1f} ({low[1]}) to "
                         f"{high[0]:+.1f} ({high[1]}) ps")
        note = f"{model.name}: timed in a wrapper with {sdc.name} against flat timing: " + "; ".join(spans)
        if set_aside:
            note += f"; not compared, since their bound ignores clock latency: {', '.join(set_aside)} ps"
        if model_only:
            note += f"; timed in the model only: {', '.join(model_only)}"
        notes.append(note)


# THE SPEF ON THE NETLIST
# Every driver of the netlist must be annotated, except outputs that drive no
# net or a net without a load, such as the unused carry of an adder.
def loaded_pins(netlist, names):
    """the pins among names whose net reaches another pin of the netlist"""
    wanted = {}
    for name in names:
        instance, _, pin = name.replace("\\", "").rpartition("/")
        wanted.setdefault(instance, set()).add(pin)
    header = re.compile(r"^\s*\S+\s+\\?(\S+)\s+\(")
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
    nets = {}
    current = None
    with open(netlist) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                current = match.group(1) if match.group(1) in wanted else None
            if current:
                for pin, net in connection.findall(line):
                    if pin in wanted[current]:
                        nets[f"{current}/{pin}"] = net.strip()
                if ");" in line:
                    current = None
    uses = dict.fromkeys(nets.values(), 0)
    with open(netlist) as handle:
        for line in handle:
            for _, net in connection.findall(line):
                if net.strip() in uses:
                    uses[net.strip()] += 1
    return sorted(name for name, net in nets.items() if uses[net] > 1)


def check_spef(spef, netlist, libraries, sta, work, faults, notes):
    reads = "".join(f"read_liberty {tcl_path(lib)}\n" for lib in libraries)
    script = (f"readback_{spef.stem}.tcl",
              reads + f"read_verilog {tcl_path(netlist)}\nlink_design {TOP}\n"
              "puts \"readback: parasitics start\"\n"
              f"read_spef {tcl_path(spef)}\n"
              "puts \"readback: parasitics end\"\n"
              "report_parasitic_annotation -report_unannotated\n")
    code, text = run_tool(sta, script, work)
    match = re.search(r"^readback: parasitics start$(.*?)^readback: parasitics end$", text, re.M | re.S)
    drivers = re.search(r"^Found (\d+) unannotated drivers\.$(.*?)^Found (\d+) partially unannotated drivers\.",
                        text, re.M | re.S)
    if code != 0 or not match or not drivers:
        last = [line for line in text.splitlines() if line.startswith(("Error", "error"))] or text.splitlines()[-1:]
        faults.append(f"{spef.name}: not read on the final netlist ({last[0] if last else 'no output'})")
        return
    messages = [line for line in match.group(1).splitlines() if line.startswith(("Warning", "Error"))]
    for line in messages[:5]:
        faults.append(f"{spef.name}: {line}")
    names = drivers.group(2).split()
    if len(names) != int(drivers.group(1)):
        faults.append(f"{spef.name}: the list of unannotated drivers did not parse")
        return
    connected = loaded_pins(netlist, names)
    for name in connected[:10]:
        faults.append(f"{spef.name}: driver {name} drives a net without parasitics")
    if int(drivers.group(3)):
        faults.append(f"{spef.name}: {drivers.group(3)} drivers partially annotated")
    if not messages and not connected and not int(drivers.group(3)):
        notes.append(f"{spef.name}: read on the final netlist without a warning; every driver annotated but "
                     f"{len(names)} outputs that drive no load")


# THE LEF AND GDS ON AN EMPTY TOP
# The top is a die with the block placed at an origin on every layer's
# track grid, and the wrapper's ports as its pins.
TOP_ORIGIN_UM = (57.6, 57.6)


def outline_edges(rectangles):
    """the boundary segments of the union of the outline rectangles"""
    edges = []
    for x1, y1, x2, y2 in rectangles:
        edges += [("h", y1, x1, x2), ("h", y2, x1, x2), ("v", x1, y1, y2), ("v", x2, y1, y2)]
    return edges


def on_outline(box, rectangles, slack=0.001):
    x1, y1, x2, y2 = box
    inside = any(x1 >= a - slack and y1 >= b - slack and x2 <= c + slack and y2 <= d + slack
                 for a, b, c, d in rectangles)
    touches = False
    for kind, at, low, high in outline_edges(rectangles):
        if kind == "h" and (abs(y1 - at) < slack or abs(y2 - at) < slack) and x1 >= low - slack and x2 <= high + slack:
            touches = True
        if kind == "v" and (abs(x1 - at) < slack or abs(x2 - at) < slack) and y1 >= low - slack and y2 <= high + slack:
            touches = True
    return inside and touches


def check_empty_top(abstract, wrapper, pins, rectangles, openroad, tech_lef, site_lef, tracks, work, faults, notes):
    ox, oy = TOP_ORIGIN_UM
    script = (f"readback_{abstract.stem}_top.tcl",
              f"read_lef {tcl_path(tech_lef)}\nread_lef {tcl_path(site_lef)}\nread_lef {tcl_path(abstract)}\n"
              f"read_verilog {tcl_path(wrapper)}\nlink_design soc_top\n"
              "initialize_floorplan -die_area {0 0 403.2 259.2} -core_area {14.4 14.4 388.8 244.8} -site asap7sc7p5t\n"
              f"source {tcl_path(tracks)}\n"
              "set block [ord::get_db_block]\n"
              "set inst [$block findInst u_block]\n"
              f"$inst setOrigin [ord::microns_to_dbu {ox}] [ord::microns_to_dbu {oy}]\n"
              "$inst setOrient R0\n$inst setPlacementStatus FIRM\n"
              "set box [$inst getBBox]\n"
              "puts \"readback: instance [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] "
              "[ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]\"\n"
              "foreach iterm [$inst getITerms] {\n"
              "    set net [$iterm getNet]\n"
              "    set name [expr {$net eq \"NULL\" ? \"-\" : [$net getName]}]\n"
              "    set box [$iterm getBBox]\n"
              "    set layers [lsort -unique [lmap geometry [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] "
              "{$mpin getGeometry}]] {[$geometry getTechLayer] getName}]]\n"
              "    puts \"readback: pin [[$iterm getMTerm] getName] $name [join $layers ,] "
              "[ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] "
              "[ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]\"\n"
              "}\n"
              f"write_def {tcl_path(work / 'soc_top.def')}\n")
    code, text = run_tool(openroad, script, work)
    placed = re.search(r"^readback: instance (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if code != 0 or not placed:
        last = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))] or text.splitlines()[-1:]
        faults.append(f"{abstract.name}: not placed on an empty top ({last[0] if last else 'no output'})")
        return
    problems = []
    width = max(r[2] for r in rectangles)
    height = max(r[3] for r in rectangles)
    box = tuple(float(value) for value in placed.groups())
    expected = (ox, oy, ox + width, oy + height)
    if any(abs(a - b) > 0.001 for a, b in zip(box, expected)):
        problems.append(f"the instance covers {box}, not {expected}")
    seen = {}
    for pin, net, layer, *corners in re.findall(r"^readback: pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                text, re.M):
        x1, y1, x2, y2 = (float(value) for value in corners)
        seen.setdefault(pin, []).append((net, layer, (x1 - ox, y1 - oy, x2 - ox, y2 - oy)))
    signal = [name for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")]
    for name in signal:
        shapes = seen.get(name, [])
        if not shapes:
            problems.append(f"{name} has no shape on the top")
            continue
        if any(net != name for net, _, _ in shapes):
            problems.append(f"{name} is not joined to the top's port of that name")
        if any(layer not in ("M2", "M3", "M4", "M5", "M6", "M7") for _, layers, _ in shapes
               for layer in layers.split(",")):
            problems.append(f"{name} lies on {shapes[0][1]}, outside the signal layers M2 to M7")
        if not any(on_outline(shape, rectangles) for _, _, shape in shapes):
            problems.append(f"{name} does not touch the outline of the L")
    for problem in problems[:10]:
        faults.append(f"{abstract.name} on an empty top: {problem}")
    if len(problems) > 10:
        faults.append(f"{abstract.name} on an empty top: {len(problems) - 10} more problems")
    if not problems:
        notes.append(f"{abstract.name}: placed on an empty top at ({number(ox)}, {number(oy)}), its {len(signal)} "
                     f"signal pins joined to the top's ports, each on M2 to M7 at the outline of the L")


def check_gds(gds, pins, abstract, rectangles, python, work, faults, notes):
    ox, oy = TOP_ORIGIN_UM
    request = work / "gds_pins.json"
    request.write_text(json.dumps({name: pin[2] for name, pin in pins.items()}))
    command = [python, str(Path(__file__).with_name("gds_readback.py")), "--gds", str(gds), "--top", TOP,
               "--pins", str(request), "--origin", str(ox), str(oy), "--out", str(work / "soc_top.gds"),
               "--lef", str(abstract), "--outline", json.dumps([list(box) for box in rectangles])]
    try:
        result = subprocess.run(command, capture_output=True, text=True, errors="replace", timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"{gds.name}: not read back ({error})")
        return
    (work / "gds_readback.log").write_text(result.stdout + result.stderr)
    problems = re.findall(r"^problem: (.*)$", result.stdout, re.M)
    summary = re.search(r"^readback: (.*)$", result.stdout, re.M)
    against = re.search(r"^abstract: (.*)$", result.stdout, re.M)
    for problem in problems[:10]:
        faults.append(f"{gds.name} on an empty top: {problem}")
    if len(problems) > 10:
        faults.append(f"{gds.name} on an empty top: {len(problems) - 10} more problems")
    if result.returncode != 0 and not problems:
        last = (result.stderr or result.stdout).strip().splitlines()[-1:] or ["no output"]
        faults.append(f"{gds.name}: not read back ({last[0]})")
    elif not problems and summary and against:
        notes.append(f"{gds.name}: {summary.group(1)}")
        notes.append(f"{gds.name} against {abstract.name}: {against.group(1)}")
    elif not problems:
        faults.append(f"{gds.name}: the readback gave no summary")


def command_check(args):
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    notes = []
    for name in args.views:
        path = args.dir / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")
        else:
            notes.append(f"{name}: {path.stat().st_size} bytes")
    present = lambda name: (args.dir / name).is_file() and (args.dir / name).stat().st_size > 0
    for name in args.liberty:
        if present(name):
            check_liberty(args.dir / name, args.sta, work, faults, notes)

    # The netlist and the LEF: their pins, the LEF on an empty top, the GDS
    abstract = args.dir / args.abstract
    netlist = args.dir / args.netlist
    rectangles = outline_rectangles(die_outline(args.def_file))
    ports = pins = None
    if present(args.abstract):
        check_abstract(abstract, args.openroad, work, args.tech_lef, rectangles, faults, notes)
    if present(args.abstract) and present(args.netlist):
        ports, pins = check_pins(abstract, netlist, faults, notes)
        write_wrapper(ports, work / "soc_top.v")
        check_empty_top(abstract, work / "soc_top.v", pins, rectangles, args.openroad, args.tech_lef,
                        args.site_lef, args.tracks, work, faults, notes)
    else:
        faults.append(f"{args.abstract} and {args.netlist}: not read on an empty top, since one is missing")
    if present(args.gds) and pins is not None:
        check_gds(args.dir / args.gds, pins, abstract, rectangles, args.python, work, faults, notes)
    elif present(args.gds):
        faults.append(f"{args.gds}: not read back, since the LEF's pins are missing")

    # The SPEF and the mode constraints on the netlist
    for name in args.spef:
        if not present(name):
            continue
        if not present(args.netlist):
            faults.append(f"{name}: not read back, since the netlist is missing")
            continue
        check_spef(args.dir / name, netlist, args.cell_libs, args.sta, work, faults, notes)
    for name in args.constraints:
        if not present(name):
            continue
        if not present(args.netlist):
            faults.append(f"{name}: not read back, since the netlist is missing")
            continue
        check_constraints(args.dir / name, args.sta, work, netlist, args.cell_libs, faults, notes)

    # Each model in the wrapper with its mode's port constraints
    for entry in args.models:
        name, sdc, flat = entry.split(",")
        if not present(name):
            continue
        if ports is None:
            faults.append(f"{name}: not timed in a wrapper, since the netlist or the LEF is missing")
            continue
        check_model(args.dir / name, Path(sdc), Path(flat), work / "soc_top.v", args.sta, work, faults, notes)

    lines = [f"pass {note}" for note in notes] + [f"FAIL {fault}" for fault in faults]
    lines.append(f"handoff check: {len(notes)} passed, {len(faults)} failed")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="cut the abstract's obstructions to the die outline")
    lef.add_argument("--raw", type=Path, required=True, help="abstract as the layout tool wrote it")
    lef.add_argument("--def", dest="def_file", type=Path, required=True)
    lef.add_argument("--tech-lef", type=Path, required=True)
    lef.add_argument("--out", type=Path, required=True)

    trunk = commands.add_parser("trunk", help="write the trunk plan from the clock report")
    trunk.add_argument("--report", type=Path, required=True, help="clock_report.json")
    trunk.add_argument("--plan", type=Path, required=True, help="floorplan summary")
    trunk.add_argument("--def", dest="def_file", type=Path, required=True)
    trunk.add_argument("--out", type=Path, required=True)
    trunk.add_argument("--table", type=Path, help="the plan as a reStructuredText table")

    boundary = commands.add_parser("boundary", help="cut a mode's constraints to the block's ports")
    boundary.add_argument("--sdc", type=Path, required=True, help="SDC view of the mode")
    boundary.add_argument("--model-sdc", type=Path, required=True, help="for the model in a wrapper")
    boundary.add_argument("--flat-sdc", type=Path, required=True, help="for the flat netlist")

    check = commands.add_parser("check", help="check the views")
    check.add_argument("--dir", type=Path, required=True, help="folder of the views")
    check.add_argument("--views", nargs="+", required=True)
    check.add_argument("--liberty", nargs="+", required=True)
    check.add_argument("--constraints", nargs="+", required=True)
    check.add_argument("--abstract", required=True)
    check.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, for the die outline")
    check.add_argument("--tech-lef", type=Path, required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--spef", nargs="+", required=True)
    check.add_argument("--models", nargs="+", required=True,
                       help="MODEL,SDC,PORTS: a model, its mode's port constraints, and flat slacks of its ports")
    check.add_argument("--site-lef", type=Path, required=True, help="a cell LEF with the row site")
    check.add_argument("--tracks", type=Path, required=True, help="the platform's track script")
    check.add_argument("--python", required=True, help="a Python with the klayout module")
    check.add_argument("--cell-libs", nargs="+", required=True)
    check.add_argument("--sta", default="sta")
    check.add_argument("--openroad", default="openroad")
    check.add_argument("--work", type=Path, required=True)
    check.add_argument("--report", type=Path, required=True)

    args = parser.parse_args()
    try:
        return {"lef": command_lef, "trunk": command_trunk, "boundary": command_boundary, "check": command_check}[args.command](args)
    except (OSError, KeyError, ValueError, StopIteration, HandoffError) as error:
        print(f"handoff {args.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
