# Takes the wires off every kept signal net that runs over a new or moved cell
# on the layers of its pins, so that the router can reach the cell's pins. Such
# nets are then routed again with the changed ones. Clock nets keep their wires.
# Run inside OpenROAD: openroad -no_init -python -exit eco/clearance.py REFERENCE.odb IN.odb OUT.odb
# A cell is new or moved against the reference database.
import collections
import sys

import odb

start_path, in_path, out_path = sys.argv[1:4]

# Pin layers and the cuts above them, and a margin of two Metal2 pitches
LAYERS = {"Metal1", "Via1", "Metal2", "Cont"}
MARGIN = 960
BIN = 20000

start_db = odb.dbDatabase.create()
odb.read_db(start_db, start_path)
start_places = {inst.getName(): (inst.getMaster().getName(), inst.getLocation())
                for inst in start_db.getChip().getBlock().getInsts()}

db = odb.dbDatabase.create()
odb.read_db(db, in_path)
block = db.getChip().getBlock()

# New and moved cells, binned by place
bins = collections.defaultdict(list)
count = 0
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        continue
    if start_places.get(inst.getName()) == (inst.getMaster().getName(), inst.getLocation()):
        continue
    box = inst.getBBox()
    area = (box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN)
    for bx in range(area[0] // BIN, area[2] // BIN + 1):
        for by in range(area[1] // BIN, area[3] // BIN + 1):
            bins[(bx, by)].append(area)
    count += 1
print("eco clearance: %d new or moved cells" % count)


def overlaps(box):
    for bx in range(box.xMin() // BIN, box.xMax() // BIN + 1):
        for by in range(box.yMin() // BIN, box.yMax() // BIN + 1):
            for x0, y0, x1, y1 in bins.get((bx, by), ()):
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    return True
    return False


def layer_names(shape):
    if not shape.isVia():
        return {shape.getTechLayer().getName()}
    via = shape.getTechVia()
    if via is None:
        via = shape.getVia()
    if via is None:
        return set(LAYERS)
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


cleared = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() != "SIGNAL":
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    hit = False
    while not hit and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if layer_names(shape) & LAYERS and overlaps(shape.getBox()):
                hit = True
                break
    if hit:
        cleared.append(net.getName())
        odb.dbWire.destroy(wire)
print("eco clearance: %d kept nets lose their wires over new cells" % len(cleared))
for name in cleared:
    print("eco clearance: " + name)
odb.write_db(db, out_path)
