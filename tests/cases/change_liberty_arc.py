#!/usr/bin/env python3
"""A faulty timing model for make handoff-bad: a copy of a Liberty view whose
first cell_rise table of one pin is 5% slower. Usage:
change_liberty_arc.py IN OUT PIN"""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
start = text.find(f'pin("{pin}")')
table = re.compile(r"cell_rise\([^)]*\)\s*\{\s*values\((.*?)\);", re.S).search(text, max(start, 0))
if start < 0 or not table:
    sys.exit(f"change_liberty_arc: no cell_rise table of {pin} in {source}")
slower = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * 1.05:g}", table.group(1))
open(target, "w").write(text[:table.start(1)] + slower + text[table.end(1):])
print(f"change_liberty_arc: the first cell_rise table of {pin} is 5% slower in {target}")
