#!/usr/bin/env python3
"""A faulty abstract for make handoff-bad: a copy of the block's LEF in which
two pins have swapped their shapes, so that the pin order along their edge
changes. Usage: swap_lef_pins.py IN OUT PIN PIN"""
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
ports = {}
for pin in (first, second):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^(    PORT\n.*?^    END\n)^  END {re.escape(pin)}$", text, re.M | re.S)
    if not match:
        sys.exit(f"swap_lef_pins: no pin {pin} with one PORT in {source}")
    ports[pin] = match
if ports[first].start() > ports[second].start():
    first, second = second, first
early, late = ports[first], ports[second]
swapped = (text[:early.start(1)] + late.group(1) + text[early.end(1):late.start(1)] + early.group(1)
           + text[late.end(1):])
open(target, "w").write(swapped)
print(f"swap_lef_pins: {first} and {second} swapped in {target}")
