# Cells and macros over the core area against the specification's 52%, with and without the spare cells.
# Usage: openroad -no_init -python -exit signoff/checks/utilization.py ODB [ODB ...] [--spares SPARE_ODB]
import argparse
import re
import sys
from pathlib import Path

import odb

TARGET = 52.0
# The target holds at RTL freeze. Scan flops, the tree and repairs add area after it,
# so we allow the same three points as the floorplan check of the flow.
TOLERANCE = 3.0
SPARE = re.compile(r"^spare_\d+_\d+_\w+$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("databases", nargs="+")
parser.add_argument("--spares", help="database of the spare stage, whose spare cells count for databases without them")
args = parser.parse_args()


def read_block(name):
    path = Path(name)
    if not path.is_file():
        fail(f"missing input {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


# Spare cells are counted by name, from the spare stage's database if one is given.
added_spares = added_area = 0
if args.spares:
    spare_db, spare_block = read_block(args.spares)
    spares = [inst for inst in spare_block.getInsts() if SPARE.match(inst.getName())]
    if not spares:
        fail(f"{args.spares} holds no spare cells")
    added_spares = len(spares)
    added_area = sum(area(inst) for inst in spares)

rows = []
for name in args.databases:
    db, block = read_block(name)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        fail(f"{name} has no core area")

    # Placed cells without fill, decap or tap, and the macros
    cells = placed = macros = spares = 0
    cell_area = macro_area = spare_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            macros += 1
            macro_area += area(inst)
            continue
        if not master.isCore() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") \
                or "decap" in master.getName() or "fill" in master.getName():
            continue
        if SPARE.match(inst.getName()):
            spares += 1
            spare_area += area(inst)
            continue
        cells += 1
        # Before placement every cell counts, so the floorplan shows what the core will hold.
        if inst.isPlaced():
            placed += 1
        cell_area += area(inst)
    if cells == 0 or macros == 0:
        fail(f"{name}: {cells} cells and {macros} macros")
    if spares == 0:
        spares, spare_area = added_spares, added_area
    dbu2 = block.getDefUnits() ** 2
    share = 100.0 * (cell_area + macro_area) / core_area
    with_spares = 100.0 * (cell_area + spare_area + macro_area) / core_area
    stage = "as placed" if placed == cells else "floorplan" if placed == 0 else "partly placed"
    rows.append((Path(name).name, stage, cells, cell_area / dbu2, spares, spare_area / dbu2, macros,
                 macro_area / dbu2, core_area / dbu2, share, with_spares))

print(f"{'database':<18} {'stage':<13} {'cells':>7} {'cell um2':>10} {'spares':>6} {'spare um2':>9} {'macros':>6} "
      f"{'macro um2':>10} {'core um2':>10} {'util':>6} {'+spares':>7}")
failures = 0
for name, stage, cells, cell_um2, spares, spare_um2, macros, macro_um2, core_um2, share, with_spares in rows:
    over = abs(share - TARGET) > TOLERANCE
    failures += over
    print(f"{name:<18} {stage:<13} {cells:7d} {cell_um2:10.0f} {spares:6d} {spare_um2:9.0f} {macros:6d} "
          f"{macro_um2:10.0f} {core_um2:10.0f} {share:5.1f}% {with_spares:6.1f}%" + ("  OUT" if over else ""))
print(f"target {TARGET:.0f}% +- {TOLERANCE:.0f} points for the netlist without spare cells; "
      f"the spare cells are shown beside it")
if failures:
    fail(f"{failures} databases outside {TARGET:.0f}% +- {TOLERANCE:.0f} points")
print("PASS: utilization")
