#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PORT_CELLS = {"inverter": ("INVx1_ASAP7_75t_R", "A", "Y"), "buffer": ("BUFx2_ASAP7_75t_R", "A", "Y"),
              "low": ("TIELOx1_ASAP7_75t_R", None, "L")}
OUTPUTS = [("sample_valid", None), ("sample_last", None), ("ya", 8), ("yb", 8)]
INPUTS = [("clk", None), ("rst", None), ("word_strobe", None), ("word", 64), ("last_word", None),
          ("bias", 8), ("weight", 8)]


def sources(lane):
    """Registers outside the unit that feed its input ports, by RTL name."""
    table = {"smp_reset_q2": "rst", "u_replay.word_strobe": "word_strobe",
             "u_replay.last_word": "last_word", f"u_lane[{lane}].u_cg_lane.u_icg": "clk"}
    for bit in range(64):
        table[f"u_replay.word[{bit}]"] = f"word[{bit}]"
    for bit in range(8):
        table[f"u_regs.lane_offset_q[{lane}][{bit}]"] = f"bias[{bit}]"
        table[f"u_regs.lane_offset_q[{lane}][{bit + 8}]"] = f"weight[{bit}]"
    return table


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(pg_pin|bus)\s*\(", line):
                    pin = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


# NETLIST
def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"cut_offset: no module {top} in {path}")
    body = text[text.index(";", start.end()) + 1:text.index("endmodule", start.end())]
    ports, instances = {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)$", statement)
            name = plain(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = word
            else:
                ports[name] = word
            continue
        if word in ("wire", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"cut_offset: unparsed statement: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = net.strip()
            if net:
                pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return ports, instances


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def port_bit(name):
    return name if re.fullmatch(r"\w+(\[\d+\])?", name) else escape(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--top", default="solano_tme")
    parser.add_argument("--module", default="offset_inject")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    ports, instances = read_netlist(args.netlist, args.top)
    prefix = f"u_lane[{args.lane}].u_path.u_offset."
    table = sources(args.lane)

    # DRIVERS
    # Macros and cells outside the libraries drive nothing here, so a cone
    # that reaches one stops with an undriven net.
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) == "output":
                driver[net] = (name, pin)

    def sequential(name):
        return cells[instances[name][0]]["sequential"]

    def register(name):
        return name.split("$", 1)[0]

    unit = [name for name in instances if name.startswith(prefix) and sequential(name)]
    if not unit:
        sys.exit(f"cut_offset: no register under {prefix}")

    # FAN-IN CONES
    # A scan data pin fed from outside the unit is moved to a net of its own,
    # tied low like the scan enable. Its old net can carry data elsewhere.
    kept = set(unit)
    boundary = {}
    tied = set()
    scan_low = "cut_scan_low"
    moved = {}
    pending = []
    for name in unit:
        cell, pins = instances[name]
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) != "input":
                continue
            if pin == "SI" and not (driver.get(net) and driver[net][0] in kept):
                moved[(name, pin)] = scan_low
                continue
            pending.append(net)
    if moved:
        tied.add(scan_low)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in tied:
            continue
        seen.add(net)
        if net in ports:
            if net != "scan_en":
                sys.exit(f"cut_offset: port {net} reaches the unit")
            tied.add(net)
            continue
        if net not in driver:
            sys.exit(f"cut_offset: net {net} has no driver")
        name, pin = driver[net]
        if name in kept and sequential(name):
            continue
        if sequential(name):
            port = table.get(register(name))
            if port is None:
                sys.exit(f"cut_offset: register {name} outside the unit reaches it")
            boundary[net] = (port, pin)
            continue
        kept.add(name)
        cell, pins = instances[name]
        for input_pin, input_net in pins.items():
            if cells[cell]["pins"].get(input_pin) == "input":
                pending.append(input_net)

    found = {port for port, _ in boundary.values()}
    expected = {f"{name}[{bit}]" if width else name for name, width in INPUTS
                for bit in range(width or 1)}
    if found - expected or expected - found:
        sys.exit(f"cut_offset: inputs unmatched: {sorted(expected ^ found)}")

    # CUT MODULE
    # Instances of the unit lose the unit path, so that registers pair by their
    # RTL names. Nets keep their full names.
    def rename(name):
        return name[len(prefix):] if name.startswith(prefix) else name

    names = [rename(name) for name in kept]
    if len(set(names)) != len(names):
        sys.exit("cut_offset: instance names collide once the unit path is taken off")

    lines = []
    declared = set()

    def wire(net):
        if net not in declared:
            declared.add(net)
            lines.append(f"  wire {escape(net)};")

    extra = []
    for index, (net, (port, pin)) in enumerate(sorted(boundary.items())):
        wire(net)
        kind = "inverter" if pin.startswith("QN") else "buffer"
        cell, input_pin, output_pin = PORT_CELLS[kind]
        extra.append(f"  {cell} cut_in_{index} (.{input_pin}({port_bit(port)}), .{output_pin}({escape(net)}));")
    for index, net in enumerate(sorted(tied)):
        wire(net)
        cell, _, output_pin = PORT_CELLS["low"]
        extra.append(f"  {cell} cut_low_{index} (.{output_pin}({escape(net)}));")

    by_register = {register(rename(name)): name for name in unit}
    index = 0
    for port, width in OUTPUTS:
        for bit in range(width or 1):
            bit_name = f"{port}[{bit}]" if width else port
            name = by_register.get(bit_name)
            if name is None:
                sys.exit(f"cut_offset: no register {prefix}{bit_name}")
            pins = instances[name][1]
            kind, pin = ("inverter", "QN") if "QN" in pins else ("buffer", "Q")
            cell, input_pin, output_pin = PORT_CELLS[kind]
            extra.append(f"  {cell} cut_out_{index} (.{input_pin}({escape(pins[pin])}), "
                         f".{output_pin}({port_bit(bit_name)}));")
            index += 1

    body = []
    for name in sorted(kept):
        cell, pins = instances[name]
        connections = []
        for pin, net in pins.items():
            net = moved.get((name, pin), net)
            if net in ports and net != "scan_en":
                sys.exit(f"cut_offset: {name} touches port {net}")
            if cells[cell]["pins"].get(pin) == "output" or net in seen or net in tied or net in boundary:
                wire(net)
                connections.append(f".{pin}({escape(net)})")
        body.append(f"  {cell} {escape(rename(name))} ({', '.join(connections)});")

    header = []
    for port, width in INPUTS:
        header.append(f"  input {'[%d:0] ' % (width - 1) if width else ''}{port}")
    for port, width in OUTPUTS:
        header.append(f"  output {'[%d:0] ' % (width - 1) if width else ''}{port}")
    with open(args.output, "w") as handle:
        handle.write(f"module {args.module} (\n" + ",\n".join(header) + "\n);\n")
        handle.write("\n".join(lines + extra + body) + "\nendmodule\n")

    registers = sum(1 for name in kept if sequential(name))
    print(f"cut_offset: lane {args.lane}: {len(kept)} cells, {registers} of them sequential, "
          f"{len(boundary)} inputs from registers, {len(moved)} scan data pins tied low")


if __name__ == "__main__":
    main()
