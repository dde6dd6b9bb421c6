# Pad order table from the final database, checked against the interface document
# Run inside OpenROAD: openroad -no_init -python -exit flow/views/pad_order.py FINAL.odb INTERFACE.rst OUT.rst
import re
import sys
import textwrap

import odb

odb_path, interface_path, out_path = sys.argv[1:4]
BONDPAD = "bondpad_70x70"
EDGES = ("south", "north", "west", "east")
# Coordinate along each edge (0 for x). Edges are listed from their west or south end, as in the
# interface document.
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}
COMMAND = "make pad-order"


def fail(message):
    print(f"pad order: {message}")
    sys.exit(1)


# Pad order of the interface document
def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not match:
        fail(f"{interface_path} has no section '{title}'")
    return " ".join(match.group(1).split())


def expand(items):
    """Names of a list such as ``a[31]`` down to ``a[16]``, ``b``, ``c[0]`` to ``c[5]``."""
    names = []
    parts = re.split(r",\s*(?:and\s+)?", items.strip().rstrip("."))
    for part in parts:
        span = re.fullmatch(r"``(\w+)\[(\d+)\]`` (?:down )?to ``(\w+)\[(\d+)\]``", part)
        single = re.fullmatch(r"``([\w\[\]]+)``", part)
        if span and span.group(1) == span.group(3):
            first, last = int(span.group(2)), int(span.group(4))
            step = 1 if last >= first else -1
            names += [f"{span.group(1)}[{index}]" for index in range(first, last + step, step)]
        elif single:
            names.append(single.group(1))
        else:
            fail(f"cannot read '{part}' in the pad order of {interface_path}")
    return names


def documented_order():
    text = section(open(interface_path).read(), "Pad order")
    order = {}
    for sentence in re.split(r"(?<=\.)\s+(?=[A-Z])", text):
        listed = re.match(r"The (\w+) edge carries, from (\w+) to (\w+)[:,] (.*)$", sentence)
        if not listed:
            continue
        edge, start, end, rest = listed.groups()
        # "..., and the east edge the same with ``a`` and ``b`` in place of ``c`` and ``d``."
        same = re.search(r",? and the (\w+) edge the same with (.*) in place of (.*)\.$", rest)
        if same:
            rest = rest[:same.start()]
        names = expand(rest)
        if (start, end) in (("east", "west"), ("north", "south")):
            names.reverse()
        elif (start, end) not in (("west", "east"), ("south", "north")):
            fail(f"the {edge} edge is listed from {start} to {end}")
        order[edge] = names
        if same:
            new = re.findall(r"``([^`]+)``", same.group(2))
            old = re.findall(r"``([^`]+)``", same.group(3))
            if len(new) != len(old) or any(name not in names for name in old):
                fail(f"cannot read the substitution for the {same.group(1)} edge")
            swap = dict(zip(old, new))
            order[same.group(1)] = [swap.get(name, name) for name in names]
    missing = [edge for edge in EDGES if edge not in order]
    if missing:
        fail(f"the pad order of {interface_path} does not give the {' and '.join(missing)} edge")
    return order


# Bond pads of the final database
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
pad_cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType().startswith("PAD") and inst.getMaster().getType() != "PAD_SPACER"]


def edge_of(x, y):
    distances = {"south": y - die.yMin(), "north": die.yMax() - y, "west": x - die.xMin(), "east": die.xMax() - x}
    return min(distances, key=distances.get)


def pad_cell_of(edge, x, y):
    """The pad cell on the same edge whose span along the edge holds the bond pad's centre."""
    along = ALONG[edge]
    centre = (x, y)
    found = []
    for inst in pad_cells:
        box = inst.getBBox()
        low, high = ((box.xMin(), box.xMax()), (box.yMin(), box.yMax()))[along]
        box_centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if low <= centre[along] <= high and edge_of(*box_centre) == edge:
            found.append((abs(box_centre[1 - along] - centre[1 - along]), inst))
    if not found:
        fail(f"no pad cell beside the bond pad at ({x / dbu:.3f}, {y / dbu:.3f})")
    return min(found, key=lambda item: item[0])[1]


placed = {edge: [] for edge in EDGES}
for inst in block.getInsts():
    if inst.getMaster().getName() != BONDPAD:
        continue
    net = inst.findITerm("pad").getNet()
    if net is None:
        fail(f"bond pad {inst.getName()} is not connected")
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    edge = edge_of(x, y)
    cell = pad_cell_of(edge, x, y)
    pad_pin = cell.findITerm("pad")
    if pad_pin is not None and pad_pin.getNet() is not None and pad_pin.getNet().getName() != net.getName():
        fail(f"bond pad {inst.getName()} is on {net.getName()}, its pad cell {cell.getName()} on {pad_pin.getNet().getName()}")
    placed[edge].append(((x, y)[ALONG[edge]], cell.getName(), net.getName(), x, y))
for edge in EDGES:
    placed[edge].sort()

# Comparison
expected = documented_order()
differences = []
for edge in EDGES:
    found = [row[2] for row in placed[edge]]
    for number in range(max(len(found), len(expected[edge]))):
        documented = expected[edge][number] if number < len(expected[edge]) else "nothing"
        pad = found[number] if number < len(found) else "nothing"
        if documented != pad:
            differences.append(f"{edge} edge, pad {number + 1}: documented {documented}, placed {pad}")
if differences:
    print("\n".join(differences))
    fail("the placed pad order differs from the interface document")

# Table
rows = [("Edge", "No.", "Pad", "Signal", "x (um)", "y (um)")]
for edge in EDGES:
    for number, (_, cell, signal, x, y) in enumerate(placed[edge], 1):
        rows.append((edge, str(number), f"``{cell}``", f"``{signal}``", f"{x / dbu:.3f}", f"{y / dbu:.3f}"))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
rule = "  ".join("=" * width for width in widths)


def table_line(row):
    return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()


intro = (
    f"The die of ``{block.getName()}`` is {die.dx() / dbu:g} um wide and {die.dy() / dbu:g} um high, and its "
    f"pad ring has {len(rows) - 1} bond pads. The table gives each bond pad with its pad cell, the signal on it, "
    "and the centre of the bond pad in micrometres from the lower left corner of the die. The south and north "
    "edges are numbered from west to east and the west and east edges from south to north, in the order of "
    "the Waikato-DHP interface (section Pad order)."
)
lines = [
    f".. Generated from the final database by flow/views/pad_order.py ({COMMAND}). Do not edit.",
    "",
    "Pad order",
    "=========",
    "",
] + textwrap.wrap(intro, 100) + [
    "",
    rule,
    table_line(rows[0]),
    rule,
] + [table_line(row) for row in rows[1:]] + [rule, ""]

with open(out_path, "w") as out:
    out.write("\n".join(lines))
print(f"pad order: {len(rows) - 1} bond pads, in the documented order on every edge, written to {out_path}")
