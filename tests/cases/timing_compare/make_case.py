#!/usr/bin/env python3
"""Writes this folder's case for flow/timing_compare.py (make timing-compare-bad).

One sound layout: every flow figure is 0.5 ps above sign-off's (0.4 and 0.1 ps
for the router's own extraction at FF), except func setup at TT, which is
20 ps tighter at stat_done and which explained.json bounds at 25 ps.
explained_tight.json bounds it at 15 ps, and explained_hold.json offers a hold
difference as explained, which the comparison must refuse.
Run from this folder: python3 make_case.py
"""
import json
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FUNC = {("SS", "setup"): 42.5, ("TT", "setup"): 180.0, ("FF", "setup"): 300.0,
        ("SS", "hold"): 32.1, ("TT", "hold"): 19.3, ("FF", "hold"): 10.5}


def signoff_ps(mode, corner, check):
    value = FUNC[(corner, check)]
    return value + 100.0 if mode == "shift" and check == "setup" else value


def main():
    figures = {f"{check}_slack_{mode}_{corner}_ns": round(signoff_ps(mode, corner, check) / 1000.0, 6)
               for mode in MODES for corner in CORNERS for check in ("setup", "hold")}
    Path("report.json").write_text(json.dumps({"figures": figures}, indent=1) + "\n")
    flow = Path("flow")
    flow.mkdir(exist_ok=True)
    for mode in MODES:
        for corner in CORNERS:
            lines = []
            for check in ("setup", "hold"):
                slack, endpoint = signoff_ps(mode, corner, check) + 0.5, "u_seq.oldest_q"
                if (mode, corner, check) == ("func", "TT", "setup"):
                    slack, endpoint = signoff_ps(mode, corner, check) - 20.0, "stat_done"
                lines.append(f"{mode} {corner} {check} {slack:.1f} {endpoint}")
            (flow / f"{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")
        own = [f"{mode} FF_own setup {signoff_ps(mode, 'FF', 'setup') + 0.4:.1f} u_seq.oldest_q",
               f"{mode} FF_own hold {signoff_ps(mode, 'FF', 'hold') + 0.1:.1f} u_seq.oldest_q"]
        (flow / f"{mode}_FF_own.txt").write_text("\n".join(own) + "\n")
    entry = {"mode": "func", "corner": "TT", "check": "setup", "endpoint": "stat_done", "bound_ps": 25.0,
             "reason": "the two timers take different reference registers for the output's clock"}
    Path("explained.json").write_text(json.dumps([entry], indent=2) + "\n")
    Path("explained_tight.json").write_text(json.dumps(
        [dict(entry, bound_ps=15.0, reason="a bound below the difference")], indent=2) + "\n")
    Path("explained_hold.json").write_text(json.dumps(
        [{"mode": "func", "corner": "FF", "check": "hold", "endpoint": "u_seq.oldest_q", "bound_ps": 5.0,
          "reason": "a hold difference, which may not be explained"}], indent=2) + "\n")


if __name__ == "__main__":
    main()
