#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
# Spare flops of a grade's base layout stay out of the chains, with D, SI and
# SE tied, until a metal-only ECO stitches one in
SPARE_PREFIX = "spare_"
DECLARATIONS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class CheckError(Exception):
    pass


# NETLIST
def name_key(escaped, simple):
    if escaped is not None:
        return escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped
    return simple


def verilog_name(key):
    if key.startswith("\\"):
        return key + " "
    return key


def constant_bits(text):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.+)$", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(32))]
    size = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(size))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["1'bx" if digit == "x" else "1'bz"] * per_digit)
        else:
            bits.extend(f"1'b{bit}" for bit in format(int(digit, 8 if base == "o" else 16), f"0{per_digit}b"))
    bits = bits[-size:]
    return ["1'b0"] * (size - len(bits)) + bits


class Tokens:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, simple, number, symbol = match.groups()
            if escaped is not None or simple is not None:
                self.items.append(("name", name_key(escaped, simple)))
            elif number is not None:
                self.items.append(("number", number))
            else:
                self.items.append(("symbol", symbol))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise CheckError(f"netlist: expected '{value}', found '{text}' at token {self.position}")
        return text

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            kind, text = self.take()
            if kind == "end":
                raise CheckError("netlist: unbalanced brackets")
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.top = None
        self.parse(Tokens(text))

    def read_range(self, tokens):
        if tokens.peek()[1] != "[":
            return None
        tokens.take()
        msb = int(tokens.take()[1])
        tokens.expect(":")
        lsb = int(tokens.take()[1])
        tokens.expect("]")
        return msb, lsb

    def bits_of(self, name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" if not name.startswith("\\") else f"{name} [{i}]"
                for i in range(msb, lsb + step, step)]

    def expression(self, tokens):
        kind, text = tokens.take()
        if text == "{":
            bits = []
            while True:
                if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
                    count = int(tokens.take()[1])
                    inner = self.expression(tokens)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(tokens))
                separator = tokens.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"netlist: unexpected '{separator}' in a concatenation")
        if kind == "number":
            return constant_bits(text)
        if kind != "name":
            raise CheckError(f"netlist: unexpected '{text}' in an expression")
        if tokens.peek()[1] == "[":
            tokens.take()
            first = int(tokens.take()[1])
            if tokens.peek()[1] == ":":
                tokens.take()
                second = int(tokens.take()[1])
                tokens.expect("]")
                return self.bits_of(text, (first, second))
            tokens.expect("]")
            return self.bits_of(text, (first, first))
        return self.bits_of(text, self.ranges.get(text))

    def parse(self, tokens):
        while True:
            kind, text = tokens.take()
            if kind == "end":
                raise CheckError("netlist: no endmodule")
            if text == "module":
                if self.top is not None:
                    raise CheckError("netlist: more than one module, a flat netlist is expected")
                self.top = tokens.take()[1]
                if tokens.peek()[1] == "(":
                    tokens.skip_balanced("(", ")")
                tokens.expect(";")
            elif text == "endmodule":
                if tokens.peek()[0] != "end":
                    raise CheckError("netlist: more than one module, a flat netlist is expected")
                return
            elif text in DIRECTIONS or text in DECLARATIONS:
                while tokens.peek()[1] in DECLARATIONS or tokens.peek()[1] == "signed":
                    tokens.take()
                bounds = self.read_range(tokens)
                while True:
                    name = tokens.take()[1]
                    if bounds is not None:
                        self.ranges[name] = bounds
                    if text in DIRECTIONS:
                        for bit in self.bits_of(name, bounds):
                            self.ports[bit] = text
                    separator = tokens.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise CheckError(f"netlist: unexpected '{separator}' in a declaration")
            elif text == "assign":
                left = self.expression(tokens)
                tokens.expect("=")
                right = self.expression(tokens)
                tokens.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            elif kind == "name":
                cell = text
                if tokens.peek()[1] == "#":
                    tokens.take()
                    tokens.skip_balanced("(", ")")
                name = tokens.take()[1]
                tokens.expect("(")
                pins = {}
                while tokens.peek()[1] != ")":
                    tokens.expect(".")
                    pin = tokens.take()[1]
                    tokens.expect("(")
                    pins[pin] = [] if tokens.peek()[1] == ")" else self.expression(tokens)
                    tokens.expect(")")
                    if tokens.peek()[1] == ",":
                        tokens.take()
                tokens.expect(")")
                tokens.expect(";")
                if name in self.instances:
                    raise CheckError(f"netlist: instance {name} appears twice")
                self.instances[name] = (cell, pins)
            else:
                raise CheckError(f"netlist: unexpected '{text}'")


# CELL MODELS
def module_blocks(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, flags=re.S)}


def pin_directions(block):
    directions = {}
    items = Tokens(re.sub(r"//[^\n]*", " ", block)).items
    direction = None
    for kind, text in items:
        if text in DIRECTIONS:
            direction = text
        elif text in (";", ")"):
            direction = None
        elif kind == "name" and direction and text not in DECLARATIONS and text != "signed":
            directions[text] = direction
    return directions


class Models:
    def __init__(self, kit_files, extra_files, cells):
        kit_text = "\n".join(Path(name).read_text() for name in kit_files)
        kit = module_blocks(kit_text)
        self.primitives = re.findall(r"`ifdef\s+\w+\s+`else\s+`define\s+\w+\s+primitive\b.*?"
                                     r"\bendprimitive\s+`endif", kit_text, flags=re.S)
        self.extra_files = [str(Path(name).resolve()) for name in extra_files]
        extra = module_blocks("\n".join(Path(name).read_text() for name in extra_files))
        self.blocks = {}
        self.directions = {}
        missing = []
        for cell in sorted(cells):
            if cell in extra:
                self.directions[cell] = pin_directions(extra[cell])
                continue

            # The kit models only the RVT cells, whose LVT and SLVT twins share
            # their function and pins
            match = KIT_CELL.match(cell)
            base = f"{match.group(1)}R" if match else None
            if base not in kit:
                missing.append(cell)
                continue
            self.blocks[cell] = re.sub(rf"\bmodule\s+{base}\b", f"module {cell}", kit[base], count=1)
            self.directions[cell] = pin_directions(self.blocks[cell])
        if missing:
            raise CheckError(f"models: no model for {len(missing)} cells: {', '.join(missing[:8])}")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/10ps\n\n")
            for block in self.primitives:
                handle.write(block + "\n\n")
            for block in self.blocks.values():
                handle.write(block + "\n\n")


# CONNECTIVITY
class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        for name, (cell, pins) in netlist.instances.items():
            directions = models.directions.get(cell)
            if directions is None:
                raise CheckError(f"models: no pin directions for {cell}")
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"models: {cell} has no pin {pin} ({name})")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for bit, direction in netlist.ports.items():
            if direction == "output":
                self.output_ports.setdefault(self.find(bit), []).append(bit)
            else:
                self.drivers.setdefault(self.find(bit), []).append(("port", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def source(self, net):
        inversions = 0
        for _ in range(64):
            if net is None:
                return "nothing", inversions
            if net.startswith("1'b"):
                return f"constant {net}", inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("nothing" if not drivers else "several drivers"), inversions
            instance, pin = drivers[0]
            if instance == "port":
                return f"port {pin}", inversions
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin_net(instance, "A")
                continue
            return f"{cell} {instance}", inversions
        return "a loop of buffers", inversions


# TRACE
def next_targets(design, net):
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for port in design.output_ports.get(current, []):
            if port.startswith("scan_out["):
                targets.append(("port", port, inversions))
        for instance, pin in design.loads.get(current, []):
            cell = design.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", instance, inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((design.pin_net(instance, "Y"), inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((design.pin_net(instance, "Y"), inversions ^ 1))
    return targets


def trace_chain(design, chain, claimed):
    net = design.find(f"scan_in[{chain}]")
    flops = []
    inverters = 0
    while True:
        where = f"after {flops[-1]}" if flops else "at its scan input"
        targets = next_targets(design, net)
        if not targets:
            raise CheckError(f"breaks {where} (flop {len(flops)}): nothing takes the scan data on")
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:3])
            raise CheckError(f"branches {where} (flop {len(flops)}) into {names}")
        kind, target, inversions = targets[0]
        inverters += inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise CheckError(f"ends at {target}, not at scan_out[{chain}], after {len(flops)} flops")
            return flops, inverters
        if target in claimed:
            raise CheckError(f"reaches {target} {where}, which chain {claimed[target]} already holds")
        claimed[target] = chain
        flops.append(target)
        net = design.pin_net(target, "QN")
        if net is None:
            raise CheckError(f"stops at {target}, whose QN is open")


# CLOCKS
def clock_path(design, net, cache, gate_sources):
    key = net
    gates = []
    for _ in range(64):
        if net in cache:
            root, upstream = cache[net]
            result = (root, tuple(gates) + upstream)
            cache[key] = result
            return result
        drivers = design.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1:
            root = "no driver" if not drivers else "several drivers"
            break
        instance, pin = drivers[0]
        if instance == "port":
            root = pin
            break
        cell = design.cell(instance)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = design.pin_net(instance, "A")
        elif CLOCK_GATE.match(cell):
            gates.append(instance)
            if instance not in gate_sources:
                gate_sources[instance] = design.source(design.pin_net(instance, "SE"))
            net = design.pin_net(instance, "CLK")
        else:
            root = f"{cell} {instance}"
            break
    else:
        root = "a loop"
    cache[key] = (root, tuple(gates))
    return cache[key]


# STITCH REPORT
def read_stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 7 or fields[5] != "/":
            raise CheckError(f"stitch report: cannot read '{line}'")
        chains[int(fields[0])] = {
            "clock": fields[1],
            "flops": int(fields[2]),
            "first": name_key(fields[4].replace("\\", ""), None),
            "last": name_key(fields[6].replace("\\", ""), None),
        }
    if not chains:
        raise CheckError(f"stitch report {path} lists no chains")
    return chains


# PATTERNS
# Chain k takes a one every k + 3 cycles in the walking part, so no two chains
# carry the same sequence and a swapped or shorted pair shows.
def build_stimulus(chains, lengths):
    longest = max(lengths.values())
    segment = longest + 8
    flush = [{chain: 0 for chain in chains} for _ in range(segment)]
    flush += [{chain: 1 for chain in chains} for _ in range(segment)]
    walking = [{chain: int(cycle % (chain + 3) == 0) for chain in chains} for cycle in range(2 * segment)]
    drain = [{chain: 0 for chain in chains} for _ in range(longest + 2)]
    return flush + walking + drain


def compare(chain, rows, observed, length, inverted):
    differ = 0
    unknown = 0
    first = None
    for cycle in range(length, len(rows)):
        expected = str(rows[cycle - length][chain] ^ inverted)
        seen = observed[cycle][chain]
        if seen != expected:
            differ += 1
            unknown += seen not in "01"
            first = first or f"cycle {cycle}, expected {expected}, saw {seen}"
    return differ, unknown, first


# SIMULATION
def run_simulation(args, folder, netlist_path, models, rows, chains):
    folder.mkdir(parents=True, exist_ok=True)
    models_file = folder / "cells.v"
    models.write(models_file)
    stimulus_file = folder / "stimulus.hex"
    with open(stimulus_file, "w") as handle:
        for row in rows:
            word = sum(bit << chain for chain, bit in row.items())
            handle.write(f"{word:04x}\n")
    observed_file = folder / "observed.txt"
    observed_file.unlink(missing_ok=True)

    # The harness comes first, so its time scale also covers the netlist
    file_list = folder / "files.f"
    harness = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    file_list.write_text("\n".join([str(harness), str(Path(netlist_path).resolve()), str(models_file.resolve()),
                                    *models.extra_files,
                                    f"+stimulus={stimulus_file.resolve()}",
                                    f"+observed={observed_file.resolve()}",
                                    f"+cycles={len(rows)}"]) + "\n")
    command = [word.replace("{top}", "scan_shift_tb").replace("{files}", str(file_list.resolve()))
               for word in shlex.split(args.simulator)]
    log_file = folder / "simulation.log"
    started = time.time()
    with open(log_file, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"simulation: cannot start '{command[0]}': {error}")
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation: no end after {args.timeout} s, see {log_file}")
    seconds = time.time() - started
    log_text = log_file.read_text(errors="replace")
    if returncode != 0:
        tail = "\n".join(log_text.splitlines()[-12:])
        raise CheckError(f"simulation: exit code {returncode}, see {log_file}\n{tail}")
    if f"scan shift: {len(rows)} cycles run" not in log_text:
        raise CheckError(f"simulation: the harness did not finish, see {log_file}")
    lines = observed_file.read_text().split() if observed_file.is_file() else []
    if len(lines) != len(rows) or any(len(line) != 16 for line in lines):
        raise CheckError(f"simulation: {observed_file} holds {len(lines)} rows of {len(rows)}")
    observed = [{chain: line[15 - chain].lower() for chain in chains} for line in lines]
    return observed, seconds


# FAULTS
def pin_pattern(instance, pin):
    return re.compile(rf"(\s{re.escape(verilog_name(instance))}\s*\((?:[^;]*?))(\.{pin}\s*\()([^()]*)(\))", re.S)


def apply_faults(text, faults, traces):
    for fault in faults:
        kind = fault["kind"]
        if kind == "cut":
            flop = traces[fault["chain"]][0][fault["flop"] - 1]
            edits = [(flop, "SI", "1'b0")]
        elif kind == "scan_enable":
            flop = traces[fault["chain"]][0][fault["flop"] - 1]
            edits = [(flop, "SE", "1'b0")]
        elif kind == "swap":
            first = traces[fault["chains"][0]][0][fault["flops"][0] - 1]
            second = traces[fault["chains"][1]][0][fault["flops"][1] - 1]
            first_net = pin_pattern(first, "SI").search(text)
            second_net = pin_pattern(second, "SI").search(text)
            if not first_net or not second_net:
                raise CheckError(f"fault: cannot find the scan inputs of {first} and {second}")
            edits = [(first, "SI", second_net.group(3)), (second, "SI", first_net.group(3))]
        else:
            raise CheckError(f"fault: unknown kind '{kind}'")
        for instance, pin, value in edits:
            text, count = pin_pattern(instance, pin).subn(lambda match: match.group(1) + match.group(2)
                                                         + value + match.group(4), text, count=1)
            if count != 1:
                raise CheckError(f"fault: cannot find pin {pin} of {instance}")
    return text


def fault_chains(fault):
    return fault["chains"] if "chains" in fault else [fault["chain"]]


# CHECK
FAULT_REASONS = {"cut": "trace", "swap": "trace", "scan_enable": "shift"}


def examine(args, folder, netlist, models, report, verbose=True):
    chains = list(range(args.chains))
    design = Design(netlist, models)
    say = print if verbose else (lambda *_: None)

    # TRACE
    reasons = {chain: [] for chain in chains}
    traces = {}
    claimed = {}
    for chain in chains:
        try:
            traces[chain] = trace_chain(design, chain, claimed)
        except CheckError as error:
            reasons[chain].append(f"trace: {error}")
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP.match(cell) and not name.startswith(SPARE_PREFIX)]
    unchained = [name for name in scan_flops if name not in claimed]

    # CLOCKS AND STITCH REPORT
    clock_cache = {}
    gate_sources = {}
    roots = {}
    for chain, (flops, inverters) in traces.items():
        counts = {}
        closed = set()
        gated = 0
        for flop in flops:
            root, gates = clock_path(design, design.pin_net(flop, "CLK"), clock_cache, gate_sources)
            counts[root] = counts.get(root, 0) + 1
            shut = {gate for gate in gates if gate_sources[gate][0] != "port scan_en" or gate_sources[gate][1] % 2}
            closed |= shut
            gated += bool(shut)
        roots[chain] = ", ".join(sorted(counts))
        stitched = report[chain] if report else None
        if len(counts) > 1 or (stitched and set(counts) != {stitched["clock"]}):
            listed = ", ".join(f"{count} from {root}" for root, count in sorted(counts.items()))
            reasons[chain].append(f"clock: flops clocked {listed}"
                                  + (f", stitched on {stitched['clock']}" if stitched else ""))
        if closed:
            example = sorted(closed)[0]
            say(f"note: chain {chain} has {gated} flops behind a clock gate whose test enable is not scan_en "
                f"({len(closed)} gates, such as {example}, from {gate_sources[example][0]})")
        if stitched:
            found = {"flops": len(flops), "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-"}
            for field, value in found.items():
                if value != stitched[field]:
                    reasons[chain].append(f"report: {field} is {value}, stitched as {stitched[field]}")

    say(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'polarity':>9}  clock")
    for chain in chains:
        if chain in traces:
            flops, inverters = traces[chain]
            polarity = "inverted" if (len(flops) + inverters) % 2 else "same"
            say(f"{chain:>5} {len(flops):>6} {inverters:>9} {polarity:>9}  {roots[chain]}")
        else:
            say(f"{chain:>5} {'-':>6} {'-':>9} {'-':>9}  -")
    say(f"scan flops: {len(scan_flops)} in the netlist, {len(claimed)} on chains")

    # SHIFT
    # Every traced chain shifts at once. A simulation that cannot run fails
    # each of them, and the check ends as one that could not run.
    simulation_error = None
    if traces:
        rows = build_stimulus(chains, {chain: len(flops) for chain, (flops, _) in traces.items()})
        try:
            observed, seconds = run_simulation(args, folder, netlist.path, models, rows, chains)
            say(f"simulation: {len(rows)} shift cycles in {seconds:.0f} s")
        except CheckError as error:
            simulation_error = error
        for chain, (flops, inverters) in traces.items():
            if simulation_error:
                reasons[chain].append("shift: not simulated")
                continue
            differ, unknown, first = compare(chain, rows, observed, len(flops), (len(flops) + inverters) % 2)
            if differ:
                reasons[chain].append(f"shift: {differ} of {len(rows) - len(flops)} cycles differ "
                                      f"({unknown} unknown), first at {first}")
    return reasons, unchained, traces, simulation_error


def check(args, out_dir, faults):
    started = time.time()
    chains = list(range(args.chains))
    report = read_stitch_report(args.stitch_report) if args.stitch_report else None
    if report and set(report) != set(chains):
        raise CheckError(f"stitch report lists chains {sorted(report)}, the check expects 0 to {args.chains - 1}")
    netlist = Netlist(args.netlist)
    if netlist.top != "solano_tme":
        raise CheckError(f"netlist: top is {netlist.top}, not solano_tme")
    models = Models(args.kit_models, args.models, {cell for cell, _ in netlist.instances.values()})

    # FAULT CASE
    # A fault counts as caught only where the intact netlist passes the same
    # part of the check, so a chain that already fails proves nothing.
    intact = None
    if faults:
        intact = examine(args, out_dir / "intact", netlist, models, report, verbose=False)
        if intact[3]:
            raise CheckError(f"intact netlist: {intact[3]}")
        missing = [chain for fault in faults for chain in fault_chains(fault) if chain not in intact[2]]
        if missing:
            raise CheckError(f"intact netlist: chains {missing} cannot be traced, so the faults cannot be placed")
        passed = sum(not reasons for reasons in intact[0].values())
        print(f"intact netlist {args.netlist}: {passed} chains passed, {len(chains) - passed} failed")
        faulty = out_dir / "faulty.v"
        faulty.write_text(apply_faults(Path(args.netlist).read_text(), faults, intact[2]))
        print(f"fault case: {len(faults)} faults written into {faulty}")
        netlist = Netlist(faulty)
    print(f"netlist: {netlist.path}, {len(netlist.instances)} instances")
    reasons, unchained, _, simulation_error = examine(args, out_dir, netlist, models, report)

    # VERDICT
    for chain in chains:
        for reason in reasons[chain]:
            print(f"FAIL chain {chain} {reason}")
    if unchained:
        print(f"FAIL {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if simulation_error:
        print(f"scan shift cannot run: {simulation_error}")
    missed = 0
    for fault in faults or []:
        part = FAULT_REASONS[fault["kind"]]
        hit = fault_chains(fault)
        caught = all(any(reason.startswith(part) for reason in reasons[chain]) for chain in hit)
        clean = all(not any(reason.startswith(part) for reason in intact[0][chain]) for chain in hit)
        verdict = "caught" if caught and clean else "MISSED" if clean else "not shown, the intact chain fails too"
        missed += verdict != "caught"
        print(f"fault {fault['kind']} on chain {' and '.join(map(str, hit))}, found by the {part}: {verdict}")
    passed = sum(not reasons[chain] for chain in chains)
    print(f"time: {time.time() - started:.0f} s")
    print(f"chains: {passed} passed, {len(chains) - passed} failed")
    if simulation_error:
        return 2
    if missed:
        return 3
    return 0 if passed == len(chains) and not unchained else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {files} for the top and the file list")
    parser.add_argument("--kit-models", nargs="+", required=True, help="the platform's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--stitch-report", help="chain table that stitching wrote")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
    parser.add_argument("--fault", help="faults to write into a copy of the netlist")
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"no netlist at {args.netlist}")
        for name in [*args.kit_models, *args.models, *([args.stitch_report] if args.stitch_report else [])]:
            if not Path(name).is_file():
                raise CheckError(f"missing input {name}")
        faults = json.loads(Path(args.fault).read_text())["faults"] if args.fault else None
        return check(args, out_dir, faults)
    except CheckError as error:
        print(f"scan shift cannot run: {error}")
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("scan shift cannot run: the check itself stopped")
    print(f"chains: 0 passed, {args.chains} failed")
    return 2


if __name__ == "__main__":
    sys.exit(main())
