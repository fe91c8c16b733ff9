#!/usr/bin/env python3
"""A faulty abstract for make handoff-bad: a copy of the block's LEF whose
obstructions close the opening around one pin on a north-facing edge, on the
pin's layer, up to 10 nm from the pin. Usage: plant_pin_obstruction.py IN OUT PIN"""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
match = re.search(rf"^  PIN {re.escape(pin)}\n.*?LAYER (\S+) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;.*?^  END {re.escape(pin)}$",
                  text, re.M | re.S)
if not match or text.count("\n  OBS\n") != 1:
    sys.exit(f"plant_pin_obstruction: no pin {pin} or not one obstruction section in {source}")
layer = match.group(1)
x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
if x2 - x1 >= y2 - y1:
    sys.exit(f"plant_pin_obstruction: {pin} is not a pin on a north-facing edge")
margin = 0.2
gap = 0.01
boxes = [(x1 - margin, y1 - margin, x1 - gap, y2), (x2 + gap, y1 - margin, x2 + margin, y2),
         (x1 - margin, y1 - margin, x2 + margin, y1 - gap)]
shape = f"    LAYER {layer} ;\n" + "".join(f"     RECT  {' '.join(f'{value:.4f}' for value in box)} ;\n"
                                        for box in boxes)
open(target, "w").write(text.replace("\n  OBS\n", "\n  OBS\n" + shape, 1))
print(f"plant_pin_obstruction: {layer} obstructions {gap} um from {pin} in {target}")
