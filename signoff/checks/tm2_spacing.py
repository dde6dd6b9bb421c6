#!/usr/bin/env python3
# TopMetal2 lines beside a line wider than 5 um, over a run of more than 50 um, keep 5 um away (TM2.bR).
# Usage: $PYTHON_EXE signoff/checks/tm2_spacing.py LAYOUT.gds|LAYOUT.odb [TOPCELL]
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
# Neighbours up to this far are listed too, so that a passing layout shows its closest approach.
SEEN_UM = 10.0
TOPMETAL2 = (134, 0)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# TopMetal2 shapes of an odb: supply wires and vias, block pins, and the pins and obstructions of cells.
# Signals stop at Metal5, so no signal wire is read.
EXPORT = r"""
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    out.write(f"dbu {block.getDefUnits()}\n")
    def put(layer, box):
        if layer is not None and layer.getName() == "TopMetal2":
            out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getBlockVia() or box.getTechVia()
                    for part in via.getBoxes():
                        if part.getTechLayer().getName() == "TopMetal2":
                            out.write(f"{x + part.xMin()} {y + part.yMin()} {x + part.xMax()} {y + part.yMax()}\n")
                else:
                    put(box.getTechLayer(), box)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    put(box.getTechLayer(), box)
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        for iterm in inst.getITerms():
            for layer, rect in iterm.getGeometries():
                put(layer, rect)
        transform = inst.getTransform()
        for box in inst.getMaster().getObstructions():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                points = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for point in points:
                    transform.apply(point)
                xs, ys = [p.x() for p in points], [p.y() for p in points]
                out.write(f"{min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
"""


def from_odb(path):
    with tempfile.TemporaryDirectory() as folder:
        script, table = Path(folder) / "export.py", Path(folder) / "topmetal2.txt"
        script.write_text(EXPORT)
        result = subprocess.run(["openroad", "-no_init", "-python", "-exit", str(script), str(path), str(table)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        if result.returncode != 0 or not table.is_file():
            print(result.stdout[-2000:])
            fail(f"could not export TopMetal2 from {path}")
        lines = table.read_text().splitlines()
    if not lines or not lines[0].startswith("dbu "):
        fail(f"no export from {path}")
    dbu = int(lines[0].split()[1])
    region = kdb.Region()
    for number, line in enumerate(lines[1:], start=2):
        try:
            x0, y0, x1, y1 = (int(value) for value in line.split())
        except ValueError:
            fail(f"export line {number} unreadable: {line}")
        region.insert(kdb.Box(x0, y0, x1, y1))
    return region, 1.0 / dbu


def from_gds(path, top):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        fail(f"no top cell {top or ''} in {path}")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        fail(f"{path} has no TopMetal2 drawing layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    region = kdb.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region, layout.dbu


if len(sys.argv) not in (2, 3):
    fail("usage: tm2_spacing.py LAYOUT.gds|LAYOUT.odb [TOPCELL]")
source = Path(sys.argv[1])
if not source.is_file():
    fail(f"missing input {source}")
if source.suffix == ".odb":
    metal, dbu = from_odb(source)
else:
    metal, dbu = from_gds(source, sys.argv[2] if len(sys.argv) == 3 else None)
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 shapes in {source}")


def units(value):
    return int(round(value / dbu))


# Lines wider than 5 um: what survives shrinking by half the width and growing back
half = units(WIDE_UM / 2)
wide = metal.sized(-half).sized(half) & metal

# Neighbours along a wide line, with a parallel run of more than 50 um
# A two-layer check skips pairs where both lines are wide, so every space is checked and
# pairs with no run of over 50 um along a wide line are dropped.
pairs = metal.space_check(units(SEEN_UM), False, kdb.Region.Projection, None, units(RUN_UM) + 1, None)


def on_wide(edge):
    return (kdb.Edges([edge]) & wide).length() > units(RUN_UM)


gaps = sorted(((pair.distance() * dbu, pair) for pair in pairs if on_wide(pair.first) or on_wide(pair.second)),
              key=lambda entry: entry[0])
close = [(gap, pair) for gap, pair in gaps if gap < SPACE_UM - 1e-6]

widest = max((min(p.bbox().width(), p.bbox().height()) * dbu for p in wide.decompose_trapezoids()), default=0.0)
print(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} in {source.name}")
print(f"{'polygons':>9} {'wide':>5} {'widest um':>10} {'pairs':>6} {'closest um':>11} {'under 5 um':>11}")
print(f"{metal.count():9d} {wide.count():5d} {widest:10.2f} {len(gaps):6d} "
      f"{(gaps[0][0] if gaps else float('nan')):11.2f} {len(close):11d}")
print(f"pairs: neighbours within {SEEN_UM:.0f} um of a line wider than {WIDE_UM:.0f} um over more than {RUN_UM:.0f} um")
for gap, pair in close[:20]:
    box = pair.bbox()
    print(f"  {gap:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if wide.is_empty():
    print("note: no TopMetal2 line wider than 5 um")
if close:
    fail(f"{len(close)} TopMetal2 spacings under {SPACE_UM:.0f} um beside wide lines (TM2.bR)")
print("PASS: TopMetal2 spacing")
