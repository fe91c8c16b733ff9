#!/usr/bin/env python3
"""A faulty abstract for make handoff-bad: a copy of the block's LEF with one
pin's shapes moved by 0.072 um along x. Usage: move_lef_pin.py IN OUT PIN"""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}$", text, re.M | re.S)
if not match:
    sys.exit(f"move_lef_pin: no pin {pin} in {source}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    return f"RECT  {x1 + 0.072:.4f} {y1:.4f} {x2 + 0.072:.4f} {y2:.4f}"


block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", moved, match.group(0))
open(target, "w").write(text[:match.start()] + block + text[match.end():])
print(f"move_lef_pin: {pin} moved by 0.072 um in {target}")
