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
                figures[(mode, corner, fields[2])] = (float(fields[3]), fields[4])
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's final timing")
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="difference to explain, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = flow_figures(args.flow)
    signoff = signoff_figures(args.signoff)
    lines = [f"{'mode':6} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'diff ps':>8}  flow endpoint"]
    over = 0
    for key in sorted(flow, key=lambda k: (MODES.index(k[0]), CORNERS.index(k[1]), k[2])):
        slack, endpoint = flow[key]
        difference = slack - signoff[key]
        mark = " *" if abs(difference) > args.limit else ""
        over += bool(mark)
        lines.append(f"{key[0]:6} {key[1]:6} {key[2]:6} {slack:9.1f} {signoff[key]:12.1f} {difference:8.1f}  "
                     f"{endpoint}{mark}")
    lines.append(f"compare: {over} of {len(flow)} figures differ by more than {args.limit:g} ps (marked *)")

    # The same layout at FF from the router's own extraction
    lines.append("")
    lines.append(f"{'mode':6} {'check':6} {'own extraction ps':>18} {'sign-off ps':>12} {'diff ps':>8}")
    for mode in MODES:
        path = Path(args.flow) / f"{mode}_FF_own.txt"
        if not path.is_file():
            sys.exit(f"compare: {path} is missing")
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5 or fields[:2] != [mode, "FF_own"] or fields[2] not in ("setup", "hold"):
                sys.exit(f"compare: cannot read '{line}' in {path}")
            key = (mode, "FF", fields[2])
            slack = float(fields[3])
            lines.append(f"{mode:6} {fields[2]:6} {slack:18.1f} {signoff[key]:12.1f} {slack - signoff[key]:8.1f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
