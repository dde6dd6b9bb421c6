# GDS of dhp_chip from the final DEF, with the kit's cells and metal and active fill

import os
import sys
import time

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_masters = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]
top_name = "dhp_chip"
started = time.time()


def log(message):
    print(f"gds: {time.time() - started:6.0f} s  {message}", flush=True)


# Views
lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", f"{name}.lef") for name in sram_masters]
gds_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_dir, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit_dir, "sg13g2_sram", "gds", f"{name}.gds") for name in sram_masters]

# DEF reader
# LEF paths are given in full, since the technology file would look for them
# next to the DEF. Outlines, regions and blockages are left out, so that only
# mask layers of the layer map reach the GDS.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd def_file=...)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")  # noqa: F821
log(f"read {def_file}")  # noqa: F821

# Cells from the kit's GDS
# The LEF abstracts are emptied and the GDS files filled in under the same
# names. Vias made by the DEF reader stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
log("merged the cell GDS files")

chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top_name)
chip_top.copy_tree(top)
layout = None
errors = 0
# Some of the kit's SRAM leaf cells are empty by design, so only the cells that
# the DEF places are checked.
for index in chip_top.each_child_cell():
    cell = chip.cell(index)
    if cell.is_empty():
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
for cell in chip.top_cells():
    if cell.name != top_name:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)


def layer(number, datatype):
    return chip.layer(number, datatype)


def cells_named(prefixes):
    return [cell.cell_index() for cell in chip.each_cell() if cell.name.startswith(tuple(prefixes))]


macro_cells = cells_named(sram_masters)
pad_cells = cells_named(["sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_"])

# Keep-outs
# Fill stays clear of the pad ring and the bond pads on every layer, and of
# the macros on the layers that they use inside. Activ and GatPoly fill also
# keep off every standard cell, so that no device layer lies over a cell.
dbu = chip.dbu
die = chip_top.bbox()
seal_margin = int(round(50.0 / dbu))
fill_area = pya.Region(die.enlarged(-seal_margin, -seal_margin))
pad_keepout = pya.Region()
macro_keepout = pya.Region()
cell_keepout = pya.Region()
for instance in chip_top.each_inst():
    box = instance.bbox()
    index = instance.cell_index
    if index in pad_cells:
        pad_keepout.insert(box)
    elif index in macro_cells:
        macro_keepout.insert(box)
    elif not chip.cell(index).name.startswith("VIA_"):
        cell_keepout.insert(box)
pad_keepout = pad_keepout.sized(int(round(3.0 / dbu)))
macro_keepout = macro_keepout.sized(int(round(1.5 / dbu)))
cell_keepout = cell_keepout.sized(int(round(1.1 / dbu)))
for region in (pad_keepout, macro_keepout, cell_keepout):
    region.merge()
log("keep-outs built")

# Rows
# Metal1 fill sits between the rails, so its grid follows the first row.
with open(def_file) as stream:  # noqa: F821
    for line in stream:
        if line.startswith("ROW "):
            row_y = int(line.split()[4]) * dbu
            break
row_height = 3.78

# Fill patterns
# Each pass gives a box size, pitch and offset in um on a grid fixed to the
# die, so that neighbouring tiles line up. Later passes fill what the first
# leaves. Activ boxes (3.2 um high on a 4.8 um pitch) and GatPoly bars
# (0.8 um on a 1.6 um pitch) share one grid: two bars cross each Activ box
# with 0.4 um over each side (GFil.j), and the third runs in the gap between
# boxes, 0.4 um from both.
metal_layers = [("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
trans = (26, 0)
patterns = []
row_offset = (row_y - die.bottom * dbu) % row_height + 0.89
patterns.append(dict(name="Activ", drawn=(1, 0), fill=(1, 22), space=0.42, macros_block=True,
                     blockers=[((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0),
                               (trans, 1.0), ((46, 21), 1.5)],
                     passes=[((3.4, 3.2), (5.0, 4.8), (0.8, 0.8))]))
patterns.append(dict(name="GatPoly", drawn=(5, 0), fill=(5, 22), space=0.8, macros_block=True,
                     blockers=[((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
                               ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), (trans, 1.1)],
                     passes=[((4.2, 0.8), (5.0, 1.6), (0.4, 1.2))]))
patterns.append(dict(name="Metal1", drawn=(8, 0), fill=(8, 22), space=0.6, macros_block=True,
                     blockers=[((8, 0), 0.6), ((8, 2), 0.6), (trans, 1.0)],
                     passes=[((5.0, 2.0), (6.2, row_height), (0.5, row_offset)),
                             ((2.1, 2.1), (2.8, 2.8), (0.5, 0.5))]))
# Metal2 carries the vertical routing over the logic, so its last pass puts
# 1 um strips into the gaps between the wires.
patterns.append(dict(name="Metal2", drawn=(10, 0), fill=(10, 22), space=0.45, macros_block=True,
                     blockers=[((10, 0), 0.45), ((10, 2), 0.45), (trans, 1.0)],
                     passes=[((3.0, 3.0), (3.45, 3.45), (0.5, 0.5)), ((2.0, 2.0), (2.5, 2.5), (0.5, 0.5)),
                             ((1.0, 3.0), (1.5, 3.5), (0.5, 0.5)), ((1.0, 1.5), (1.5, 2.0), (0.5, 0.5))]))
for name, number in metal_layers:
    patterns.append(dict(name=name, drawn=(number, 0), fill=(number, 22), space=0.6, macros_block=number != 67,
                         blockers=[((number, 0), 0.6), ((number, 2), 0.6), (trans, 1.0)],
                         passes=[((2.8, 2.8), (4.0, 4.0), (0.5, 0.5)), ((2.1, 2.1), (2.8, 2.8), (0.5, 0.5))]))
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    patterns.append(dict(name=name, drawn=(number, 0), fill=(number, 22), space=3.0, macros_block=False,
                         blockers=[((number, 0), 3.5), ((number, 2), 3.5)],
                         passes=[((6.0, 6.0), (9.0, 9.0), (1.0, 1.0))]))


def grid_boxes(tile, size, pitch, offset):
    width, height = int(round(size[0] / dbu)), int(round(size[1] / dbu))
    step_x, step_y = int(round(pitch[0] / dbu)), int(round(pitch[1] / dbu))
    # origins on the kit's 5 nm drawing grid
    grid = int(round(0.005 / dbu))
    origin_x = die.left + grid * int(round(offset[0] / dbu / grid))
    origin_y = die.bottom + grid * int(round(offset[1] / dbu / grid))
    x0 = origin_x + ((tile.left - origin_x) // step_x) * step_x
    y0 = origin_y + ((tile.bottom - origin_y) // step_y) * step_y
    boxes = pya.Region()
    for y in range(y0, tile.top - height + 1, step_y):
        if y < tile.bottom:
            continue
        for x in range(x0, tile.right - width + 1, step_x):
            if x >= tile.left:
                boxes.insert(pya.Box(x, y, x + width, y + height))
    return boxes


def shapes_near(layer_spec, tile, margin, skip_macros):
    iterator = chip_top.begin_shapes_rec_touching(layer(*layer_spec), tile.enlarged(margin, margin))
    iterator.unselect_cells(pad_cells + (macro_cells if skip_macros else []))
    return pya.Region(iterator)


def blocked_near(pattern, tile):
    near = pya.Region(tile.enlarged(halo, halo))
    blocked = pad_keepout & near
    # fill placed before, which new boxes must keep clear of
    earlier = fill_boxes[pattern["name"]] & near
    if not earlier.is_empty():
        blocked += earlier.sized(int(round(pattern["space"] / dbu)) - 1)
    if pattern["macros_block"]:
        blocked += macro_keepout & near
    if pattern["name"] in ("Activ", "GatPoly"):
        blocked += cell_keepout & near
    for blocker, space in pattern["blockers"]:
        margin = int(round(space / dbu))
        shapes = shapes_near(blocker, tile, margin, pattern["macros_block"])
        if not shapes.is_empty():
            blocked += shapes.sized(margin)
    return blocked


# Fill in tiles
tile_size = int(round(400.0 / dbu))
halo = int(round(10.0 / dbu))
fill_boxes = {pattern["name"]: pya.Region() for pattern in patterns}
for tile_y in range(die.bottom, die.top, tile_size):
    for tile_x in range(die.left, die.right, tile_size):
        tile = pya.Box(tile_x, tile_y, min(tile_x + tile_size, die.right), min(tile_y + tile_size, die.top))
        tile_region = fill_area & pya.Region(tile)
        if tile_region.is_empty():
            continue
        for pattern in patterns:
            blocked = blocked_near(pattern, tile)
            placed = pya.Region()
            for size, pitch, offset in pattern["passes"]:
                if not placed.is_empty():
                    blocked += placed.sized(int(round(pattern["space"] / dbu)) - 1)
                boxes = grid_boxes(tile, size, pitch, offset)
                placed += boxes.inside(tile_region).not_interacting(blocked)
            fill_boxes[pattern["name"]] += placed
log("fill computed")

# Density windows
# The kit wants 25% of each metal in every 800 um window on a 400 um step, the
# last row and column flush with the die edge. Over the macros only the gaps
# between the logic's wires are left, where the fixed grid misses much of the
# room, so a window under 27% gets a last pass of boxes that KLayout lines up
# with each open gap, largest first.
window_size = int(round(800.0 / dbu))
window_step = int(round(400.0 / dbu))
window_target = 0.27
gap_sizes = [(2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]


def window_starts(low, high):
    starts = list(range(low, high - window_size + 1, window_step))
    if starts[-1] + window_size < high:
        starts.append(high - window_size)
    return starts


def gap_fill(pattern, region):
    scratch_layout = pya.Layout()
    scratch_layout.dbu = dbu
    scratch = scratch_layout.create_cell("gaps")
    fill_layer = scratch_layout.layer(*pattern["fill"])
    half_space = int(round(pattern["space"] / dbu / 2))
    # KLayout starts each gap's boxes at a corner of the gap, so the gaps are
    # first shrunk onto the kit's 5 nm grid.
    grid = int(round(0.005 / dbu))
    room = region.sized(half_space).sized(1 - grid).snapped(grid, grid)
    for width, height in gap_sizes:
        box = pya.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
        cell = scratch_layout.create_cell(f"gap_{width}_{height}")
        cell.shapes(fill_layer).insert(box)
        left = pya.Region()
        scratch.fill_region(room, cell.cell_index(), box.enlarged(half_space, half_space), None, left,
                            pya.Vector(), None)
        room = left
    # copied out, since a region read from a layout follows that layout
    boxes = pya.Region()
    boxes.insert(scratch.begin_shapes_rec(fill_layer))
    return boxes


def drawn_region(pattern):
    drawn = pya.Region(chip_top.begin_shapes_rec(layer(*pattern["drawn"])))
    drawn.merge()
    return drawn


drawn_regions = {}
for pattern in patterns:
    name = pattern["name"]
    if not name.startswith("Metal"):
        continue
    drawn_regions[name] = drawn_region(pattern)
    for window_y in window_starts(die.bottom, die.top):
        for window_x in window_starts(die.left, die.right):
            window = pya.Box(window_x, window_y, window_x + window_size, window_y + window_size)
            inside = pya.Region(window)
            material = (drawn_regions[name] & inside) + (fill_boxes[name] & inside)
            before = material.merged().area() / window.area()
            if before >= window_target:
                continue
            added = gap_fill(pattern, (fill_area & inside) - blocked_near(pattern, window))
            fill_boxes[name] += added
            print(f"gds: {name} window ({window_x * dbu:.0f}, {window_y * dbu:.0f}) {100 * before:.2f}% "
                  f"+ {100 * added.area() / window.area():.2f}% in {added.count()} gap boxes")
log("density windows filled")

# Densities over the die, for the record
die_area = die.area()
for pattern in patterns:
    name = pattern["name"]
    drawn = drawn_regions.pop(name) if name in drawn_regions else drawn_region(pattern)
    fill = fill_boxes[name]
    chip_top.shapes(layer(*pattern["fill"])).insert(fill)
    print(f"gds: {name:10s} drawn {100 * drawn.area() / die_area:5.1f}%  fill {100 * fill.area() / die_area:5.1f}%  "
          f"total {100 * (drawn.area() + fill.area()) / die_area:5.1f}%  ({fill.count()} boxes)")

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(output, save)  # noqa: F821 (set by -rd output=...)
log(f"wrote {output}")  # noqa: F821
