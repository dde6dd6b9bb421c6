# Distance from every macro signal pin to the register or gate at its other end
# Usage: openroad -python -exit flow/bus_lengths.py DB [REPORT]
import collections
import re
import sys

import odb

PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|antenna)")
ROLES = (
    ("pedestal", r"u_ped[./]u_bank_\d"),
    ("row buffer", r"u_rowbuf[./]u_macro_\d"),
    ("hit ring", r"u_ring[./]u_macro_\d"),
    ("fifo", r"u_fifo[./]u_macro_\d"),
)


def center(iterm_or_inst):
    box = iterm_or_inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def far_ends(iterm):
    """Cells reached from a macro pin through buffers, inverters and delay cells, with the buffers passed."""
    ends = []
    seen = set()
    stack = [(iterm.getNet(), 0)]
    while stack:
        net, buffers = stack.pop()
        if net is None or net.getId() in seen or net.getSigType() in ("POWER", "GROUND"):
            continue
        seen.add(net.getId())
        for other in net.getITerms():
            inst = other.getInst()
            if other == iterm or inst.getMaster().isBlock():
                continue
            if PASS_THROUGH.match(inst.getMaster().getName()):
                if inst.getMaster().getName().startswith("sg13g2_antenna"):
                    continue
                for pin in inst.getITerms():
                    if pin.isOutputSignal() or (pin.isInputSignal() and pin.getNet() != net):
                        stack.append((pin.getNet(), buffers + 1))
                continue
            ends.append((inst, buffers))
    return ends


db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lines = []
totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    role = next((name for name, pattern in ROLES if re.search(pattern, inst.getName())), None)
    if role is None:
        continue
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        name = iterm.getMTerm().getName()
        if name.endswith("CLK") or "DLY" in name:
            continue
        ends = far_ends(iterm)
        if not ends:
            continue
        x, y = center(iterm)
        distance = max(abs(x - center(end)[0]) + abs(y - center(end)[1]) for end, _ in ends) / dbu
        buffers = max(count for _, count in ends)
        total = totals[role]
        total[0] += 1
        total[1] += distance
        total[2] = max(total[2], distance)
        total[3] += buffers

wire_buffers = sum(1 for inst in block.getInsts() if inst.getName().startswith("wire"))
wire_length = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
        wire_length += wire.getLength()
lines.append(f"{'macros':12} {'pins':>6} {'mean um':>9} {'max um':>9} {'buffers':>8}")
for role, _ in ROLES:
    pins, summed, longest, buffers = totals[role]
    if pins == 0:
        raise SystemExit(f"no connected pins found on the {role} macros")
    lines.append(f"{role:12} {pins:6d} {summed / pins:9.1f} {longest:9.1f} {buffers:8d}")

# Data path between unit cells and macro pins
# A unit's place is the mean of its own standard cells (the SRAM wrappers and
# other units below it left out), a macro pair's that of its signal pins.
def unit_center(prefix, exclude=()):
    xs, ys = [], []
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock() or not name.startswith(prefix) or any(name.startswith(e) for e in exclude):
            continue
        x, y = center(inst)
        xs.append(x)
        ys.append(y)
    if not xs:
        raise SystemExit(f"no cells found under {prefix}")
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def pin_center(pattern, pins):
    xs, ys = [], []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and re.search(pattern, inst.getName()):
            for iterm in inst.getITerms():
                if re.match(pins, iterm.getMTerm().getName()) and iterm.getNet() is not None:
                    x, y = center(iterm)
                    xs.append(x)
                    ys.append(y)
    if not xs:
        raise SystemExit(f"no pins {pins} found on {pattern}")
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def pad_center(names):
    points = [center(block.findInst(name)) for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


subtract = unit_center("u_core.u_ped.", ("u_core.u_ped.u_bank_",))
common_mode = unit_center("u_core.u_cm.", ("u_core.u_cm.u_rowbuf.",))
hits = unit_center("u_core.u_cm.u_hits.")
frame = unit_center("u_core.u_frame.", ("u_core.u_frame.u_ring.", "u_core.u_frame.u_fifo."))
link = unit_center("u_core.u_link.")
rowbuf_write = pin_center(ROLES[1][1], r"A_(DIN|ADDR)")
rowbuf_read = pin_center(ROLES[1][1], r"B_DOUT")
ring_write = pin_center(ROLES[2][1], r"A_(DIN|ADDR)")
ring_read = pin_center(ROLES[2][1], r"B_DOUT")
fifo_write = pin_center(ROLES[3][1], r"A_(DIN|ADDR)")
fifo_read = pin_center(ROLES[3][1], r"B_DOUT")
link_pads = pad_center([f"u_pad_lnk_data_{lane}" for lane in range(6)])
hops = (
    ("subtract to row buffer write", subtract, rowbuf_write),
    ("row buffer read to common mode", rowbuf_read, common_mode),
    ("hits to ring write", hits, ring_write),
    ("ring read to frame manager", ring_read, frame),
    ("frame manager to fifo write", frame, fifo_write),
    ("fifo read to link", fifo_read, link),
    ("link to link pads", link, link_pads),
)
lines.append("")
lines.append(f"{'data path':34} {'dx um':>7} {'dy um':>7} {'um':>7}")
path_total = 0.0
for name, start, end in hops:
    dx = abs(start[0] - end[0]) / dbu
    dy = abs(start[1] - end[1]) / dbu
    path_total += dx + dy
    lines.append(f"{name:34} {dx:7.0f} {dy:7.0f} {dx + dy:7.0f}")
lines.append(f"{'total':34} {'':7} {'':7} {path_total:7.0f}")
lines.append("")
lines.append(f"long-wire buffers (wire*): {wire_buffers}")
lines.append(f"routed signal wire length: {wire_length / dbu:.0f} um")
print("\n".join(lines))
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
