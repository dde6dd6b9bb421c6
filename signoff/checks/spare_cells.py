# Spare-cell islands: reach of every kind from the logic, ties, open outputs and placement on rows.
# Usage: openroad -no_init -python -exit signoff/checks/spare_cells.py ODB
import collections
import re
import sys
from pathlib import Path

import numpy
import odb

REACH_UM = 200.0
KINDS = ("flop", "inv", "nand2", "nor2", "mux2", "a21o")
TIES = {"tiehi": "sg13g2_tiehi", "tielo": "sg13g2_tielo"}
NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
# Cells that are not logic: fill, decap, diodes and taps (by class), pads, the
# pad ring and macros (not core cells at all)
NOT_LOGIC = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")

failures = []


def check(ok, message):
    print(("ok   " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: spare_cells.py ODB")
path = Path(sys.argv[1])
if not path.is_file():
    fail(f"missing input {path}")
db = odb.dbDatabase.create()
odb.read_db(db, str(path))
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{path} holds no block")
block = db.getChip().getBlock()
dbu = block.getDefUnits()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Spares by island and kind
islands = collections.defaultdict(dict)
logic = []
logic_names = []
for inst in block.getInsts():
    match = NAME.match(inst.getName())
    if match:
        islands[(match.group(1), match.group(2))][match.group(3)] = inst
        continue
    master = inst.getMaster()
    if master.isCore() and master.getType() not in NOT_LOGIC and not re.match(r"sg13g2_(fill|decap)", master.getName()):
        logic.append(centre(inst))
        logic_names.append(inst.getName())

spare_count = sum(len(cells) for cells in islands.values())
print(f"{path.name}: {len(islands)} islands, {spare_count} spare cells, {len(logic)} logic cells")
check(len(islands) > 0, f"{len(islands)} spare islands found")
check(len(logic) > 0, f"{len(logic)} logic cells found")
if not islands or not logic:
    print(f"{len(failures)} failed")
    print("FAIL: spare cells")
    sys.exit(1)

# Contents of each island
incomplete = []
for key, cells in sorted(islands.items()):
    missing = [kind for kind in KINDS + tuple(TIES) if kind not in cells]
    unknown = [kind for kind in cells if kind not in KINDS and kind not in TIES]
    if missing or unknown:
        incomplete.append(f"spare_{key[0]}_{key[1]} (missing {missing}, unknown {unknown})")
check(not incomplete, f"{len(islands) - len(incomplete)} of {len(islands)} islands hold every kind and both tie cells"
      + (f", first {incomplete[0]}" if incomplete else ""))

# Ties, open outputs and supplies
# Every input of a spare is on the net of its own island's tiehi or tielo, a
# tie cell drives nothing but its island's spares, no output of a spare
# reaches a load, and the supply pins are on VDD and VSS.
problems = collections.defaultdict(list)
for key, cells in sorted(islands.items()):
    prefix = f"spare_{key[0]}_{key[1]}_"
    tie_nets = {}
    for tie, master in TIES.items():
        inst = cells.get(tie)
        if inst is None:
            continue
        if inst.getMaster().getName() != master:
            problems["tie cell of the wrong master"].append(inst.getName())
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
        if net is None:
            problems["tie cell without a net"].append(inst.getName())
            continue
        tie_nets[net.getName()] = inst
        for iterm in net.getITerms():
            other = iterm.getInst()
            if other != inst and not other.getName().startswith(prefix):
                problems["tie net reaches a cell outside its island"].append(f"{inst.getName()} -> {other.getName()}")
        if net.getBTerms():
            problems["tie net reaches a port"].append(inst.getName())
    for inst in cells.values():
        for iterm in inst.getITerms():
            supply = {"POWER": "VDD", "GROUND": "VSS"}.get(iterm.getSigType())
            if supply and (iterm.getNet() is None or iterm.getNet().getName() != supply):
                problems["supply pin off VDD or VSS"].append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    for kind in KINDS:
        inst = cells.get(kind)
        if inst is None:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isInputSignal():
                if net is None or net.getName() not in tie_nets:
                    problems["input not tied to its island's tie cells"].append(pin)
            elif iterm.isOutputSignal():
                if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    problems["output drives a load"].append(pin)
for reason in ("tie cell of the wrong master", "tie cell without a net", "tie net reaches a cell outside its island",
               "tie net reaches a port", "input not tied to its island's tie cells", "output drives a load",
               "supply pin off VDD or VSS"):
    names = problems.get(reason, [])
    check(not names, f"{len(names)} with {reason}" + (f", first {names[0]}" if names else ""))

# Placement on the rows
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), row.getSite().getWidth()))
off_row = []
for cells in islands.values():
    for inst in cells.values():
        if not inst.isPlaced():
            off_row.append(f"{inst.getName()} (not placed)")
            continue
        box = inst.getBBox()
        on_row = any(box.yMin() == y0 and box.yMax() == y1 and x0 <= box.xMin() and box.xMax() <= x1
                     and (box.xMin() - x0) % site == 0 for x0, y0, x1, y1, site in rows)
        if not on_row:
            off_row.append(inst.getName())
check(not off_row, f"{spare_count - len(off_row)} of {spare_count} spare cells placed on a row and its sites"
      + (f", first {off_row[0]}" if off_row else ""))
status = collections.Counter(inst.getPlacementStatus() for cells in islands.values() for inst in cells.values())
print(f"     placement status: {dict(status)}")

# Reach of each kind
points = numpy.array(logic)
print(f"     {'kind':<6} {'cells':>5} {'worst um':>9}  farthest logic cell")
for kind in KINDS:
    spares = [centre(cells[kind]) for cells in islands.values() if kind in cells]
    if not spares:
        check(False, f"no spare {kind}")
        continue
    places = numpy.array(spares)
    nearest = numpy.full(len(points), numpy.inf)
    for place in places:
        nearest = numpy.minimum(nearest, numpy.abs(points - place).sum(axis=1))
    worst = int(numpy.argmax(nearest))
    far = int((nearest > REACH_UM).sum())
    x, y = logic[worst]
    print(f"     {kind:<6} {len(spares):5d} {nearest[worst]:9.1f}  {logic_names[worst]} at ({x:.1f}, {y:.1f})")
    check(far == 0, f"{far} logic cells farther than {REACH_UM:.0f} um from a spare {kind}")

print(f"{len(failures)} failed")
if failures:
    print("FAIL: spare cells")
    sys.exit(1)
print("PASS: spare cells")
