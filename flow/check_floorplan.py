#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
MACRO_ORIENTS = {"N", "FN"}
CLOCK_PORTS = {"clk_smp", "clk_ring"}
BUFFER_PATTERN = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
NOTCH_REACH_UM = 30.0
ENABLE_REACH_UM = 5.0
SPARE_PREFIX = "spare_"


# LEF AND DEF READING
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA (.*?);", text).group(1)
        points = [tuple(float(v) / self.dbu for v in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.die = points
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, count_y))
        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    entry["status"] = word
                    entry["x"] = float(words[index + 2]) / self.dbu
                    entry["y"] = float(words[index + 3]) / self.dbu
                    entry["orient"] = words[index + 5]
                if word == "HALO":
                    entry["halo"] = [float(v) / self.dbu for v in words[index + 1:index + 5]]
            self.components[name] = entry
        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            name = unescape(words[1])
            entry = {"net": None, "direction": None, "layer": None, "shape": None, "x": None, "y": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    entry["shape"] = [float(words[index + k]) / self.dbu for k in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    entry["x"] = float(words[index + 2]) / self.dbu
                    entry["y"] = float(words[index + 3]) / self.dbu
            self.pins[name] = entry
        self.nets = {}
        self.wire_layers = defaultdict(set)
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            name = unescape(words[1])
            connections = []
            index = 2
            while index + 3 < len(words) + 1 and index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1].startswith("M"):
                    self.wire_layers[name].add(words[index + 1])
        self.special_nets = set()
        for words in statements(section(text, "SPECIALNETS")):
            if words[0] == "-" and unescape(words[1]) not in ("VDD", "VSS"):
                self.special_nets.add(unescape(words[1]))
        self.regions = {}
        for words in statements(section(text, "REGIONS")):
            if words[0] == "-":
                numbers = [float(v) / self.dbu for v in re.findall(r"-?\d+", " ".join(words[2:]).split("+")[0])]
                self.regions[unescape(words[1])] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
        self.groups = {}
        for words in statements(section(text, "GROUPS")):
            if words[0] == "-":
                members = []
                for word in words[2:]:
                    if word == "+":
                        break
                    members.append(unescape(word))
                self.groups[unescape(words[1])] = members
        self.blockages = [tuple(float(v) / self.dbu for v in match)
                          for match in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                  section(text, "BLOCKAGES"), re.S)]


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# NETLIST TRACING
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in layout.pins.items()}
        self.clock_cache = {}

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("pins", {}).get(pin)

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif inst in self.layout.components and self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock(self, net, depth=0):
        if net in self.clock_cache:
            return self.clock_cache[net]
        source = None
        driver = self.driver(net)
        if driver and driver[0] == "PIN":
            source = driver[1]
        elif driver and depth < 64:
            inst = driver[0]
            master = self.master(inst)
            follow = "CLK" if master.startswith("ICG") else "A" if BUFFER_PATTERN.match(master) else None
            if follow and (inst, follow) in self.net_of:
                source = self.clock(self.net_of[(inst, follow)], depth + 1)
        self.clock_cache[net] = source
        return source

    def flop_clock(self, inst):
        net = self.net_of.get((inst, "CLK"))
        return self.clock(net) if net else None

    def clock_gate(self, net, depth=0):
        # The first clock gate ahead of a clock net through buffers, or None
        # where the net reaches a port or another driver first
        driver = self.driver(net)
        if not driver or driver[0] == "PIN" or depth >= 64:
            return None
        inst = driver[0]
        master = self.master(inst)
        if master.startswith("ICG"):
            return inst
        if BUFFER_PATTERN.match(master) and (inst, "A") in self.net_of:
            return self.clock_gate(self.net_of[(inst, "A")], depth + 1)
        return None

    def loads_through_buffers(self, net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                if inst not in self.layout.components or self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if BUFFER_PATTERN.match(master) and pin == "A":
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        pending.append(output)
                elif pin == "SI":
                    found.append((inst, pin))
        return found

    def first_stage(self, inst):
        net = self.net_of.get((inst, "D"))
        for _ in range(8):
            if not net:
                return False
            driver = self.driver(net)
            if not driver or driver[0] == "PIN":
                return False
            master = self.master(driver[0])
            if BUFFER_PATTERN.match(master):
                net = self.net_of.get((driver[0], "A"))
                continue
            if FLOP_PATTERN.match(master):
                own = self.flop_clock(inst)
                other = self.flop_clock(driver[0])
                return bool(other) and other != own
            return False
        return False


# CHECKS
class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, rule, ok, detail):
        (self.passes if ok else self.failures).append((rule, detail))


def check_outline(check, layout, plan, outline):
    width = outline["outline"]["width_um"]
    height = outline["outline"]["height_um"]
    expected = [(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height)]
    rounded = lambda points: sorted((round(x, 3), round(y, 3)) for x, y in points)
    same = rounded(layout.die) == rounded(expected)
    check.expect("outline", same, f"die {layout.die} against the L of {width} x {height} um")
    check.expect("outline", near(width, 2 * height), f"bounding box {width} x {height} um is not 2:1")


def check_utilization(check, layout, masters, plan, outline):
    core = polygon_area([tuple(point) for point in plan["core"]])
    cells = macros = 0.0
    for entry in layout.components.values():
        master = masters.get(entry["master"])
        if master is None:
            check.expect("utilization", False, f"no LEF for {entry['master']}")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "SPACER" not in master["class"]:
            cells += area
    placed = 100 * (cells + macros) / core
    target = outline["utilization_target_pct"]
    start = plan["utilization_pct"]
    check.expect("utilization", abs(start - target) <= outline["utilization_tolerance_pct"],
                 f"{start:.1f}% of the L at the floorplan, target {target}%")
    check.expect("utilization", placed <= outline["placed_utilization_max_pct"],
                 f"{placed:.1f}% of the L after placement, at most {outline['placed_utilization_max_pct']}%")
    print(f"floorplan check: {cells:.0f} um2 of cells and taps, {macros:.0f} um2 of macros, L core {core:.0f} um2")
    return start, placed


def check_macros(check, layout, masters, plan, outline):
    halo = outline["macro_halo_um"]
    planned = {entry["instance"]: entry for entry in plan["macros"]}
    boxes = []
    for name, entry in layout.components.items():
        master = masters.get(entry["master"], {})
        if not master.get("class", "").startswith("BLOCK"):
            continue
        check.expect("macros", entry["status"] == "FIXED", f"{name} is {entry['status']}, not FIXED")
        check.expect("macros", entry["orient"] in MACRO_ORIENTS, f"{name} stands {entry['orient']}, not N or FN")
        if name in planned:
            want = "N" if planned[name]["orient"] == "R0" else "FN"
            check.expect("macros", entry["orient"] == want, f"{name} stands {entry['orient']}, the plan has {want}")
        else:
            check.expect("macros", False, f"{name} is not in the plan")
        given = entry["halo"] or [0, 0, 0, 0]
        check.expect("keepouts", min(given) >= halo - 0.001, f"{name} halo {given} under {halo} um")
        width, height = master["size"]
        boxes.append((name, entry["x"] - halo, entry["y"] - halo, entry["x"] + width + halo, entry["y"] + height + halo))
    check.expect("macros", len(boxes) == len(planned), f"{len(boxes)} macros placed, the plan has {len(planned)}")

    # No row and no standard cell inside a macro's halo
    for name, x1, y1, x2, y2 in boxes:
        rows = [row for row in layout.rows if row[1] + 0.135 > y1 and row[1] + 0.135 < y2 and row[0] < x2 - 0.01 and row[2] > x1 + 0.01]
        check.expect("keepouts", not rows, f"{len(rows)} rows run into the halo of {name}")
    intruders = 0
    for cell, entry in layout.components.items():
        master = masters.get(entry["master"], {})
        if master.get("class", "").startswith("BLOCK") or entry["x"] is None:
            continue
        width, height = master.get("size", (0, 0))
        for name, x1, y1, x2, y2 in boxes:
            if entry["x"] < x2 - 0.001 and entry["x"] + width > x1 + 0.001 and entry["y"] < y2 - 0.001 and entry["y"] + height > y1 + 0.001:
                intruders += 1
                break
    check.expect("keepouts", intruders == 0, f"{intruders} standard cells inside macro halos")


def check_pins(check, layout, plan, outline):
    width = outline["outline"]["width_um"]
    height = outline["outline"]["height_um"]
    notch_x, notch_y = width / 2, height / 2
    ring_box = plan["regions"]["RING"][0]
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y, layer = pin["x"], pin["y"], pin["layer"]
        if x is None:
            check.expect("pins", False, f"{name} is not placed")
            continue
        check.expect("layers", layer in PIN_LAYERS, f"{name} is on {layer}, outside {PIN_LAYERS[0]} to {PIN_LAYERS[-1]}")
        x1, y1, x2, y2 = pin["shape"] or (0, 0, 0, 0)
        corners = [(x + x1 + 0.001, y + y1 + 0.001), (x + x2 - 0.001, y + y2 - 0.001),
                   (x + x1 + 0.001, y + y2 - 0.001), (x + x2 - 0.001, y + y1 + 0.001)]
        check.expect("pins", pin["shape"] and all(inside(layout.die, cx, cy) for cx, cy in corners),
                     f"{name} at ({x:.3f}, {y:.3f}) reaches outside the die")
        if name.startswith("smp_") or name in ("clk_smp", "rst_smp_n"):
            on_notch = (near(x, notch_x, 0.5) and y >= notch_y - 0.01) or (near(y, notch_y, 0.5) and x >= notch_x - 0.01)
            reach = abs(x - notch_x) + abs(y - notch_y)
            check.expect("pins", on_notch and reach <= NOTCH_REACH_UM,
                         f"{name} at ({x:.2f}, {y:.2f}) is not on the notch within {NOTCH_REACH_UM} um of its corner")
        elif name.startswith("ring_") or name in ("clk_ring", "rst_ring_n"):
            beside = ring_box[0] - 5.0 <= x <= ring_box[2] + 5.0
            check.expect("pins", near(y, 0.0, 0.5) and beside, f"{name} at ({x:.2f}, {y:.2f}) is not on the south edge by RING")
        elif name.startswith("stat_") or name.startswith("scan_"):
            check.expect("pins", near(x, 0.0, 0.5), f"{name} at ({x:.2f}, {y:.2f}) is not on the west edge")
        else:
            check.expect("pins", False, f"{name} has no side in the plan")


def check_gates(check, layout, plan):
    for gate in plan["gates"]:
        cells = [name for name in layout.components
                 if name.startswith(gate["gate"] + ".") and layout.components[name]["master"].startswith("ICG")]
        enables = [name for name in layout.components
                   if re.fullmatch(re.escape(gate["enable"]) + r"([_$\[].*)?", name)
                   and FLOP_PATTERN.match(layout.components[name]["master"])]
        check.expect("gates", len(cells) == 1 and len(enables) == 1,
                     f"{gate['gate']}: {len(cells)} gate cells, {gate['enable']}: {len(enables)} flops")
        if len(cells) != 1 or len(enables) != 1:
            continue
        cell, enable = layout.components[cells[0]], layout.components[enables[0]]
        planned = abs(cell["x"] - gate["gate_x"]) <= ENABLE_REACH_UM and near(cell["y"], gate["y"])
        check.expect("gates", cell["status"] == "FIXED" and planned,
                     f"{cells[0]} is {cell['status']} at ({cell['x']}, {cell['y']}), not fixed at its region's entry")
        reach = abs(enable["x"] - cell["x"]) + abs(enable["y"] - cell["y"])
        check.expect("gates", enable["status"] == "FIXED" and reach <= ENABLE_REACH_UM,
                     f"{enables[0]} is {enable['status']} {reach:.1f} um from its gate")


def check_regions(check, layout, plan):
    for region in plan["regions"]:
        check.expect("regions", region in layout.regions, f"region {region} is missing")
        members = layout.groups.get(region, [])
        check.expect("regions", len(members) > 0, f"group {region} holds no cells")
        boxes = layout.regions.get(region, [])
        outside = 0
        for name in members:
            entry = layout.components.get(name)
            if entry is None or entry["x"] is None:
                continue
            if not any(x1 - 0.001 <= entry["x"] <= x2 and y1 - 0.001 <= entry["y"] <= y2 for x1, y1, x2, y2 in boxes):
                outside += 1
        check.expect("regions", outside == 0, f"{outside} cells of {region} lie outside it")


def check_chains(check, layout, netlist, chains, ring_chain, used=None):
    # Spare flops stay out of the chains, with D, SI and SE tied, until a
    # metal-only ECO stitches one in. They are known by name alone, so a
    # functional flop that misses its chain still fails. A spare flop that
    # the ECO plan uses is held to the chains like any other.
    scan_flops = {name for name, entry in layout.components.items()
                  if entry["master"].startswith("SDFH") and (not name.startswith(SPARE_PREFIX) or name in (used or ()))}
    seen = set()
    chain_of = {}
    lengths = {}
    for chain in range(chains):
        start = netlist.port_net.get(f"scan_in[{chain}]")
        flops = []
        clocks = set()
        current = start
        ended = False
        for _ in range(len(scan_flops) + 2):
            if current is None:
                break
            loads = netlist.loads_through_buffers(current)
            if len(loads) != 1:
                check.expect("chains", False, f"chain {chain} splits or stops after {len(flops)} flops ({loads[:3]})")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                ended = pin == f"scan_out[{chain}]"
                check.expect("chains", ended, f"chain {chain} ends at {pin}")
                break
            flops.append(inst)
            clocks.add(netlist.flop_clock(inst))
            current = netlist.net_of.get((inst, "QN"))
        seen.update(flops)
        chain_of.update((flop, chain) for flop in flops)
        if not ended:
            check.expect("chains", False, f"chain {chain} does not reach scan_out[{chain}]")
            continue
        lengths[chain] = len(flops)
        want = {"clk_ring"} if chain == ring_chain else {"clk_smp"}
        check.expect("chains", clocks == want, f"chain {chain} holds flops of {sorted(map(str, clocks))}, not only {want.pop()}")
        check.expect("chains", not netlist.first_stage(flops[-1]), f"chain {chain} ends on first synchroniser stage {flops[-1]}")
    missing = scan_flops - seen
    example = f", such as {sorted(missing)[0]}" if missing else ""
    check.expect("members", not missing, f"{len(missing)} scan flops are in no chain{example}")
    smp = [length for chain, length in lengths.items() if chain != ring_chain]
    if smp:
        check.expect("chains", max(smp) - min(smp) <= 1, f"clk_smp chains hold {min(smp)} to {max(smp)} flops")

    # Spare flops that the ECO plan uses
    for name in sorted(scan_flops & set(used or ())):
        chain = chain_of.get(name)
        check.expect("members", chain is not None, f"{name} is used by the ECO plan but in no chain")
        if chain is not None and netlist.flop_clock(name) == "clk_smp":
            check.expect("chains", chain != ring_chain, f"{name} is on clk_smp but in the clk_ring chain {chain}")
    return lengths


def tcl_list(config_text, name):
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", config_text, re.M)
    return match.group(1).split() if match else []


def spare_names(layout, config_text):
    regions = tcl_list(config_text, "SPARE_CLOCKS")[0::2]
    pattern = re.compile(rf"^{SPARE_PREFIX}({'|'.join(region.lower() for region in regions)})_[a-z0-9]+_\d+$")
    return {name for name in layout.components if regions and pattern.match(name)}


def check_spares(check, layout, netlist, config_text, used=None):
    clocks = tcl_list(config_text, "SPARE_CLOCKS")
    group = tcl_list(config_text, "SPARE_GROUP")
    spares = {name: entry for name, entry in layout.components.items() if name.startswith(SPARE_PREFIX)}
    if not clocks:
        check.expect("spares", not spares, f"{len(spares)} spare cells, where the settings plan none")
        return
    wanted = defaultdict(int)
    for kind, master, count in zip(group[0::3], group[1::3], group[2::3]):
        wanted[master] += int(count)
    member_of = {name: region for region, members in layout.groups.items() for name in members}
    sources = dict(zip(clocks[0::2], clocks[1::2]))
    for region in clocks[0::2]:
        pattern = re.compile(rf"^{SPARE_PREFIX}{region.lower()}_[a-z0-9]+_\d+$")
        cells = [name for name in spares if pattern.match(name)]
        found = defaultdict(int)
        for name in cells:
            found[spares[name]["master"]] += 1
        check.expect("spares", found == wanted,
                     f"{region} holds {sum(found.values())} spare cells, the settings ask for {sum(wanted.values())}"
                     + ("" if found == wanted else f" ({dict(found)})"))
        stray = [name for name in cells if member_of.get(name) != region]
        check.expect("spares", not stray, f"{len(stray)} spare cells of {region} are not in its group, such as {stray[:1]}")
        unclocked = [name for name in cells if spares[name]["master"].startswith("SDFH")
                     and netlist.flop_clock(name) != "clk_smp"]
        check.expect("spares", not unclocked, f"{len(unclocked)} spare flops of {region} are not on clk_smp")

        # A spare flop hangs on its own region's tree: behind the region's
        # gate, or behind no gate at all for the group on a port's clock
        source = sources[region]
        misplaced = []
        for name in cells:
            if not spares[name]["master"].startswith("SDFH"):
                continue
            net = netlist.net_of.get((name, "CLK"))
            gate = netlist.clock_gate(net) if net else None
            if source in layout.pins:
                wrong = net is None or gate is not None
            else:
                wrong = gate is None or not gate.startswith(source + ".")
            if wrong:
                misplaced.append(f"{name} behind {gate or 'no gate'}")
        check.expect("spare_clocks", not misplaced,
                     f"{len(misplaced)} spare flops of {region} are not on the tree of {source}"
                     + (f", such as {misplaced[0]}" if misplaced else ""))

        # Every input of a spare cell but a flop's clock is held by a tie cell,
        # unless the ECO plan uses the cell
        open_inputs = []
        unlisted = []
        listed_inputs = []
        unloaded = []
        for name in cells:
            master = spares[name]["master"]
            for pin, direction in netlist.masters.get(master, {}).get("pins", {}).items():
                net = netlist.net_of.get((name, pin))
                if direction == "OUTPUT" and used is not None and name in used:
                    loads = [(inst, load) for inst, load in layout.nets.get(net, []) if (inst, load) != (name, pin)
                             and (netlist.direction(inst, load) == "INPUT" if inst in layout.components
                                  else inst == "PIN" and layout.pins.get(load, {}).get("direction") == "OUTPUT")]
                    if not loads:
                        unloaded.append(f"{name}/{pin}")
                if direction != "INPUT" or (master.startswith("SDFH") and pin == "CLK"):
                    continue
                driver = netlist.driver(net) if net else None
                tied = bool(driver) and driver[0] != "PIN" and netlist.master(driver[0]).startswith("TIE")
                if used is None:
                    if not tied:
                        open_inputs.append(f"{name}/{pin}")
                elif name in used:
                    if not driver or tied:
                        listed_inputs.append(f"{name}/{pin} {'tied' if tied else 'open'}")
                elif not driver:
                    open_inputs.append(f"{name}/{pin}")
                elif not tied:
                    unlisted.append(f"{name}/{pin}")
        check.expect("spare_ties", not open_inputs,
                     f"{len(open_inputs)} inputs of spare cells in {region} are not tied"
                     + (f", such as {open_inputs[0]}" if open_inputs else ""))
        if used is None:
            continue
        check.expect("spare_ties", not unlisted,
                     f"{len(unlisted)} inputs of spare cells in {region} are driven by the function, but the ECO plan"
                     " does not list their cells" + (f", such as {unlisted[0]}" if unlisted else ""))
        check.expect("spare_ties", not listed_inputs,
                     f"{len(listed_inputs)} inputs of spare cells that the ECO plan uses in {region} are open or tied"
                     + (f", such as {listed_inputs[0]}" if listed_inputs else ""))
        check.expect("spare_ties", not unloaded,
                     f"{len(unloaded)} outputs of spare cells that the ECO plan uses in {region} drive no load"
                     + (f", such as {unloaded[0]}" if unloaded else ""))


def check_settings(check, config_text, outline):
    settings = dict(re.findall(r"^set (\w+) (\S+)", config_text, re.M))
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check.expect("layers", settings.get(name) in SIGNAL_LAYERS, f"{name} is {settings.get(name)}, outside M1 to M7")
    for edge, layer in outline["pin_layers"].items():
        check.expect("layers", layer in PIN_LAYERS, f"pins on the {edge} edge are set to {layer}")


def check_wires(check, layout):
    high = [net for net, layers in layout.wire_layers.items() if layers - set(SIGNAL_LAYERS)]
    check.expect("layers", not high, f"{len(high)} signal nets are routed above M7 ({high[:3]})")
    check.expect("layers", not layout.special_nets, f"special nets other than VDD and VSS: {sorted(layout.special_nets)[:3]}")


# FAULT INJECTION
def stop(message):
    # Exit code 1 means that injected faults were caught, so a run that
    # cannot check stops with its own code
    print(message, file=sys.stderr)
    sys.exit(3)


def inject(layout, masters, plan, outline, config_text, used, faults):
    for fault in faults:
        kind = fault["fault"]
        if kind == "outline":
            width, height = fault["width"], fault["height"]
            layout.die = [(0, 0), (width, 0), (width, height), (0, height)]
        elif kind == "utilization":
            plan["utilization_pct"] = fault["value"]
        elif kind == "region":
            # Moves the first cell of one region into the far corner of the die
            name = layout.groups[fault["region"]][0]
            layout.components[name].update({"x": fault["x"], "y": fault["y"]})
        elif kind == "orient":
            layout.components[fault["instance"]]["orient"] = fault["value"]
        elif kind == "halo":
            layout.components[fault["instance"]]["halo"] = None
        elif kind == "pin":
            layout.pins[fault["port"]].update({"x": fault["x"], "y": fault["y"], "layer": fault.get("layer", layout.pins[fault["port"]]["layer"])})
        elif kind == "setting":
            config_text = re.sub(rf"^set {fault['name']} .*$", f"set {fault['name']} {fault['value']}", config_text, flags=re.M)
        elif kind == "pin_layer":
            outline["pin_layers"][fault["edge"]] = fault["value"]
        elif kind == "gate":
            for name, entry in layout.components.items():
                if name.startswith(fault["gate"] + ".") and entry["master"].startswith("ICG"):
                    entry["status"] = "PLACED"
        elif kind == "chain":
            # Swaps the scan input nets of two chains, so each holds the other's start
            first, second = (f"scan_in[{index}]" for index in fault["chains"])
            layout.pins[first]["net"], layout.pins[second]["net"] = layout.pins[second]["net"], layout.pins[first]["net"]
        elif kind == "unchained":
            # Takes a named flop, or the flop at a position of a chain, out of
            # its chain and joins its neighbours, as a stitch that missed one
            # flop would
            netlist = Netlist(layout, masters)
            flop = fault.get("instance")
            if flop is None:
                output = netlist.port_net[f"scan_in[{fault['chain']}]"]
                for _ in range(fault["position"]):
                    flop = netlist.loads_through_buffers(output)[0][0]
                    output = netlist.net_of[(flop, "QN")]
            output = netlist.net_of[(flop, "QN")]
            feed = netlist.net_of[(flop, "SI")]
            layout.nets[feed].remove((flop, "SI"))
            for load in netlist.loads_through_buffers(output):
                layout.nets[netlist.net_of[load]].remove(load)
                layout.nets[feed].append(load)
        elif kind == "spare_clock":
            # Moves a spare flop of one region onto the free-running clock
            # port, where it is still on clk_smp but behind no gate
            name = sorted(n for n, e in layout.components.items()
                          if n.startswith(f"{SPARE_PREFIX}{fault['region'].lower()}_") and e["master"].startswith("SDFH"))[0]
            for connections in layout.nets.values():
                if (name, "CLK") in connections:
                    connections.remove((name, "CLK"))
            port_net = layout.pins["clk_smp"]["net"]
            layout.nets[port_net].append((name, "CLK"))
        elif kind == "spare_open":
            # Leaves one input of an unused spare gate unconnected
            name = sorted(n for n, e in layout.components.items()
                          if n.startswith(f"{SPARE_PREFIX}{fault['region'].lower()}_")
                          and not e["master"].startswith(("SDFH", "TIE")) and n not in (used or ()))[0]
            pins = masters[layout.components[name]["master"]]["pins"]
            pin = sorted(pin for pin, direction in pins.items() if direction == "INPUT")[0]
            for connections in layout.nets.values():
                if (name, pin) in connections:
                    connections.remove((name, pin))
        elif kind == "unlisted":
            # Drops a spare cell that the ECO uses from the plan's list
            if used is None or fault["instance"] not in used:
                stop(f"check: fault unlisted needs {fault['instance']} in the list of --used-spares")
            used.discard(fault["instance"])
        elif kind == "spare_group":
            prefix = f"{SPARE_PREFIX}{fault['region'].lower()}_"
            for name in [name for name in layout.components if name.startswith(prefix)]:
                del layout.components[name]
        else:
            stop(f"check: unknown fault {kind}")
    return config_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--outline", default="flow/floorplan.json")
    parser.add_argument("--config", nargs="+", default=["flow/config.tcl"],
                        help="the flow's settings, a grade's own file after the common one")
    parser.add_argument("--inject", nargs="+", help="faults to apply before checking; the run must then fail on each rule named")
    parser.add_argument("--used-spares", metavar="PLAN.json", nargs="+",
                        help="metal ECO plans, whose cells are the spare cells that the ECOs connect")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("check: FLOW_HOME is not set, so the cell views cannot be read")
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    masters = read_lef([lef_dir / name for name in LEF_FILES])
    layout = Layout(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    outline = json.loads(Path(args.outline).read_text())
    config_text = "\n".join(Path(name).read_text() for name in args.config)
    chains = int(re.findall(r"^set SCAN_CHAINS (\d+)", config_text, re.M)[-1])
    ring_chain = int(re.findall(r"^set SCAN_RING_CHAIN (\d+)", config_text, re.M)[-1])

    used = None
    if args.used_spares:
        used = set()
        for name in args.used_spares:
            used |= set(json.loads(Path(name).read_text())["cells"])
        strangers = sorted(used - spare_names(layout, config_text))
        if strangers:
            parser.error(f"{len(strangers)} cells of {' '.join(args.used_spares)} are not spare cells of the layout, such as {strangers[0]}")
        print(f"floorplan check: {len(used)} spare cells are used by {' '.join(args.used_spares)}")

    expected_rules = set()
    if args.inject:
        faults = [fault for name in args.inject for fault in json.loads(Path(name).read_text())]
        config_text = inject(layout, masters, plan, outline, config_text, used, faults)
        expected_rules = {fault["rule"] for fault in faults}

    check = Check()
    check_outline(check, layout, plan, outline)
    start, placed = check_utilization(check, layout, masters, plan, outline)
    check_macros(check, layout, masters, plan, outline)
    check_pins(check, layout, plan, outline)
    check_gates(check, layout, plan)
    check_regions(check, layout, plan)
    netlist = Netlist(layout, masters)
    lengths = check_chains(check, layout, netlist, chains, ring_chain, used)
    check_spares(check, layout, netlist, config_text, used)
    check_settings(check, config_text, outline)
    check_wires(check, layout)

    for rule, detail in check.failures:
        print(f"FAIL {rule}: {detail}")
    rules = sorted({rule for rule, _ in check.passes} | {rule for rule, _ in check.failures})
    failed_rules = {rule for rule, _ in check.failures}
    print(f"floorplan check: utilization {start:.1f}% of the L at the floorplan, {placed:.1f}% placed")
    if lengths:
        print(f"floorplan check: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")

    # A run with injected faults reports what it caught, not a test count
    if args.inject:
        missed = expected_rules - failed_rules
        if missed:
            print(f"floorplan check: the injected faults were not caught by {sorted(missed)}")
            return 2
        print(f"floorplan check: every injected fault was caught ({', '.join(sorted(expected_rules))})")
        return 1
    print(f"floorplan check: rules {', '.join(rules)}")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 3
    sys.exit(status)
