#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def flow_figures(folder):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}_{corner}.txt"
            if not path.is_file():
                sys.exit(f"compare: {path} is missing")
            for line in path.read_text().splitlines():
                fields = line.split()
                if len(fields) != 5 or fields[:2] != [mode, corner] or fields[2] not in ("setup", "hold"):
                    sys.exit(f"compare: cannot read '{line}' in {path}")
                try:
                    figures[(mode, corner, fields[2])] = (float(fields[3]), fields[4])
                except ValueError:
                    sys.exit(f"compare: cannot read '{line}' in {path}")
            for check in ("setup", "hold"):
                if (mode, corner, check) not in figures:
                    sys.exit(f"compare: no {check} line in {path}")
    return figures


def signoff_figures(report):
    found = json.loads(Path(report).read_text())["figures"]
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in found:
                    sys.exit(f"compare: sign-off report has no figure {name}")
                value = found[name]
                if isinstance(value, dict):
                    value = value["value"]
                figures[(mode, corner, check)] = float(value) * 1000.0
    return figures


def read_explained(path):
    """Differences over the limit that a layout is known to have: each entry
    names a mode, a corner (FF_own for the router's own extraction), the check
    setup, the flow's endpoint, a bound in ps and the reason. The 3 ps share of
    the SoC's hold margin rests on the hold figures agreeing, so no hold
    difference can be explained away."""
    if path is None:
        return []
    entries = json.loads(Path(path).read_text())
    if not isinstance(entries, list):
        sys.exit(f"compare: {path} must hold a list of explained differences")
    for entry in entries:
        keys = {"mode", "corner", "check", "endpoint", "bound_ps", "reason"}
        if set(entry) != keys:
            sys.exit(f"compare: an entry of {path} must have exactly the keys {sorted(keys)}: {entry}")
        if entry["check"] != "setup":
            sys.exit(f"compare: {path} explains a {entry['check']} difference; only setup differences "
                     "may be explained, since the hold margin's share rests on hold agreeing")
        if entry["mode"] not in MODES or entry["corner"] not in CORNERS + ("FF_own",):
            sys.exit(f"compare: {path} names an unknown mode or corner: {entry}")
        if not entry["reason"].strip():
            sys.exit(f"compare: {path} gives no reason for {entry}")
    return entries


def judge(key, endpoint, difference, limit, explained, used):
    """'' within the limit, 'explained' within an entry's bound, else 'OVER'"""
    if abs(difference) <= limit:
        return ""
    for index, entry in enumerate(explained):
        if (entry["mode"], entry["corner"], entry["check"]) == key and entry["endpoint"] == endpoint:
            if abs(difference) <= entry["bound_ps"]:
                used.add(index)
                return "explained"
            return "OVER"
    return "OVER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's final timing")
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="largest difference that needs no explaining, ps")
    parser.add_argument("--explained", help="JSON list of explained setup differences")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = flow_figures(args.flow)
    signoff = signoff_figures(args.signoff)
    explained = read_explained(args.explained)
    used = set()
    over = 0
    lines = [f"{'mode':6} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'diff ps':>8}  flow endpoint"]
    for key in sorted(flow, key=lambda k: (MODES.index(k[0]), CORNERS.index(k[1]), k[2])):
        slack, endpoint = flow[key]
        difference = slack - signoff[key]
        verdict = judge(key, endpoint, difference, args.limit, explained, used)
        over += verdict == "OVER"
        lines.append(f"{key[0]:6} {key[1]:6} {key[2]:6} {slack:9.1f} {signoff[key]:12.1f} {difference:8.1f}  "
                     f"{endpoint}{'  ' + verdict if verdict else ''}")

    # The same layout at FF from the router's own extraction
    lines.append("")
    lines.append(f"{'mode':6} {'check':6} {'own extraction ps':>18} {'sign-off ps':>12} {'diff ps':>8}  flow endpoint")
    for mode in MODES:
        path = Path(args.flow) / f"{mode}_FF_own.txt"
        if not path.is_file():
            sys.exit(f"compare: {path} is missing")
        seen = set()
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5 or fields[:2] != [mode, "FF_own"] or fields[2] not in ("setup", "hold"):
                sys.exit(f"compare: cannot read '{line}' in {path}")
            seen.add(fields[2])
            try:
                slack = float(fields[3])
            except ValueError:
                sys.exit(f"compare: cannot read '{line}' in {path}")
            difference = slack - signoff[(mode, "FF", fields[2])]
            verdict = judge((mode, "FF_own", fields[2]), fields[4], difference, args.limit, explained, used)
            over += verdict == "OVER"
            lines.append(f"{mode:6} {fields[2]:6} {slack:18.1f} {signoff[(mode, 'FF', fields[2])]:12.1f} "
                         f"{difference:8.1f}  {fields[4]}{'  ' + verdict if verdict else ''}")
        for check in ("setup", "hold"):
            if check not in seen:
                sys.exit(f"compare: no {check} line in {path}")
    unused = [explained[i] for i in range(len(explained)) if i not in used]
    lines.append("")
    lines.append(f"compare: {over} figures differ by more than {args.limit:g} ps without an explanation "
                 f"that bounds them (OVER), {len(used)} of {len(explained)} explanations used")
    for entry in unused:
        lines.append(f"compare: explanation not needed on this layout: {entry['mode']} {entry['corner']} "
                     f"{entry['check']} {entry['endpoint']}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
