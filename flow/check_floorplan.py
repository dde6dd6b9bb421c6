# Holds the placed database and the flow's settings to the floorplan and scan targets.
# Run inside OpenROAD: openroad -no_init -python -exit flow/check_floorplan.py PLACED.odb
import re
import sys
from pathlib import Path

import odb

FLOW = Path(__file__).resolve().parent
UTILIZATION = (49.0, 55.0)
CHANNEL_UM = 80.0
HALO_UM = 10.0

# Pad order of the interface document, west to east and south to north
SOUTH = [f"adc_data_{i}" for i in range(31, 15, -1)] + ["iovss_s", "adc_strobe", "adc_clk", "iovdd_s"] \
    + [f"adc_data_{i}" for i in range(15, -1, -1)]
NORTH = ["vdd_n0", "vss_n0", "iovdd_n"] + [f"lnk_data_{i}" for i in range(6)] \
    + ["lnk_clk", "core_clk", "cmd_in", "iovss_n", "vss_n1", "vdd_n1"]
WEST = ["vdd_w0", "vss_w0", "iovdd_w", "rst_n", "test_mode", "iovss_w", "vss_w1", "vdd_w1"]
EAST = ["vdd_e0", "vss_e0", "iovdd_e", "scan_en", "bist_en", "iovss_e", "vss_e1", "vdd_e1"]

failures = []


def check(ok, message):
    print(("ok   " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())


def um(value):
    return value / dbu


# Utilization: cells and macros over the core, spare cells included
SPARE = re.compile(r"^spare_\d+_\d+_\w+$")
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts
                if i.getMaster().isCore())
spare_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts
                 if i.getMaster().isCore() and SPARE.match(i.getName()))
macros = [i for i in insts if i.getMaster().getType() == "BLOCK"]
macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in macros)
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
without_spares = 100.0 * (cell_area - spare_area + macro_area) / (core.dx() * core.dy())
check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
      f"utilization {utilization:.1f}% within {UTILIZATION[0]}..{UTILIZATION[1]}% "
      f"({without_spares:.1f}% without the spare cells)")

# Macros: count, orientation, grid, channels and halos
check(len(macros) == 10, f"{len(macros)} macros placed")
grid = db.getTech().getManufacturingGrid()
for macro in macros:
    box = macro.getBBox()
    name = macro.getName()
    check(macro.getOrient() == "R0", f"{name} faces south (R0), is {macro.getOrient()}")
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} on the manufacturing grid")
    check(macro.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} fixed")
    edges = [box.xMin() - core.xMin(), core.xMax() - box.xMax(), box.yMin() - core.yMin(), core.yMax() - box.yMax()]
    check(all(e >= 0 and (um(e) < 1.0 or um(e) >= CHANNEL_UM) for e in edges),
          f"{name} flush with the core edge or {CHANNEL_UM:.0f} um from it")
    halo = any(not b.isSoft() and b.getBBox().xMin() <= box.xMin() - min(HALO_UM * dbu, box.xMin() - core.xMin())
               and b.getBBox().xMax() >= box.xMax() - 1 and b.getBBox().yMin() <= box.yMin()
               and b.getBBox().yMax() >= box.yMax() for b in block.getBlockages())
    check(halo, f"{name} has a placement halo")
for i, first in enumerate(macros):
    a = first.getBBox()
    for second in macros[i + 1:]:
        b = second.getBBox()
        gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
        gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
        gap = max(gap_x, gap_y)
        check(um(gap) >= CHANNEL_UM,
              f"channel {um(gap):.1f} um between {first.getName()} and {second.getName()}")
soft = [b for b in block.getBlockages() if b.isSoft()]
check(len(soft) >= 6, f"{len(soft)} soft blockages in the macro channels")

# Bands and order
# Pedestal banks lowest, the row buffer above them and centred over the
# channel between banks 1 and 2, ring and FIFO highest, with the ring pair
# flush with the east edge and the FIFO pair west of it, under the lane pads.
def role(pattern):
    found = sorted((m for m in macros if re.search(pattern, m.getName())), key=lambda m: m.getBBox().xMin())
    return found


def lowest(group):
    return min(um(m.getBBox().yMin()) for m in group)


def middle(group):
    return um(min(m.getBBox().xMin() for m in group) + max(m.getBBox().xMax() for m in group)) / 2


ped = role(r"u_ped[./]u_bank_\d")
rowbuf = role(r"u_rowbuf[./]u_macro_\d")
ring = role(r"u_ring[./]u_macro_\d")
fifo = role(r"u_fifo[./]u_macro_\d")
check(len(ped) == 4 and len(rowbuf) == 2 and len(ring) == 2 and len(fifo) == 2,
      f"macros by role: {len(ped)} pedestal, {len(rowbuf)} row buffer, {len(ring)} ring, {len(fifo)} FIFO")
check(lowest(ped) < lowest(rowbuf) < lowest(ring + fifo),
      "pedestal banks below the row buffer, row buffer below ring and FIFO")
if len(ped) == 4 and len(rowbuf) == 2:
    channel = um(ped[1].getBBox().xMax() + ped[2].getBBox().xMin()) / 2
    check(abs(middle(rowbuf) - channel) < 5.0,
          f"row buffer centred at {middle(rowbuf):.1f} um over the pedestal channel at {channel:.1f} um")
if len(ring) == 2 and len(fifo) == 2:
    order = [m.getName() for m in sorted(ring + fifo, key=lambda m: m.getBBox().xMin())]
    planned = [m.getName() for m in fifo] + [m.getName() for m in ring]
    check(order == planned, "top row west to east: FIFO 0, FIFO 1, ring 0, ring 1")
    check(all(re.search(r"u_macro_0$", pair[0].getName()) for pair in (ring, fifo)),
          "low half (macro 0) west of the high half in ring and FIFO")
    check(um(core.xMax() - ring[1].getBBox().xMax()) < 1.0, "ring flush with the east core edge")
    lanes = [block.findInst(f"u_pad_lnk_data_{lane}") for lane in (0, 5)]
    if all(lanes):
        west = um(lanes[0].getBBox().xMin())
        east = um(lanes[1].getBBox().xMax())
        check(west <= middle(fifo) <= east,
              f"FIFO centred at {middle(fifo):.1f} um under the lane pads ({west:.1f} to {east:.1f} um)")
    else:
        check(False, "lane pads lnk_data[0] and lnk_data[5] found")

# Pads on their edges in the written order
def pad_edge(inst):
    box = inst.getBBox()
    distance = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distance, key=distance.get)


pads = [i for i in insts if i.getMaster().getName().startswith("sg13g2_IOPad")]
for edge, order in (("south", SOUTH), ("north", NORTH), ("west", WEST), ("east", EAST)):
    placed = [i for i in pads if pad_edge(i) == edge]
    key = (lambda i: i.getBBox().xMin()) if edge in ("south", "north") else (lambda i: i.getBBox().yMin())
    names = [i.getName().removeprefix("u_pad_") for i in sorted(placed, key=key)]
    check(names == order, f"{edge} pads in the written order ({len(names)} pads)")

# Scan flop replacement
# Spare flops are scan flops too, but stay off the chains.
flops = [i for i in insts if re.match(r"sg13g2_s?df", i.getMaster().getName())]
spare_flops = {i.getName() for i in flops if SPARE.match(i.getName())}
plain = [i for i in flops if i.getMaster().getName() != "sg13g2_sdfrbp_1"]
check(len(flops) > 0 and not plain,
      f"{len(flops) - len(plain)} flops are sg13g2_sdfrbp_1, {len(plain)} are not")

# Scan chains
# Each chain is traced in the database from its adc_data pad through the scan
# data pins, lockup latches and buffers to the test-mode mux of its lnk_data
# pad. Every scan flop must sit on exactly one chain, and the chains must be of
# about equal length.
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")


def pad_net(port, pin):
    pad = block.findInst(f"u_pad_{port}")
    return pad.findITerm(pin).getNet() if pad else None


def scan_targets(net, seen):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master == "sg13g2_sdfrbp_1" and pin == "SCD":
            found.append((inst, "Q"))
        elif master == "sg13g2_dllrq_1" and pin == "D":
            found.append((inst, "Q"))
        elif master.startswith("sg13g2_mux2") and pin == "A1" and inst.findITerm("X").getNet() in scan_outputs:
            found.append((inst, "X"))
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = inst.findITerm("X").getNet()
            if out:
                found.extend(scan_targets(out, seen))
    return found


scan_outputs = [pad_net(f"lnk_data_{chain}", "c2p") for chain in range(6)]
chained = set()
lengths = []
for chain in range(6):
    net = pad_net(f"adc_data_{chain}", "p2c")
    end = pad_net(f"lnk_data_{chain}", "c2p")
    length = 0
    closed = False
    while net is not None and length < 5000:
        targets = scan_targets(net, set())
        if len(targets) != 1:
            break
        inst, out = targets[0]
        if out == "X":
            closed = inst.findITerm("X").getNet() == end
            break
        if inst.getMaster().getName() == "sg13g2_sdfrbp_1":
            if inst.getName() in chained:
                break
            chained.add(inst.getName())
            length += 1
        net = inst.findITerm(out).getNet()
    lengths.append(length)
    check(closed, f"chain {chain} runs from adc_data[{chain}] to lnk_data[{chain}] ({length} flops)")
scan_flops = {i.getName() for i in flops if i.getMaster().getName() == "sg13g2_sdfrbp_1"} - spare_flops
check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
check(not chained & spare_flops, f"{len(chained & spare_flops)} of {len(spare_flops)} spare flops on a chain")
check(len(lengths) == 6 and max(lengths) - min(lengths) <= max(lengths) // 10,
      f"chain lengths {lengths} within 10% of each other")

# Layers: signals on Metal1 to Metal5, the grid on Metal5 and the top metals
setup = (FLOW / "setup.tcl").read_text()
match = re.search(r"set_routing_layers -signal (\S+)-(\S+)", setup)
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
check(bool(match) and match.group(1) in metals and match.group(2) == "Metal5",
      f"signal routing layers {match.group(1)}-{match.group(2) if match else '?'}")
grid_layers = {}
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia():
                kind = "rail" if box.getWireShapeType() == "FOLLOWPIN" else "grid"
                grid_layers.setdefault(kind, set()).add(box.getTechLayer().getName())
check(grid_layers.get("grid") == {"Metal5", "TopMetal1", "TopMetal2"},
      f"grid layers {sorted(grid_layers.get('grid', []))}")
check(grid_layers.get("rail") == {"Metal1"}, f"rail layers {sorted(grid_layers.get('rail', []))}")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
