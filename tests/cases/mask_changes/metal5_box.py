#!/usr/bin/env python3
# ====================================================================
# metal5_box.py
# Copy of a GDS with one Metal5 box added
# ====================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# A 2 um square at the middle of the die, on Metal5.drawing (67/0)
metal5 = layout.layer(67, 0)
center = top.bbox().center()
half = int(1.0 / layout.dbu)
top.shapes(metal5).insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
layout.write(target)
print(f"wrote {target} with a Metal5 box at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}) um")
