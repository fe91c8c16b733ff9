#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# Start and end registers, with lane, tally and bit indices folded, make a
# path family. Families with a known name are listed under it.
NAMED = [
    ("ACS recursion", r"u_acs\.path_metric$", r"u_acs\.path_metric$"),
    ("margin pair capture", r"u_acs\.path_metric$", r"u_acs\.pair_(zero|one)$"),
    ("best-state search", r"u_acs\.(path_metric|group)$", r"u_acs\.(best_metric|best_state|clockgate)$"),
    ("branch metrics into the ACS", r"u_bm\.metric$", r"u_acs\.(path_metric|pair_zero|pair_one|winner)$"),
    ("ACS winner decode", r"u_acs\.path_metric$", r"u_acs\.winner$"),
    ("offset mix", r"u_offset\.(symbol|weight_held)$", r"u_offset\.mix_[ab]$"),
    ("branch-metric sum", r"u_bm\.distance_[ab]$", r"u_bm\.metric$"),
    ("configuration adders", r"u_regs\.(target_[ab]|cross_tap)_q$", r"u_bm\.expected_[ab]$"),
]


def fold(name):
    name = re.sub(r"\\", "", name)
    name = re.sub(r"(u_lane|u_tly)\[\d+\]", r"\1[*]", name)
    name = re.sub(r"/[A-Z]+[0-9]*$", "", name)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def family(start, end):
    for label, start_pattern, end_pattern in NAMED:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return label
    return f"{start} to {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="slack, start pin and end pin, tab-separated, one endpoint a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    registers = collections.defaultdict(set)
    for number, line in enumerate(Path(args.endpoints).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"families: line {number} is not slack, start and end")
        slack = float(fields[0])
        start, end = fold(fields[1]), fold(fields[2])
        label = family(start, end)
        groups[label].append(slack)
        registers[label].add((start, end))
    if not groups:
        sys.exit("families: no endpoint to group")

    lines = [f"{'family':<34} {'endpoints':>9} {'worst_ps':>9} {'failing':>8}  registers"]
    for label, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        pairs = "; ".join(f"{start} -> {end}" for start, end in sorted(registers[label])[:3])
        lines.append(f"{label:<34} {len(slacks):>9} {min(slacks):>9.1f} {sum(s < 0 for s in slacks):>8}  {pairs}")
    total = sum(len(slacks) for slacks in groups.values())
    lines.append(f"{'all':<34} {total:>9} {min(min(s) for s in groups.values()):>9.1f} "
                 f"{sum(sum(s < 0 for s in slacks) for slacks in groups.values()):>8}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
