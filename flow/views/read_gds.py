# Reads the GDS view back and holds its outline to the abstract's size
# Usage: $PYTHON_EXE flow/views/read_gds.py dhp_chip.gds dhp_chip.lef
import re
import sys

import klayout.db as kdb

gds_path, lef_path = sys.argv[1:3]

layout = kdb.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["dhp_chip"]:
    sys.exit(f"views: {gds_path} has the top cells {' '.join(tops)}, expected dhp_chip alone")
outline = layout.top_cell().dbbox()

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef_path).read(), re.M)
if not size:
    sys.exit(f"views: {lef_path} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))
if (outline.left, outline.bottom) != (0, 0) or abs(outline.right - width) > 1e-3 or abs(outline.top - height) > 1e-3:
    sys.exit(f"views: the GDS outline {outline} differs from the abstract's {width} x {height} um")
print(f"views: {gds_path} holds dhp_chip, {outline.width():g} x {outline.height():g} um, "
      f"{layout.cells()} cells")
