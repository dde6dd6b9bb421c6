# Abstract LEF of dhp_chip with the bond pad openings as its pins
# Run inside OpenROAD: openroad -no_init -python -exit flow/views/abstract.py FINAL.odb BONDPAD.gds OUT.lef
import sys

import klayout.db as kdb
import odb

odb_path, bondpad_gds, lef_path = sys.argv[1:4]
BONDPAD = "bondpad_70x70"
PASSIVATION = (9, 0)  # Passiv.drawing
PIN_LAYER = "TopMetal2"

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()

# Passivation opening of the bond pad cell
layout = kdb.Layout()
layout.read(bondpad_gds)
cell = layout.cell(BONDPAD)
openings = list(kdb.Region(cell.begin_shapes_rec(layout.layer(*PASSIVATION))).merged().each())
if len(openings) != 1 or not openings[0].is_box():
    sys.exit(f"abstract: {BONDPAD} has {len(openings)} passivation shapes, expected one rectangle")
box = openings[0].bbox()
opening = [round(value * layout.dbu * dbu) for value in (box.left, box.bottom, box.right, box.top)]


def placed_opening(inst):
    corners = []
    for x, y in ((opening[0], opening[1]), (opening[2], opening[3])):
        point = odb.Point(x, y)
        inst.getTransform().apply(point)
        corners.append((point.x(), point.y()))
    (x0, y0), (x1, y1) = corners
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# Pins: the openings of each port's bond pads
pins = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != BONDPAD:
        continue
    net = inst.findITerm("pad").getNet()
    if net is None or len(net.getBTerms()) != 1:
        sys.exit(f"abstract: bond pad {inst.getName()} is not on a port's net")
    pins.setdefault(net.getBTerms()[0].getName(), []).append(placed_opening(inst))

ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
missing = sorted(set(ports) - set(pins))
if missing:
    sys.exit(f"abstract: ports without a bond pad: {' '.join(missing)}")


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return "RECT " + " ".join(um(value) for value in box) + " ;"


die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
routing_layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]

# TopMetal2 is blocked outside the openings
top_blockage = kdb.Region(kdb.Box(*die_box))
for boxes in pins.values():
    for x0, y0, x1, y1 in boxes:
        top_blockage -= kdb.Region(kdb.Box(x0, y0, x1, y1))
top_blockage = top_blockage.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(die.dx())} BY {um(die.dy())} ;",
]
for name in sorted(pins):
    use = ports[name].getSigType()
    direction = "INOUT" if use in ("POWER", "GROUND") else ports[name].getIoType()
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
    for box in sorted(pins[name]):
        lines += ["    PORT", f"      LAYER {PIN_LAYER} ;", f"        {rect(box)}", "    END"]
    lines.append(f"  END {name}")
lines.append("  OBS")
for layer in routing_layers:
    lines.append(f"    LAYER {layer} ;")
    if layer == PIN_LAYER:
        for piece in top_blockage.each():
            box = piece.bbox()
            lines.append("      " + rect((box.left, box.bottom, box.right, box.top)))
    else:
        lines.append("      " + rect(die_box))
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

with open(lef_path, "w") as out:
    out.write("\n".join(lines))
print(f"abstract: {len(pins)} pins on {sum(len(boxes) for boxes in pins.values())} bond pad openings, "
      f"opening {um(opening[2] - opening[0])} x {um(opening[3] - opening[1])} um")
