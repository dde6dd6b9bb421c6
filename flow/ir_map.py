# Static IR-drop map of VDD and VSS from sign-off's pin voltages.
# Usage: openroad -no_init -python -exit flow/ir_map.py SIGNOFF_OUT PNG
import csv
import math
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import numpy
import odb

SUPPLY_V = 1.2
BIN_UM = 20.0
LEVELS = 16
WIDTH_PX = 880
NETS = ("VDD", "VSS")

if len(sys.argv) != 3:
    sys.exit("usage: ir_map.py SIGNOFF_OUT PNG")
signoff, png = Path(sys.argv[1]), Path(sys.argv[2])
inputs = [signoff / "layout/final.odb"] + [signoff / f"ir/{net}.voltage.csv" for net in NETS]
missing = [str(path) for path in inputs if not path.is_file()]
if missing:
    sys.exit("FAIL: missing inputs " + " ".join(missing))

# Outlines from the database
db = odb.dbDatabase.create()
odb.read_db(db, str(inputs[0]))
block = db.getChip().getBlock()
dbu = block.getDefUnits()


def box_um(box):
    return kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
macros = [box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
supply_pads = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
pads = {net: [box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == supply_pads[net]]
        for net in NETS}

# Worst drop in each bin
# The pad cells' own supply pins along the ring are left out, so the map shows
# the core grid alone.
columns = math.ceil(die.width() / BIN_UM)
rows = math.ceil(die.height() / BIN_UM)
drops, worst = {}, {}
for net in NETS:
    grid = numpy.full((rows, columns), numpy.nan)
    worst[net] = (0.0, 0.0, 0.0)
    with open(signoff / f"ir/{net}.voltage.csv", newline="") as stream:
        for row in csv.DictReader(stream):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = 1e3 * (SUPPLY_V - volts if net == "VDD" else volts)
            if drop > worst[net][0]:
                worst[net] = (drop, x, y)
            if not core.contains(kdb.DPoint(x, y)):
                continue
            i = min(rows - 1, max(0, int((y - die.bottom) // BIN_UM)))
            j = min(columns - 1, max(0, int((x - die.left) // BIN_UM)))
            if numpy.isnan(grid[i, j]) or drop > grid[i, j]:
                grid[i, j] = drop
    if numpy.all(numpy.isnan(grid)):
        sys.exit(f"FAIL: no voltages for {net}")
    drops[net] = grid
scale_mv = math.ceil(max(value[0] for value in worst.values()))


# Colours from blue through pale yellow to red
def ramp(fraction):
    nodes = [(0.0, (49, 54, 149)), (0.25, (116, 173, 209)), (0.5, (255, 255, 191)),
             (0.75, (244, 109, 67)), (1.0, (165, 0, 38))]
    for (f0, c0), (f1, c1) in zip(nodes, nodes[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return nodes[-1][1]


colours = [ramp((level + 0.5) / LEVELS) for level in range(LEVELS)]

# Drawing, one panel a net with the VDD panel on top
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("IR_MAP")
level_layers = [layout.layer(100 + level, 0) for level in range(LEVELS)]
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
pad_layer = layout.layer(3, 0)
marker_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
text_um = 70.0
gap_um = 320.0


def text(string, x, y, size=text_um):
    top.shapes(text_layer).insert(kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)), size, -1))


for panel, net in enumerate(NETS):
    shift = kdb.DVector(0, -panel * (die.height() + gap_um))
    regions = [kdb.Region() for _ in range(LEVELS)]
    grid = drops[net]
    for i in range(rows):
        for j in range(columns):
            if numpy.isnan(grid[i, j]):
                continue
            level = min(LEVELS - 1, int(grid[i, j] / scale_mv * LEVELS))
            x0, y0 = die.left + j * BIN_UM, die.bottom + i * BIN_UM
            cell = kdb.DBox(x0, y0, x0 + BIN_UM, y0 + BIN_UM).moved(shift)
            regions[level].insert(cell.to_itype(layout.dbu))
    for level, region in enumerate(regions):
        top.shapes(level_layers[level]).insert(region.merged())
    top.shapes(outline_layer).insert(kdb.DPolygon(die.moved(shift)))
    top.shapes(outline_layer).insert(kdb.DPolygon(core.moved(shift)))
    for box in macros:
        top.shapes(macro_layer).insert(box.moved(shift))
    for box in pads[net]:
        top.shapes(pad_layer).insert(box.moved(shift))
    drop, x, y = worst[net]
    top.shapes(marker_layer).insert(kdb.DBox(x - 25, y - 25, x + 25, y + 25).moved(shift))
    text(f"{net}, worst drop {drop:.2f} mV ({100 * drop / 1e3 / SUPPLY_V:.2f}% of {SUPPLY_V} V)",
         die.left, die.top + 60 + shift.y)

# Colour bar under the panels
bar_top = die.bottom - (len(NETS) - 1) * (die.height() + gap_um) - 180
bar_width = die.width() * 0.45
for level in range(LEVELS):
    x0 = die.left + level * bar_width / LEVELS
    top.shapes(level_layers[level]).insert(kdb.DBox(x0, bar_top - 90, x0 + bar_width / LEVELS, bar_top))
for tick in range(0, scale_mv + 1, max(1, scale_mv // 4)):
    text(f"{tick}", die.left + tick / scale_mv * bar_width - 20, bar_top - 190)
text("static drop at the peak workload (mV)", die.left + bar_width + 80, bar_top - 90)

# Rendering
view = klay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("cell-box-visible", "false")):
    view.set_config(key, value)
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def style(layer, fill, frame, dither, width=1):
    properties = klay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def rgb(colour):
    return 0xff000000 | colour[0] << 16 | colour[1] << 8 | colour[2]


for level in range(LEVELS):
    style(level_layers[level], rgb(colours[level]), rgb(colours[level]), 0)
style(macro_layer, 0xff000000, 0xff404040, 1)
style(outline_layer, 0xff000000, 0xff000000, 1)
style(pad_layer, 0xff202020, 0xff202020, 0)
style(marker_layer, 0xff000000, 0xff000000, 1, 2)
# A frame width of 0 keeps the origin dot off the texts.
style(text_layer, 0xff000000, 0xff000000, 0, 0)

area = top.dbbox().enlarged(60, 120)
height_px = round(WIDTH_PX * area.height() / area.width())
view.zoom_box(area)
png.parent.mkdir(parents=True, exist_ok=True)
view.save_image_with_options(str(png), WIDTH_PX, height_px, 0, 2, 0, area, False)
for net in NETS:
    drop, x, y = worst[net]
    print(f"{net} worst {drop:.3f} mV ({100 * drop / 1e3 / SUPPLY_V:.3f}%) at ({x:.1f}, {y:.1f}) um")
print(f"{png}: {WIDTH_PX} x {height_px} px, bins {BIN_UM:g} um, scale 0 to {scale_mv} mV")
