#!/usr/bin/env python3
import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Evaluator, Netlist, PatchError, exhaustive, read_liberty, write_stitch_report  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_([a-z0-9]+)_(\d+)$")
HELD_LAYERS = {"M5", "M6", "M7", "M8", "M9"}
EXACT_INPUTS = 24
RANDOM_PATTERNS = 1 << 14


# DEF SUMMARY
def read_def(path):
    components, nets, pins = {}, {}, {}
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ", "PINS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                     int(match.group(4)))
            elif section == "PINS" and text.startswith("- "):
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                if match:
                    pins[match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
            elif section == "NETS":
                lines = [text] if text.startswith("- ") else lines + [text]
                if text.endswith(";"):
                    statement = " ".join(lines)
                    name = statement.split()[1].replace("\\", "")
                    head = statement.split("+")[0]
                    connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
                    layers |= {f"M{int(a)}" for a in re.findall(r"VIA(\d)(\d)", statement) for a in a}
                    nets[name] = {"pins": connections, "layers": layers}
    return components, nets, pins


# SCAN CHAINS
PASS_CELLS = ("BUF", "INV", "HB", "CKINV")


def trace_chains(components, nets, pins, count):
    """Each chain's flops in order, with the net that feeds each scan input."""
    net_of = {(inst, pin): name for name, net in nets.items() for inst, pin in net["pins"]}
    chains = {}
    for chain in range(count):
        net = pins[f"scan_in[{chain}]"]
        order = []
        while True:
            found, frontier = [], [net]
            for _ in range(12):
                following = []
                for current in frontier:
                    for inst, pin in nets[current]["pins"]:
                        if pin == "SI":
                            found.append((inst, current))
                        elif pin == "A" and components.get(inst, ("",))[0].startswith(PASS_CELLS):
                            following.append(net_of[(inst, "Y")])
                frontier = following
            if len(found) != 1:
                break
            flop, feed = found[0]
            order.append((flop, feed))
            net = net_of[(flop, "QN")]
        chains[chain] = order
    return chains


# FUNCTIONS
def address_bit(key):
    match = re.search(r"address_q\[(\d+)\]", key[0])
    return int(match.group(1)) if match else None


def biased_patterns(inputs, count, seed):
    """Random register values, with the access address drawn mostly from the mapped registers."""
    generator = random.Random(seed)
    addresses = [generator.choice(list(range(0x20)) + [generator.getrandbits(16)]) for _ in range(count)]
    patterns = {}
    for key in inputs:
        bit = address_bit(key)
        if bit is None:
            patterns[key] = generator.getrandbits(count)
        else:
            # scan flops drive QN, so the pattern holds the complement
            value = 0
            for index, address in enumerate(addresses):
                if not (address >> bit) & 1:
                    value |= 1 << index
            patterns[key] = value
    return patterns


class Edited(Netlist):
    """The released netlist with the plan's connections applied."""

    def __init__(self, released):
        self.__dict__.update(released.__dict__)
        self.instances = {name: (master, dict(pins)) for name, (master, pins) in released.instances.items()}
        self.rebuild()

    def rebuild(self):
        self.driver = {port: ("PORT", port) for port, direction in self.ports.items() if direction == "input"}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def connect(self, name, pin, net):
        if name not in self.instances:
            raise PatchError(f"plan: no instance {name}")
        master, pins = self.instances[name]
        if pin not in self.cells[master]["pins"]:
            raise PatchError(f"plan: {master} has no pin {pin}")
        old = pins.get(pin)
        pins[pin] = net
        return old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--layout-netlist", required=True, help="the released final netlist")
    parser.add_argument("--layout-def", required=True, help="the released final DEF")
    parser.add_argument("--netlist", required=True, help="the synthesis of the ECO's RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--ring-chain", type=int, default=15)
    parser.add_argument("--stitch-report", required=True, help="the released chain table")
    parser.add_argument("--used-before", nargs="*", default=[], metavar="PLAN.json",
                        help="plans of earlier ECOs on this layout, whose spare cells are no longer free")
    parser.add_argument("--edits", required=True, help="Tcl edits for the layout stage")
    parser.add_argument("--report", required=True, help="JSON record of the change")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    cells = read_liberty(args.lib)
    released = Netlist(args.layout_netlist, cells)
    synthesized = Netlist(args.netlist, cells)
    components, def_nets, def_pins = read_def(args.layout_def)
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
        return condition

    # SPARES USED
    used = set(plan["cells"])
    before = set()
    for earlier in args.used_before:
        before |= set(json.loads(Path(earlier).read_text())["cells"])
    for name in used:
        check(SPARE.match(name) and name in released.instances, f"{name} is not a spare cell of the layout")
        check(name not in before, f"{name} is used by an earlier ECO")
    by_group = defaultdict(lambda: defaultdict(int))
    free = defaultdict(lambda: defaultdict(int))
    for name, (master, _) in released.instances.items():
        match = SPARE.match(name)
        if match and not name.endswith("_tie") and name not in before:
            (by_group if name in used else free)[match.group(1)][match.group(2)] += 1

    # CONNECTIONS
    edited = Edited(released)
    lost = defaultdict(list)
    gained = defaultdict(list)
    new_nets = set()

    def rewire(name, pin, net):
        old = edited.connect(name, pin, net)
        if old == net:
            return
        if old is not None:
            lost[old].append((name, pin))
        gained[net].append((name, pin))
        if net not in released.driver and net not in released.loads:
            new_nets.add(net)

    for name, connections in sorted(plan["cells"].items()):
        master = edited.instances[name][0]
        for pin, direction in cells[master]["pins"].items():
            if direction == "input" and pin != "CLK" and pin not in connections and name not in plan["registers"]:
                failures.append(f"{name}/{pin} is left on its tie")
        for pin, net in sorted(connections.items()):
            rewire(name, pin, net)
    for name, connections in sorted(plan["ends"].items()):
        for pin, net in sorted(connections.items()):
            rewire(name, pin, net)

    # SCAN
    chains = trace_chains(components, def_nets, def_pins, args.chains)
    lengths = {chain: len(order) for chain, order in chains.items()}
    stitched = []
    for insert in plan["scan"]:
        flop, chain = insert["flop"], insert["chain"]
        order = chains[chain]
        driver_net = released.instances[insert["after"]][1].get("Y") if insert["after"] in released.instances else None
        position = next((index for index, (_, feed) in enumerate(order) if feed == driver_net), None)
        if not check(position is not None, f"{insert['after']} drives no scan input of chain {chain}"):
            continue
        # A long link starts from a spare buffer: "in" names the net from a
        # repeater on the chain's own driver, "out" the net that drives the
        # next scan input in place of the flop's own output
        following, feed = order[position]
        rewire(flop, "SI", insert.get("in", feed))
        rewire(flop, "SE", insert["enable"])
        rewire(following, "SI", insert.get("out", edited.instances[flop][1]["QN"]))
        lengths[chain] += 1
        stitched.append({"flop": flop, "chain": chain, "after_net": feed, "before": following})
    smp = [length for chain, length in lengths.items() if chain != args.ring_chain]
    check(max(smp) - min(smp) <= 1, f"clk_smp chains would hold {min(smp)} to {max(smp)} flops")
    edited.rebuild()

    # DEAD AND CHANGED NETS
    dead = sorted(net for net in lost if not edited.loads.get(net) and net in released.driver)
    for net in dead:
        check(not (def_nets.get(net, {}).get("layers", set()) & HELD_LAYERS),
              f"{net} loses every load but has wiring on {sorted(def_nets[net]['layers'] & HELD_LAYERS)}")
    # A released net that keeps no load but gains one is routed whole from its
    # driver; one that keeps other loads and loses one would need a branch cut
    # out of its wiring, which this plan avoids
    for net in sorted(lost):
        kept_loads = [pin for pin in edited.loads.get(net, []) if pin not in gained.get(net, [])]
        check(not (kept_loads and net not in dead), f"{net} loses {lost[net]} but keeps other loads")
    changed = {}
    for net in sorted(set(lost) | set(gained)):
        if net in new_nets:
            continue
        layers = sorted(def_nets.get(net, {}).get("layers", set()))
        kept = [pin for pin in def_nets.get(net, {}).get("pins", []) if pin not in lost.get(net, [])]
        changed[net] = {"layers": layers, "lost": lost.get(net, []), "gained": gained.get(net, []),
                        "kept": kept, "dead": net in dead}

    # FUNCTION
    # Each reused net is proved over every value of its inputs
    released_eval = Evaluator(released)
    synthesized_eval = Evaluator(synthesized)
    proved = []
    for proof in plan["proofs"]:
        net = proof["net"]
        inputs = sorted(released_eval.support(net))
        if "address" in proof:
            reference = None
            bits = [address_bit(key) for key in inputs]
            if not check(None not in bits and len(bits) == 16, f"{net} reads more than the access address"):
                continue
        else:
            reference = proof["synthesized"]
            inputs = sorted(set(inputs) | synthesized_eval.support(reference))
        if not check(len(inputs) <= EXACT_INPUTS, f"{net} has {len(inputs)} inputs, too many to prove"):
            continue
        patterns, width = exhaustive(inputs)
        value = released_eval.evaluate(net, patterns.__getitem__, width, {})
        if reference is None:
            index = sum((1 << position) for position, key in enumerate(inputs)
                        if not (proof["address"] >> address_bit(key)) & 1)
            expected = 1 << index
        else:
            expected = synthesized_eval.evaluate(reference, patterns.__getitem__, width, {})
            if proof.get("inverted"):
                expected ^= (1 << width) - 1
        if check(value == expected, f"{net} is not {proof['meaning']}"):
            proved.append({"net": net, "inputs": len(inputs), "meaning": proof["meaning"]})

    # Each changed register's next state against the synthesis of the ECO's RTL,
    # with the spare flops standing for the registers they implement
    rename = plan["registers"]
    back = {value: key for key, value in rename.items()}

    def edited_key(key):
        return (rename.get(key[0], key[0]), key[1])

    edited_eval = Evaluator(edited)
    compared = []
    ends = [(name, "D") for name in plan["registers"]] + [(name, pin) for name, pins in plan["ends"].items()
                                                          for pin in pins]
    for name, pin in ends:
        net = edited.instances[name][1][pin]
        reference_name = rename.get(name, name)
        reference = synthesized.instances[reference_name][1]["D"]
        inputs = sorted({edited_key(key) for key in edited_eval.support(net)} | synthesized_eval.support(reference))
        missing = [key for key in inputs if key[0] not in synthesized.instances and key[0] != "PORT"
                   and key[0] not in back]
        check(not missing, f"{reference_name} reads registers that the synthesis lacks: {missing[:3]}")
        if len(inputs) <= EXACT_INPUTS:
            patterns, width = exhaustive(inputs)
            method = "every value"
        else:
            width = RANDOM_PATTERNS
            patterns = biased_patterns(inputs, width, reference_name)
            method = f"{width} biased random values"
        value = edited_eval.evaluate(net, lambda key: patterns[edited_key(key)], width, {})
        expected = synthesized_eval.evaluate(reference, patterns.__getitem__, width, {})
        if check(value == expected, f"{name}/{pin} differs from {reference_name} of the synthesis"):
            compared.append({"end": f"{name}/{pin}", "register": reference_name, "inputs": len(inputs),
                             "method": method})

    # TAPS
    # A released net that gains pins is joined at its nearest kept pin, where
    # the router adds one branch; a net that only loses pins keeps its wiring
    def place(name):
        entry = components.get(name)
        return (entry[1] / 1000, entry[2] / 1000) if entry else None

    taps = {}
    for net, entry in changed.items():
        if not entry["gained"]:
            continue
        kept = [pin for pin in entry["kept"] if pin[0] != "PIN"]
        if entry["lost"]:
            taps[net] = {"route_whole": True}
            continue
        if not kept:
            taps[net] = {"route_whole": True}
            continue
        targets = [place(name) for name, _ in entry["gained"]]
        anchor = min(kept, key=lambda pin: min(math.dist(place(pin[0]), target) for target in targets))
        taps[net] = {"anchor": anchor, "length_um": round(min(math.dist(place(anchor[0]), target)
                                                             for target in targets), 1)}
        entry["anchor"] = anchor

    # EDITS
    def tcl(name):
        return "{" + name + "}"

    lines = ["set metal_block [ord::get_db_block]",
             "proc metal_net {name} {", "    set net [$::metal_block findNet $name]",
             "    if {$net eq \"NULL\"} { error \"metal: no net $name\" }", "    return $net", "}",
             "proc metal_connect {inst pin net} {",
             "    set iterm [[$::metal_block findInst $inst] findITerm $pin]",
             "    if {$iterm eq \"NULL\"} { error \"metal: no pin $inst/$pin\" }",
             "    if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
             "    $iterm connect [metal_net $net]", "}", "", "# NEW NETS"]
    for net in sorted(new_nets):
        lines.append(f"odb::dbNet_create $metal_block {tcl(net)}")
    lines += ["", "# CONNECTIONS"]
    for net in sorted(gained):
        for name, pin in sorted(gained[net]):
            lines.append(f"metal_connect {tcl(name)} {pin} {tcl(net)}")
    lines += ["", "# NETS WHOSE WIRING GOES", "set metal_dead {}"]
    tie_nets = sorted(net for net in lost if net.endswith("_low") and not edited.loads.get(net))
    rerouted = sorted(net for net, tap in taps.items() if tap.get("route_whole"))
    dropped = sorted(set(dead) | set(tie_nets) | set(rerouted))
    for net in dropped:
        lines.append(f"lappend metal_dead {tcl(net)}")
    lines += ["", "# ROUTED HERE: new nets whole, released nets from one kept pin to their new pins",
              "set metal_routed {}"]
    for net in sorted(new_nets):
        lines.append(f"lappend metal_routed [list {tcl(net)} {{}}]")
    for net, tap in sorted(taps.items()):
        if tap.get("route_whole"):
            lines.append(f"lappend metal_routed [list {tcl(net)} {{}}]")
            continue
        pins = [tap["anchor"]] + sorted(gained[net])
        kept = " ".join(f"[list {tcl(name)} {pin}]" for name, pin in pins)
        lines.append(f"lappend metal_routed [list {tcl(net)} [list {kept}]]")
    Path(args.edits).write_text("\n".join(lines) + "\n")

    groups = sorted(set(by_group) | set(free))
    report = {
        "used": sorted(used),
        "used_by_group": {group: dict(by_group[group]) for group in groups},
        "left_by_group": {group: dict(free[group]) for group in groups},
        "new_nets": sorted(new_nets),
        "changed_nets": changed,
        "dead_nets": dead,
        "wiring_dropped": dropped,
        "nets_rerouted_bound": len(new_nets) + len(taps) + len(set(dropped) - set(taps)),
        "tie_nets_cut": tie_nets,
        "taps": {net: {"anchor": list(tap["anchor"]), "length_um": tap["length_um"]} if "anchor" in tap
                 else tap for net, tap in taps.items()},
        "scan": stitched,
        "chain_lengths": lengths,
        "proved_nets": proved,
        "compared_ends": compared,
        "failures": failures,
    }
    Path(args.report).write_text(json.dumps(report, indent=1, default=list) + "\n")
    write_stitch_report({"lengths": lengths}, Path(args.stitch_report), Path(args.edits).parent / "scan_chains.txt")
    Path(args.edits).with_name("used_spares.txt").write_text("\n".join(sorted(used)) + "\n")

    for group in groups:
        print(f"metal eco: {group}: used {sum(by_group[group].values())}, left {sum(free[group].values())}")
    bound = len(new_nets) + len(taps) + len(set(dropped) - set(taps))
    print(f"metal eco: at most {bound} nets change their wiring ({len(new_nets)} new, {len(taps)} released nets "
          f"routed, {len(set(dropped) - set(taps))} left without wiring)")
    print(f"metal eco: {len(new_nets)} new nets, {len(changed)} released nets changed "
          f"({len(dead)} lose every load, {len(taps)} gain pins), {len(stitched)} flops stitched")
    for item in proved:
        print(f"metal eco: proved {item['net']} ({item['meaning']}) over {item['inputs']} inputs")
    for item in compared:
        print(f"metal eco: {item['end']} equals {item['register']} over {item['method']} of {item['inputs']} inputs")
    for failure in failures:
        print(f"metal eco: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        sys.exit(f"metal eco: {error}")
