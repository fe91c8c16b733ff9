#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
SCAN_BUFFER = "BUFx2_ASAP7_75t_R"
SCAN_BUFFER_UM = 20.0
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7")
DBU = 1000
# Names of the cells and nets that a patch adds begin with this; a patch on a
# patched layout takes a prefix of its own (--prefix)
PREFIX = "eco_"


class PatchError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(pg_pin|bus)\s*\(", line):
                    pin = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell.setdefault("functions", {})[pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line) or \
                        "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        start = re.search(r"\bmodule\s+\\?solano_tme\b", text)
        if not start:
            raise PatchError(f"no module solano_tme in {path}")
        body = text[text.index(";", start.end()) + 1:text.index("endmodule", start.end())]
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                match = re.match(r"\w+\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)$", statement)
                name = plain(match.group(3))
                if match.group(1):
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = word
                else:
                    self.ports[name] = word
                continue
            if word == "wire":
                continue
            if word == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if not match or self.ports.get(plain(match.group(1))) != "output":
                    raise PatchError(f"{path}: only an output port may be assigned: {statement[:80]}")
                aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise PatchError(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master not in cells and PHYSICAL.match(master):
                continue
            if master not in cells:
                raise PatchError(f"{path}: {name} is a {master}, which no Liberty file holds")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
                net = plain(pin.group(2))
                if not net:
                    continue
                if re.match(r"\d+'[bh]", net):
                    raise PatchError(f"{path}: {name}/{pin.group(1)} is tied to a constant {net}")
                pins[pin.group(1)] = net
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin)
                if direction is None:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[aliases.get(port, port)].append(("PORT", port))

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def direction(self, name, pin):
        return self.cells[self.instances[name][0]]["pins"][pin]

    def cone(self, net):
        """Combinational cells behind a net up to registers, macros and ports, and that boundary."""
        cells, boundary, pending = set(), set(), [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                boundary.add(("UNDRIVEN", current))
                continue
            name, pin = source
            if name == "PORT" or self.sequential(name):
                boundary.add(source)
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for other, other_net in pins.items():
                if self.direction(name, other) == "input":
                    pending.append(other_net)
        return cells, boundary


# FUNCTIONS
# A net's function over the register outputs and ports behind it, as bits of
# one integer: random patterns find candidates, and every candidate is then
# proved over all values of its inputs.
SIGNATURE_BITS = 512
EXACT_INPUTS = 16


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, "<liberty>", "eval")


class Evaluator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.compiled = {}
        self.support_memo = {}

    def source_key(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return ("UNDRIVEN", net)
        name, pin = source
        if name == "PORT" or self.netlist.sequential(name):
            return source
        return None

    def function(self, name, pin):
        master = self.netlist.instances[name][0]
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.cells[master].get("functions", {}).get(pin)
            if text is None:
                raise PatchError(f"{master}/{pin} has no function in Liberty")
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def evaluate(self, net, values, width, memo):
        """The value of a net, with boundary values from a function of the key."""
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                memo[current] = values(key) & mask
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            pins = self.netlist.instances[name][1]
            inputs = {other: other_net for other, other_net in pins.items()
                      if self.netlist.direction(name, other) == "input"}
            waiting = [other_net for other_net in inputs.values() if other_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {other: memo[other_net] for other, other_net in inputs.items()}
            memo[current] = eval(self.function(name, pin), {}, scope) & mask
            stack.pop()
        return memo[net]

    def support(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.support_memo[current] = frozenset([key])
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            pins = self.netlist.instances[name][1]
            inputs = [other_net for other, other_net in pins.items() if self.netlist.direction(name, other) == "input"]
            waiting = [other_net for other_net in inputs if other_net not in self.support_memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.support_memo[current] = frozenset().union(*[self.support_memo[other] for other in inputs])
            stack.pop()
        return self.support_memo[net]


def random_value(key):
    import random
    return random.Random(repr(key)).getrandbits(SIGNATURE_BITS)


def exhaustive(inputs):
    """One pattern per input over every combination of the inputs: bit i of
    input k's pattern is bit k of i. Built from whole bytes, since shifting a
    block into a pattern of 2**24 bits takes minutes."""
    width = 1 << len(inputs)
    patterns = {}
    for index, key in enumerate(inputs):
        if width < 8:
            half = 1 << index
            pattern = 0
            for start in range(half, width, 2 * half):
                pattern |= ((1 << half) - 1) << start
        elif index < 3:
            pattern = int.from_bytes(bytes([(0xAA, 0xCC, 0xF0)[index]]) * (width // 8), "little")
        else:
            half = 1 << (index - 3)
            pattern = int.from_bytes((b"\x00" * half + b"\xff" * half) * (width // (16 * half)), "little")
        patterns[key] = pattern
    return patterns, width


def same_function(new_eval, new_net, old_eval, old_net):
    inputs = sorted(new_eval.support(new_net) | old_eval.support(old_net))
    if len(inputs) > EXACT_INPUTS:
        return False
    patterns, width = exhaustive(inputs)
    new_value = new_eval.evaluate(new_net, patterns.__getitem__, width, {})
    old_value = old_eval.evaluate(old_net, patterns.__getitem__, width, {})
    return new_value == old_value


# PLACEMENT FROM THE DEF
def read_places(path):
    places = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / DBU, int(match.group(4)) / DBU)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SCAN CHAINS OF THE RELEASED LAYOUT
def trace_chains(old, count):
    """Each chain as its flops in shift order, from scan_in[n] to scan_out[n]."""
    chains = {}
    for chain in range(count):
        flops, net, seen = [], f"scan_in[{chain}]", set()
        while True:
            targets, pending = [], [net]
            while pending:
                current = pending.pop()
                for name, pin in old.loads.get(current, []):
                    if name == "PORT":
                        if pin.startswith("scan_out"):
                            targets.append(("PORT", pin))
                        continue
                    master = old.instances[name][0]
                    if pin == "SI":
                        targets.append((name, pin))
                    elif BUFFER.match(master) or INVERTER.match(master):
                        pending.append(old.instances[name][1]["Y"])
            if len(targets) != 1:
                raise PatchError(f"chain {chain} branches or stops after {len(flops)} flops: {targets[:3]}")
            name, pin = targets[0]
            if name == "PORT":
                if pin != f"scan_out[{chain}]":
                    raise PatchError(f"chain {chain} ends at {pin}")
                break
            if name in seen:
                raise PatchError(f"chain {chain} loops at {name}")
            seen.add(name)
            flops.append(name)
            net = old.instances[name][1]["QN"]
        chains[chain] = flops
    return chains


# THE PATCH
def build_patch(old, new, places, plan, chain_count, ring_chain):
    registers_old = {name for name in old.instances if old.sequential(name)}
    registers_new = {name for name in new.instances if new.sequential(name)}
    added_registers = sorted(registers_new - registers_old)
    missing = sorted(registers_old - registers_new)
    if missing:
        raise PatchError(f"{len(missing)} registers of the layout are not in the new netlist: {missing[:5]}")
    if set(plan["added_registers"]) != set(added_registers):
        raise PatchError(f"the plan adds {sorted(plan['added_registers'])}, the new netlist {added_registers}")

    # Changed ends: every input of a register or macro whose cone reaches an
    # added register, every input of an added register, and the ends that the
    # plan names for a changed constant
    added_set = set(added_registers)
    listed = {(item["instance"], item["pin"]) for item in plan["changed_ends"]}
    ends = []
    for name in sorted(registers_new):
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if new.direction(name, pin) != "input" or pin in ("CLK", "clk"):
                continue
            cells, boundary = new.cone(net)
            reaches_added = any(source in added_set for source, _ in boundary)
            if name in added_set or reaches_added or (name, pin) in listed:
                ends.append((name, pin, net, cells))
    for port, direction in sorted(new.ports.items()):
        if direction == "output":
            cells, boundary = new.cone(port)
            if any(source in added_set for source, _ in boundary):
                raise PatchError(f"output port {port} now depends on an added register")
    found = {(name, pin) for name, pin, _, _ in ends}
    if not listed <= found:
        raise PatchError(f"the plan names ends that are not in the new netlist: {sorted(listed - found)}")

    cone_cells = set()
    for _, _, _, cells in ends:
        cone_cells |= cells

    # Reuse: a net of the new cones that does not read an added register, and
    # whose function a net of the released cones already computes, is taken
    # from the layout. Only the rest of each cone is copied.
    new_eval, old_eval = Evaluator(new), Evaluator(old)
    table = defaultdict(list)
    old_memo = {}
    for name, pin, _, _ in ends:
        if name in added_set:
            continue
        cells, _ = old.cone(old.instances[name][1][pin])
        for cell in sorted(cells):
            for other, other_net in old.instances[cell][1].items():
                if old.direction(cell, other) == "output":
                    table[old_eval.evaluate(other_net, random_value, SIGNATURE_BITS, old_memo)].append(other_net)
    new_memo = {}
    reused = {}
    copied = set()
    tried = 0
    for _, _, end_net, _ in ends:
        pending = [end_net]
        while pending:
            net = pending.pop()
            if new_eval.source_key(net) is not None or net in reused:
                continue
            driver = new.driver[net][0]
            if driver in copied:
                continue
            support = new_eval.support(net)
            if not any(key[0] in added_set for key in support):
                signature = new_eval.evaluate(net, random_value, SIGNATURE_BITS, new_memo)
                for candidate in sorted(set(table.get(signature, []))):
                    tried += 1
                    if same_function(new_eval, net, old_eval, candidate):
                        reused[net] = candidate
                        break
                if net in reused:
                    continue
            copied.add(driver)
            for other, other_net in new.instances[driver][1].items():
                if new.direction(driver, other) == "input":
                    pending.append(other_net)

    # Nets: copied cells' outputs and added registers' outputs are new nets,
    # everything else maps onto the layout's own net of the same source
    def new_net_name(net):
        return PREFIX + net

    def mapped(net):
        if net in reused:
            return reused[net], False
        source = new.driver.get(net)
        if source is None:
            raise PatchError(f"a copied cone reads {net}, which nothing drives")
        name, pin = source
        if name == "PORT":
            raise PatchError(f"a copied cone reaches input port {pin}")
        if name in copied or name in added_set:
            return new_net_name(net), True
        if name not in old.instances:
            raise PatchError(f"{name} drives {net} in the new netlist and is not in the layout")
        old_net = old.instances[name][1].get(pin)
        if old_net is None:
            raise PatchError(f"{name}/{pin} is unconnected in the layout")
        return old_net, False

    created_nets = set()
    instances = []      # (name, master, {pin: net})
    for name in sorted(copied):
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            target, fresh = mapped(net)
            connections[pin] = target
            if fresh:
                created_nets.add(target)
        instances.append((PREFIX + name, master, connections))

    # Added registers take the clock net and scan enable of the nearest
    # register of the same clock in the layout
    estimate = estimate_places(old, new, places, copied, added_registers, ends, mapped)
    flops = []
    for name in added_registers:
        master, pins = new.instances[name]
        clock = pins["CLK"]
        siblings = [other for other in registers_old
                    if new.instances[other][1].get("CLK") == clock and other in places
                    and "SE" in old.instances[other][1]]
        if not siblings:
            raise PatchError(f"no register of the layout shares the clock of {name}")
        sibling = min(siblings, key=lambda other: (distance(places[other], estimate[name]), other))
        sibling_pins = old.instances[sibling][1]
        d_net, fresh = mapped(pins["D"])
        if fresh:
            created_nets.add(d_net)
        q_net = new_net_name(pins["QN"])
        created_nets.add(q_net)
        flops.append({"name": name, "sibling": sibling, "CLK": sibling_pins["CLK"], "SE": sibling_pins["SE"],
                      "D": d_net, "QN": q_net})

    # Reconnections of the ends that the layout already holds. A chain of
    # buffers that serves this end alone stays in front of it.
    reconnect = []
    for name, pin, net, _ in ends:
        if name in added_set:
            continue
        target, fresh = mapped(net)
        if fresh:
            created_nets.add(target)
        load = (name, pin)
        current = old.instances[name][1].get(pin)
        if target == current:
            continue
        while True:
            driver = old.driver.get(current)
            if driver is None or driver[0] == "PORT":
                break
            master, driver_pins = old.instances[driver[0]]
            if not BUFFER.match(master) or len(old.loads[current]) != 1:
                break
            load = (driver[0], "A")
            current = driver_pins["A"]
        reconnect.append({"instance": load[0], "pin": load[1], "net": target, "end": f"{name}/{pin}"})

    # SCAN
    chains = trace_chains(old, chain_count)
    lengths = {chain: len(flops_) for chain, flops_ in chains.items()}
    smp = [chain for chain in chains if chain != ring_chain]
    scan = stitch(old, chains, lengths, smp, flops, estimate, places)
    for insert in scan:
        if "buffer" in insert:
            created_nets.add(insert["buffer"]["Y"])

    # DEAD CELLS
    new_loads = [(net, (name, pin)) for name, _, connections in instances for pin, net in connections.items()
                 if pin in new.instances[name[len(PREFIX):]][1] and
                 new.direction(name[len(PREFIX):], pin) == "input"]
    new_loads += [(item["net"], (item["instance"], item["pin"])) for item in reconnect]
    removed = sweep_dead(old, reconnect, scan, new_loads)

    # Nets of the layout that lose or gain a pin are routed again
    touched = {old.instances[item["instance"]][1][item["pin"]] for item in reconnect}
    touched |= {old.instances[insert["before"]][1]["SI"] for insert in scan}
    for name in removed:
        touched |= set(old.instances[name][1].values())
    for _, _, connections in instances:
        touched |= set(connections.values())
    for flop in flops:
        touched |= {flop[pin] for pin in ("CLK", "SE", "D", "QN", "SI")}
    for insert in scan:
        if "buffer" in insert:
            touched |= {insert["buffer"]["A"], insert["buffer"]["Y"]}

    return {
        "added_registers": added_registers, "ends": [f"{name}/{pin}" for name, pin, _, _ in ends],
        "cone_cells": len(cone_cells), "copied_cells": len(copied), "reused_nets": len(reused),
        "candidates_tried": tried, "instances": instances, "flops": flops, "reconnect": reconnect,
        "nets": sorted(created_nets), "removed": removed, "scan": scan, "estimate": estimate,
        "lengths": lengths, "chains": chains, "touched": sorted(touched),
    }


def estimate_places(old, new, places, copied, added_registers, ends, mapped):
    """A start place for each new cell: the mean of its neighbours, settled over a few rounds."""
    fixed = {}
    neighbours = defaultdict(set)
    movable = set(copied) | set(added_registers)
    for name in movable:
        for pin, net in new.instances[name][1].items():
            others = [new.driver.get(net)] + new.loads.get(net, [])
            for other in others:
                if other is None or other[0] == "PORT" or other[0] == name:
                    continue
                if other[0] in movable:
                    neighbours[name].add(other[0])
                elif other[0] in places:
                    neighbours[name].add(other[0])
                    fixed[other[0]] = places[other[0]]
    for name, pin, net, _ in ends:
        source = new.driver[net][0]
        if source in movable and name in places:
            neighbours[source].add(name)
            fixed[name] = places[name]
    place = {name: None for name in movable}
    for _ in range(20):
        for name in sorted(movable):
            points = [fixed[other] if other in fixed else place[other] for other in sorted(neighbours[name])]
            points = [point for point in points if point is not None]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in movable:
        if place[name] is None:
            raise PatchError(f"{name} has no placed neighbour to start from")
    return place


def quiet_link(old, before, after):
    """A link whose new wire loads no output of a lane's datapath: the flop
    before it is outside the lanes' paths, or reaches the scan input through a
    buffer of its own."""
    if not before.startswith("u_lane["):
        return True
    net = old.instances[after][1]["SI"]
    return old.driver.get(net, ("", ""))[0] != before


def stitch(old, chains, lengths, smp, flops, estimate, places):
    """Each added flop goes into its own shortest clk_smp chain, at the link
    nearest to it, with the least added wire over all flops together."""
    shortest = min(lengths[chain] for chain in smp)
    short = [chain for chain in smp if lengths[chain] == shortest]
    flops = sorted(flops, key=lambda item: item["name"])
    if len(flops) > len(short):
        raise PatchError(f"{len(flops)} added flops and {len(short)} short clk_smp chains; "
                         "the stitch would leave the chains more than one flop apart")
    best_links = {}
    for flop in flops:
        spot = estimate[flop["name"]]
        for chain in short:
            members = chains[chain]
            best = None
            for index in range(1, len(members)):
                before, after = members[index - 1], members[index]
                if before not in places or after not in places:
                    continue
                if not quiet_link(old, before, after):
                    continue
                cost = round(distance(places[before], spot) + distance(spot, places[after]) -
                             distance(places[before], places[after]), 6)
                if best is None or cost < best[0]:
                    best = (cost, index, before, after)
            best_links[flop["name"], chain] = best
    choice = None
    for chosen in itertools.permutations(short, len(flops)):
        total = sum(best_links[flop["name"], chain][0] for flop, chain in zip(flops, chosen))
        if choice is None or total < choice[0]:
            choice = (total, chosen)
    inserts = []
    for flop, chain in zip(flops, choice[1]):
        cost, index, before, after = best_links[flop["name"], chain]
        inserts.append({"flop": flop["name"], "chain": chain, "after": before, "before": after,
                        "added_um": round(cost, 1)})
    # A link longer than SCAN_BUFFER_UM starts with a buffer beside the flop
    # before it, so that the long wire does not load that flop's functional
    # output.
    for number, insert in enumerate(inserts):
        members = chains[insert["chain"]]
        members.insert(members.index(insert["before"]), insert["flop"])
        lengths[insert["chain"]] += 1
        flop = next(item for item in flops if item["name"] == insert["flop"])
        flop["SI"] = old.instances[insert["before"]][1]["SI"]
        if distance(places[insert["after"]], estimate[flop["name"]]) > SCAN_BUFFER_UM:
            buffer = {"name": f"{PREFIX}scan_buffer_{number}", "A": flop["SI"], "Y": f"{PREFIX}scan_link_{number}",
                      "place": places[insert["after"]]}
            insert["buffer"] = buffer
            flop["SI"] = buffer["Y"]
    return inserts


def sweep_dead(old, reconnect, scan, new_loads):
    """Cells of the layout left without loads once the ends have moved."""
    loads = {net: list(items) for net, items in old.loads.items()}
    for net, load in new_loads:
        loads.setdefault(net, []).append(load)
    for item in reconnect:
        net = old.instances[item["instance"]][1][item["pin"]]
        loads[net].remove((item["instance"], item["pin"]))
    for insert in scan:
        net = old.instances[insert["before"]][1]["SI"]
        loads[net].remove((insert["before"], "SI"))
        loads.setdefault(net, []).append((insert["flop"], "SI"))
    removed = []
    pending = [old.instances[item["instance"]][1][item["pin"]] for item in reconnect]
    while pending:
        net = pending.pop()
        if loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        name = driver[0]
        if old.sequential(name) or name in removed:
            continue
        master, pins = old.instances[name]
        outputs = [other for pin, other in pins.items() if old.direction(name, pin) == "output"]
        if any(loads.get(other) for other in outputs):
            continue
        removed.append(name)
        for pin, other in pins.items():
            if old.direction(name, pin) == "input":
                loads[other].remove((name, pin))
                pending.append(other)
    return sorted(removed)


# OUTPUT
def tcl_name(name):
    """A name as the layout database holds it, where a bracket of an escaped
    Verilog name carries a backslash, in braces."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def write_tcl(patch, path):
    lines = ["# Written by flow/eco_patch.py", "set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]",
             "proc eco_net {name} {", "    set net [$::eco_block findNet $name]",
             "    if {$net eq \"NULL\"} { error \"eco: no net $name\" }", "    return $net", "}",
             "proc eco_inst {name} {", "    set inst [$::eco_block findInst $name]",
             "    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }", "    return $inst", "}",
             "proc eco_connect {inst pin net} {", "    set iterm [[eco_inst $inst] findITerm $pin]",
             "    if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }",
             "    if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }", "    $iterm connect [eco_net $net]", "}",
             "proc eco_create {name master} {", "    set cell [$::eco_db findMaster $master]",
             "    if {$cell eq \"NULL\"} { error \"eco: no master $master\" }",
             "    if {[$::eco_block findInst $name] ne \"NULL\"} { error \"eco: $name exists\" }",
             "    odb::dbInst_create $::eco_block $cell $name", "}", ""]
    lines.append("# NETS")
    for net in patch["nets"]:
        lines.append(f"odb::dbNet_create $eco_block {tcl_name(net)}")
    lines.append("")
    lines.append("# CONES")
    for name, master, connections in patch["instances"]:
        lines.append(f"eco_create {tcl_name(name)} {master}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}")
    lines.append("")
    lines.append("# SCAN LINK BUFFERS")
    for insert in patch["scan"]:
        if "buffer" in insert:
            buffer = insert["buffer"]
            lines.append(f"eco_create {tcl_name(buffer['name'])} {SCAN_BUFFER}")
            lines.append(f"eco_connect {tcl_name(buffer['name'])} A {tcl_name(buffer['A'])}")
            lines.append(f"eco_connect {tcl_name(buffer['name'])} Y {tcl_name(buffer['Y'])}")
    lines.append("")
    lines.append("# ADDED REGISTERS")
    for flop in patch["flops"]:
        lines.append(f"eco_create {tcl_name(flop['name'])} {SCAN_FLOP}")
        for pin in ("CLK", "SE", "D", "QN", "SI"):
            lines.append(f"eco_connect {tcl_name(flop['name'])} {pin} {tcl_name(flop[pin])}")
    lines.append("")
    lines.append("# CHANGED ENDS")
    for item in patch["reconnect"]:
        lines.append(f"eco_connect {tcl_name(item['instance'])} {item['pin']} {tcl_name(item['net'])}")
    lines.append("")
    lines.append("# SCAN LINKS")
    for insert in patch["scan"]:
        flop = next(item for item in patch["flops"] if item["name"] == insert["flop"])
        lines.append(f"eco_connect {tcl_name(insert['before'])} SI {tcl_name(flop['QN'])}")
    lines.append("")
    lines.append("# DEAD CELLS")
    for name in patch["removed"]:
        lines.append(f"odb::dbInst_destroy [eco_inst {tcl_name(name)}]")
    lines.append("")
    lines.append("# TOUCHED NETS")
    lines.append("set eco_touched {}")
    for net in patch["touched"]:
        lines.append(f"lappend eco_touched {tcl_name(net)}")
    lines.append("")
    lines.append("# START PLACES")
    lines.append("set eco_placed {}")
    for name, master, _ in patch["instances"]:
        x, y = patch["estimate"][name[len(PREFIX):]]
        lines.append(f"lappend eco_placed [list {tcl_name(name)} {int(x * DBU)} {int(y * DBU)}]")
    for flop in patch["flops"]:
        x, y = patch["estimate"][flop["name"]]
        lines.append(f"lappend eco_placed [list {tcl_name(flop['name'])} {int(x * DBU)} {int(y * DBU)}]")
    for insert in patch["scan"]:
        if "buffer" in insert:
            x, y = insert["buffer"]["place"]
            lines.append(f"lappend eco_placed [list {tcl_name(insert['buffer']['name'])} {int(x * DBU)} {int(y * DBU)}]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_stitch_report(patch, released, path):
    """The released stitch report with the new lengths; the ends stay."""
    lines = released.read_text().splitlines()
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        chain = int(fields[0])
        fields[2] = str(patch["lengths"][chain])
        out.append(f"{fields[0]:<6} {fields[1]:<8} {fields[2]:>5}  {fields[3]:>9}  {' '.join(fields[4:])}")
    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the routed layout from a new netlist")
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--netlist", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the scan chain count")
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default=PREFIX,
                        help="start of the added cells' and nets' names, one of its own for each patch of a layout")
    args = parser.parse_args()
    globals()["PREFIX"] = args.prefix

    try:
        cells = read_liberty(args.lib)
        old = Netlist(args.layout_netlist, cells)
        new = Netlist(args.netlist, cells)
        places = read_places(args.layout_def)
        plan = json.loads(Path(args.plan).read_text())
        config = Path(args.config).read_text()
        chain_count = int(re.search(r"^set SCAN_CHAINS (\d+)", config, re.M).group(1))
        ring_chain = int(re.search(r"^set SCAN_RING_CHAIN (\d+)", config, re.M).group(1))
        patch = build_patch(old, new, places, plan, chain_count, ring_chain)
        names = [name for name, _, _ in patch["instances"]] + [flop["name"] for flop in patch["flops"]] + \
            [insert["buffer"]["name"] for insert in patch["scan"] if "buffer" in insert]
        clashes = [name for name in names if name in old.instances] + \
            [net for net in patch["nets"] if net in old.driver or net in old.loads]
        if clashes:
            raise PatchError(f"{len(clashes)} added names are taken in the layout, such as {clashes[0]}; "
                             f"give the patch a prefix of its own")
    except PatchError as error:
        print(f"eco_patch: {error}")
        return 2

    out = Path(args.tcl)
    write_tcl(patch, out)
    write_stitch_report(patch, Path(args.stitch_report), out.parent / "scan_chains.txt")
    report = {key: patch[key] for key in ("added_registers", "ends", "cone_cells", "copied_cells", "reused_nets",
                                          "candidates_tried", "removed", "scan", "lengths",
                                          "touched")}
    report["cells_copied"] = [name for name, _, _ in patch["instances"]]
    report["reconnect"] = patch["reconnect"]
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco_patch: {len(patch['ends'])} changed ends, cones of {patch['cone_cells']} cells, "
          f"{patch['reused_nets']} of their nets found in the layout, {patch['copied_cells']} cells copied, "
          f"{len(patch['flops'])} registers added, {len(patch['removed'])} cells removed, "
          f"{len(patch['reconnect'])} ends reconnected")
    for insert in patch["scan"]:
        print(f"eco_patch: {insert['flop']} joins chain {insert['chain']} between {insert['after']} "
              f"and {insert['before']} (+{insert['added_um']} um" +
              (", behind a buffer)" if "buffer" in insert else ")"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
