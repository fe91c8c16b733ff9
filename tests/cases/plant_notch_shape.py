#!/usr/bin/env python3
"""A faulty GDS for the abstract check: a copy of the block's GDS with a
1 x 1 um rectangle on M3 (30/0) drawn in the notch of its top cell.
Usage: plant_notch_shape.py IN OUT (runs under a Python with the klayout module)."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"plant_notch_shape: {source} has {len(tops)} top cells, not one")
top = tops[0]
spot = db.DBox(200, 100, 201, 101)
box = spot.to_itype(layout.dbu)

# Refuse a spot that already holds shapes or lies beyond the extent, so the copy fails on the notch alone.
if not top.bbox().contains(box.p1) or not top.bbox().contains(box.p2):
    sys.exit(f"plant_notch_shape: {spot} lies outside {top.name}'s extent {top.bbox().to_dtype(layout.dbu)}")
for layer in layout.layer_indexes():
    if not (db.Region(top.begin_shapes_rec_touching(layer, box)) & db.Region(box)).is_empty():
        sys.exit(f"plant_notch_shape: {spot} already holds shapes on {layout.get_info(layer)} in {source}")

top.shapes(layout.layer(30, 0)).insert(box)
layout.write(target)
print(f"plant_notch_shape: {spot} drawn on M3 (30/0) in the notch of {top.name} in {target}")
