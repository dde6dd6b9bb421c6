# Supply current density at 1.25 times the peak-workload power against 70% of the technology LEF's limits.
# Usage: openroad -no_init -python -exit signoff/checks/current_density.py SIGNOFF_OUT/ir ODB
import collections
import csv
import os
import re
import sys
from pathlib import Path

import odb

SCALE = 1.25
SHARE = 0.70
NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: current_density.py IR_FOLDER ODB")
folder, odb_path = Path(sys.argv[1]), Path(sys.argv[2])
for path in [odb_path] + [folder / f"{net}.{kind}.csv" for net in NETS for kind in ("current", "voltage")]:
    if not path.is_file():
        fail(f"missing input {path}")

# Limits from the technology LEF, in mA per um of width or per cut
tech_lef = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
if not tech_lef.is_file():
    fail(f"missing technology LEF {tech_lef}")
limits, order, kinds = {}, [], {}
for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", tech_lef.read_text(), re.M | re.S):
    kind = re.search(r"TYPE\s+(\w+)", body)
    density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
    if kind and kind.group(1) in ("ROUTING", "CUT"):
        order.append(name)
        kinds[name] = kind.group(1)
        if density:
            limits[name] = float(density.group(1))
if not limits:
    fail(f"no DCCURRENTDENSITY in {tech_lef}")

db = odb.dbDatabase.create()
odb.read_db(db, str(odb_path))
block = db.getChip().getBlock()
dbu = block.getDefUnits()


def um(value):
    return value / dbu


# Supply shapes by layer: wires, vias with their cut count, pad and macro pins
class Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, item):
        x0, y0, x1, y1 = item["box"]
        for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[(i, j)].append(item)

    def at(self, x, y, slack=0.0):
        found = []
        for item in self.bins.get((int(x // BIN), int(y // BIN)), []):
            x0, y0, x1, y1 = item["box"]
            if x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack:
                found.append(item)
        return found


    def along(self, x0, y0, x1, y1, slack):
        found = {}
        for i in range(int((min(x0, x1) - slack) // BIN), int((max(x0, x1) + slack) // BIN) + 1):
            for j in range(int((min(y0, y1) - slack) // BIN), int((max(y0, y1) + slack) // BIN) + 1):
                for item in self.bins.get((i, j), []):
                    b = item["box"]
                    if b[0] - slack <= max(x0, x1) and min(x0, x1) <= b[2] + slack \
                            and b[1] - slack <= max(y0, y1) and min(y0, y1) <= b[3] + slack:
                        found[id(item)] = item
        return list(found.values())


def narrowest(shapes, x0, y0, x1, y1, slack):
    """The smallest width along a segment, across its main direction, where shapes that overlap count as the widest."""
    across = abs(y1 - y0) <= abs(x1 - x0)
    cuts = {0.0, 1.0}
    for item in shapes:
        box = item["box"]
        for start, delta, edges in ((x0, x1 - x0, (box[0], box[2])), (y0, y1 - y0, (box[1], box[3]))):
            if delta:
                cuts |= {t for t in ((edge - start) / delta for edge in edges) if 0.0 < t < 1.0}
    points = sorted(cuts)
    best = None
    for a, b in zip(points, points[1:]):
        x, y = x0 + (x1 - x0) * (a + b) / 2, y0 + (y1 - y0) * (a + b) / 2
        covering = [(box[3] - box[1] if across else box[2] - box[0], item) for item in shapes for box in [item["box"]]
                    if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]
        if not covering:
            return None
        widest = max(covering, key=lambda entry: entry[0])
        if best is None or widest[0] < best[0]:
            best = widest
    return best


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


ring_boxes = [box_um(box) for net in NETS for swire in block.findNet(net).getSWires()
              for box in swire.getWires() if not box.isVia() and box.getWireShapeType() == "RING"]
if ring_boxes:
    outline = (min(b[0] for b in ring_boxes), min(b[1] for b in ring_boxes),
               max(b[2] for b in ring_boxes), max(b[3] for b in ring_boxes))
else:
    outline = box_um(block.getCoreArea())


def outside(box):
    return box[0] < outline[0] or box[1] < outline[1] or box[2] > outline[2] or box[3] > outline[3]


wires = {net: collections.defaultdict(Index) for net in NETS}
vias = {net: collections.defaultdict(Index) for net in NETS}
pad_straps = {net: Index() for net in NETS}
cells = Index()
for inst in block.getInsts():
    if inst.getMaster().isCore() and inst.isPlaced():
        cells.add({"box": box_um(inst.getBBox())})
for net in NETS:
    found = block.findNet(net)
    if found is None:
        fail(f"no net {net} in {odb_path}")
    for swire in found.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                cuts = [cut for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
                if not cuts:
                    fail(f"via without cuts on {net} at {box_um(box)}")
                layer = cuts[0].getTechLayer().getName()
                x, y = box.getViaXY()
                for metal in via.getBoxes():
                    if metal.getTechLayer().getType() == "ROUTING":
                        wires[net][metal.getTechLayer().getName()].add(
                            {"box": (um(x + metal.xMin()), um(y + metal.yMin()), um(x + metal.xMax()), um(y + metal.yMax())),
                             "kind": "via"})
                vias[net][layer].add({"box": box_um(box), "cuts": len(cuts), "current": 0.0,
                                      "rows": 0, "kind": "grid"})
                continue
            shape = box_um(box)
            kind = {"FOLLOWPIN": "rail", "RING": "ring"}.get(box.getWireShapeType(), "strap")
            if kind == "strap" and outside(shape):
                kind = "pad"
                pad_straps[net].add({"box": shape})
            wires[net][box.getTechLayer().getName()].add({"box": shape, "kind": kind})
    for iterm in found.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isCore():
            continue
        kind = "macro" if master.getType() == "BLOCK" else "pad"
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                wires[net][layer.getName()].add({"box": box_um(rect), "kind": kind, "cell": master.getName()})
for net in NETS:
    for index in vias[net].values():
        for items in index.bins.values():
            for item in items:
                if pad_straps[net].at((item["box"][0] + item["box"][2]) / 2, (item["box"][1] + item["box"][3]) / 2):
                    item["kind"] = "pad"

# Cut layer between two routing layers
cut_between = {}
for i, name in enumerate(order[:-2]):
    if kinds[name] == "ROUTING" and kinds[order[i + 1]] == "CUT" and kinds[order[i + 2]] == "ROUTING":
        cut_between[(name, order[i + 2])] = order[i + 1]
        cut_between[(order[i + 2], name)] = order[i + 1]

# Segments and via rows of each net
worst = {}
unjudged = collections.Counter()
pins = {}


def record(layer, kind, net, density, location, detail):
    key = (layer, "pad" if kind == "pad" else "grid")
    if key not in worst or density > worst[key][0]:
        worst[key] = (density, net, kind, location, detail)


for net in NETS:
    path = folder / f"{net}.current.csv"
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        rows = 0
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = (float(v) for v in (x0, y0, x1, y1, current))
            except ValueError:
                fail(f"{path}:{number}: cannot read {row}")
            rows += 1
            milliamps = abs(current) * 1e3 * SCALE
            if layer0 == layer1:
                if layer0 not in limits:
                    fail(f"{path}:{number}: no current limit for {layer0}")
                index = wires[net].get(layer0)
                shapes = index.along(x0, y0, x1, y1, 0.001) if index else []
                found = narrowest(shapes, x0, y0, x1, y1, 0.001) if shapes else None
                if found is None and (cells.at(x0, y0) or cells.at(x1, y1)):
                    # the tap from a rail into a cell's own pin
                    unjudged[(net, layer0, "standard cells")] += milliamps
                    continue
                if found is None:
                    fail(f"{path}:{number}: segment on {layer0} ({x0}, {y0}) to ({x1}, {y1}) lies on no shape of {net}")
                wide, shape = found
                if wide <= 0:
                    fail(f"{path}:{number}: zero-width shape on {layer0} at ({x0}, {y0})")
                record(layer0, shape["kind"], net, milliamps / wide, ((x0 + x1) / 2, (y0 + y1) / 2),
                       f"{wide:.2f} um wide")
                continue
            cut = cut_between.get((layer0, layer1))
            if cut is None:
                fail(f"{path}:{number}: no cut layer between {layer0} and {layer1}")
            index = vias[net].get(cut)
            lower = (x0, y0) if order.index(layer0) < order.index(layer1) else (x1, y1)
            upper = (x1, y1) if lower == (x0, y0) else (x0, y0)
            candidates = (index.at(*lower, 0.001) or index.at(*upper, 0.001)
                          or index.along(x0, y0, x1, y1, 0.001)) if index else []
            if not candidates:
                # vias inside a pad or macro are the library's own and carry no cut count here
                owners = [item.get("cell") for layer in (layer0, layer1) if layer in wires[net]
                          for item in wires[net][layer].at(*lower, 0.001) if item.get("cell")]
                if not owners:
                    fail(f"{path}:{number}: {cut} row at ({x0}, {y0}) meets no via of {net}")
                unjudged[(net, cut, owners[0])] += milliamps
                continue
            via = min(candidates, key=lambda item: (item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1]))
            via["current"] += milliamps
            via["rows"] += 1
        if rows == 0:
            fail(f"{path}: no rows")
    for cut, index in vias[net].items():
        seen = set()
        for items in index.bins.values():
            for item in items:
                if id(item) in seen or not item["rows"]:
                    continue
                seen.add(id(item))
                box = item["box"]
                record(cut, item["kind"], net, item["current"] / item["cuts"],
                       ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), f"{item['cuts']} cuts")
    path = folder / f"{net}.voltage.csv"
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        try:
            pins[net] = sum(1 for row in reader if float(row["Voltage"]) >= 0.0)
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: cannot read the voltages")
    if not pins[net]:
        fail(f"{path}: no pins")

# Table
print(f"current density at {SCALE} x the workload's power, limit {SHARE:.0%} of DCCURRENTDENSITY ({tech_lef.name})")
print(f"pins with a voltage: " + ", ".join(f"{net} {count}" for net, count in pins.items()))
print(f"{'layer':<10} {'part':<5} {'worst':>9} {'limit':>8} {'of LEF':>7} {'margin':>8}  net  shape          at (um)")
failures = 0
for (layer, part), (density, net, kind, location, detail) in sorted(worst.items(), key=lambda e: (order.index(e[0][0]), e[0][1])):
    unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
    allowed = SHARE * limits[layer]
    over = density > allowed
    failures += over
    print(f"{layer:<10} {part:<5} {density:9.4f} {allowed:8.3f} {100 * density / limits[layer]:6.1f}% "
          f"{allowed - density:8.4f}  {net:<4} {kind:<5} {detail:<14} ({location[0]:.1f}, {location[1]:.1f}) {unit}"
          + ("  OVER" if over else ""))
for (net, layer, cell), milliamps in sorted(unjudged.items()):
    print(f"not judged: {layer} inside {cell} on {net}, {milliamps:.3f} mA in all (the cells' own metal)")
if not worst:
    fail("no segment or via measured")
if failures:
    fail(f"{failures} layers over {SHARE:.0%} of the LEF limit")
print("PASS: current density")
