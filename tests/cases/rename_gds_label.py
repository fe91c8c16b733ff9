#!/usr/bin/env python3
"""A faulty GDS for make handoff-bad: a copy of the block's GDS with every
text label OLD renamed NEW. Usage: rename_gds_label.py IN OUT OLD NEW
(runs under a Python with the klayout module)."""
import sys

import klayout.db as db

source, target, old, new = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            if shape.text_string == old:
                shape.text_string = new
                renamed += 1
if not renamed:
    sys.exit(f"rename_gds_label: no label {old} in {source}")
layout.write(target)
print(f"rename_gds_label: {renamed} labels {old} renamed {new} in {target}")
