#!/usr/bin/env python3
# Deliberate test bug: a TopVia2 array of pdngen's kind (35 x 35 cuts of 0.9 um at a 1.96 um
# pitch) drawn over the lowest bond pad of the west edge, on top of the bond pad's own cuts.
# Usage: $PYTHON_EXE tests/faults/bond_pad_vias.py LAYOUT.gds TOPCELL
import sys

import klayout.db as kdb

TOPVIA2 = (133, 0)

path, top_name = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(path)
top = layout.cell(top_name)
pads = sorted((instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("bondpad_")),
              key=lambda box: (box.left, box.bottom))
if not pads:
    sys.exit(f"no bond pad in {top_name}")
pad = pads[0]
dbu = layout.dbu
cut = int(round(0.9 / dbu))
pitch = int(round(1.96 / dbu))
margin = (pad.width() - 34 * pitch - cut) // 2
layer = layout.layer(*TOPVIA2)
for column in range(35):
    for row in range(35):
        x = pad.left + margin + column * pitch
        y = pad.bottom + margin + row * pitch
        top.shapes(layer).insert(kdb.Box(x, y, x + cut, y + cut))
layout.write(path)
print(f"bond pad at ({pad.left * dbu:.2f}, {pad.bottom * dbu:.2f}): 1225 TopVia2 cuts added")
