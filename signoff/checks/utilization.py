# Cells and macros over the core area against the specification's 52%.
# Usage: openroad -no_init -python -exit signoff/checks/utilization.py ODB [ODB ...]
import sys
from pathlib import Path

import odb

TARGET = 52.0
# The target holds at RTL freeze. Scan flops, the tree and repairs add area after it,
# so we allow the same three points as the floorplan check of the flow.
TOLERANCE = 3.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if len(sys.argv) < 2:
    fail("usage: utilization.py ODB [ODB ...]")

rows = []
for name in sys.argv[1:]:
    path = Path(name)
    if not path.is_file():
        fail(f"missing input {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        fail(f"{path} has no core area")

    # Placed cells without fill, decap or tap, and the macros
    cells = placed = macros = 0
    cell_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            macros += 1
            macro_area += area
            continue
        if not master.isCore() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") \
                or "decap" in master.getName() or "fill" in master.getName():
            continue
        cells += 1
        # Before placement every cell counts, so the floorplan shows what the core will hold.
        if inst.isPlaced():
            placed += 1
        cell_area += area
    if cells == 0 or macros == 0:
        fail(f"{path}: {cells} cells and {macros} macros")
    dbu2 = block.getDefUnits() ** 2
    share = 100.0 * (cell_area + macro_area) / core_area
    stage = "as placed" if placed == cells else "floorplan" if placed == 0 else "partly placed"
    rows.append((path.name, stage, cells, placed, cell_area / dbu2, macros, macro_area / dbu2,
                 core_area / dbu2, share))

print(f"{'database':<18} {'stage':<13} {'cells':>7} {'placed':>7} {'cell um2':>10} {'macros':>6} "
      f"{'macro um2':>10} {'core um2':>10} {'util':>6}")
failures = 0
for name, stage, cells, placed, cell_um2, macros, macro_um2, core_um2, share in rows:
    over = abs(share - TARGET) > TOLERANCE
    failures += over
    print(f"{name:<18} {stage:<13} {cells:7d} {placed:7d} {cell_um2:10.0f} {macros:6d} {macro_um2:10.0f} "
          f"{core_um2:10.0f} {share:5.1f}%" + ("  OUT" if over else ""))
print(f"target {TARGET:.0f}% +- {TOLERANCE:.0f} points")
if failures:
    fail(f"{failures} databases outside {TARGET:.0f}% +- {TOLERANCE:.0f} points")
print("PASS: utilization")
