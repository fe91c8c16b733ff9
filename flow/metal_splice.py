#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def sections(text):
    """Start and end offsets of each top-level DEF section."""
    found = {}
    for match in re.finditer(r"^(VIAS|NETS) (\d+) ;\n(.*?)^END \1\n", text, re.M | re.S):
        found[match.group(1)] = match
    return found


def statements(body):
    """Each '- name ... ;' statement of a section, keyed by name."""
    items = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        items[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return items, order


def routing(statement):
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", statement, re.S)
    if not match:
        return None
    if re.search(r"\n\s*\+ (?!ROUTED)", statement[match.start():]):
        raise SystemExit(f"splice: unexpected property after the routing of {statement.split()[1]}")
    return match.group(1)


def segments(wiring):
    return [part for part in re.split(r"\bNEW\b", wiring) if part.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True, help="the released layout with the new connections")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--nets", required=True, help="file with one routed net name a line, as the DEF spells it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    connected = Path(args.connected).read_text()
    routed = Path(args.routed).read_text()
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    base, scratch = sections(connected), sections(routed)

    # VIAS
    base_vias, via_order = statements(base["VIAS"].group(3))
    scratch_vias, scratch_order = statements(scratch["VIAS"].group(3))
    added_vias = [name for name in scratch_order if name not in base_vias]
    for name in scratch_order:
        if name in base_vias and " ".join(base_vias[name].split()) != " ".join(scratch_vias[name].split()):
            raise SystemExit(f"splice: via {name} differs between the two layouts")

    # NETS
    base_nets, _ = statements(base["NETS"].group(3))
    scratch_nets, _ = statements(routed[scratch["NETS"].start():scratch["NETS"].end()])
    body = base["NETS"].group(3)
    spliced = 0
    repeated = 0
    for name in names:
        if name not in base_nets or name not in scratch_nets:
            raise SystemExit(f"splice: net {name} is missing from one layout")
        new_wiring = routing(scratch_nets[name])
        if new_wiring is None:
            raise SystemExit(f"splice: the routing session left {name} unrouted")
        statement = base_nets[name]
        old_wiring = routing(statement)
        head = statement[:statement.rstrip().rstrip(";").rstrip().__len__()]
        if old_wiring is None:
            merged = head + "\n      + ROUTED " + new_wiring + " ;\n"
        else:
            # The branch ends on the kept pin, where the released wiring
            # already has its via stack: a segment or via that repeats one
            # of the released wiring exactly is left out, since a second cut
            # on the same spot is a short to the rule check
            old_segments = {" ".join(part.split()) for part in segments(old_wiring)}
            added = [part for part in segments(new_wiring) if " ".join(part.split()) not in old_segments]
            repeated += len(segments(new_wiring)) - len(added)
            if not added:
                raise SystemExit(f"splice: the routing session added nothing to {name}")
            merged = head + "\n      NEW " + "\n      NEW ".join(part.strip() for part in added) + " ;\n"
        body = body.replace(statement, merged, 1)
        spliced += 1

    # OUTPUT
    nets_section = f"NETS {base['NETS'].group(2)} ;\n{body}END NETS\n"
    vias_body = base["VIAS"].group(3) + "".join(scratch_vias[name] + "\n" for name in added_vias)
    vias_section = f"VIAS {len(via_order) + len(added_vias)} ;\n{vias_body}END VIAS\n"
    text = (connected[:base["VIAS"].start()] + vias_section + connected[base["VIAS"].end():base["NETS"].start()]
            + nets_section + connected[base["NETS"].end():])
    Path(args.out).write_text(text)
    print(f"splice: {spliced} nets take the routing session's wiring, {repeated} segments that repeat the released "
          f"wiring left out, {len(added_vias)} via definitions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
