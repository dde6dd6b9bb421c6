# Peak-workload power by unit, from the inputs of sign-off's power step.
# Usage: openroad -no_init -python -exit flow/power_units.py SIGNOFF_OUT OUT_FOLDER
import collections
import json
import os
import re
import sys
from pathlib import Path

import openroad

CORNER = "typ_1p20V_25C"

if len(sys.argv) != 3:
    sys.exit("usage: power_units.py SIGNOFF_OUT OUT_FOLDER")
signoff, out = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
out.mkdir(parents=True, exist_ok=True)

# Inputs of sign-off's power step
# The macro Liberty files are sign-off's own copies, in which the read arc is
# combinational. The ports file holds the SDC's board loads and drivers alone.
# Sign-off computes power without the clocks, so we do the same and read the
# functional constraints, as sign-off wrote them out for the run, only
# afterwards to find the clock tree.
odb_file = signoff / "layout/final.odb"
spef = signoff / f"parasitics/{CORNER}.spef"
activity = signoff / "activity/activity.tcl"
ports = signoff / "power/ports.sdc"
report = signoff / "report.json"
constraints = signoff / "power/mode.sdc"
libraries = [Path(os.environ["FLOW_HOME"]) / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{CORNER}.lib",
             Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
macro_libraries = sorted((signoff / "power").glob("macro*.lib"))
missing = [str(path) for path in [odb_file, spef, activity, ports, report, constraints] + libraries
           if not path.is_file()]
if missing or not macro_libraries:
    sys.exit("FAIL: missing inputs " + " ".join(missing or ["power/macro*.lib"]))
libraries += macro_libraries

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    return design.evalTclString(command)


for library in libraries:
    tcl(f"read_liberty {{{library}}}")
tcl(f"read_db {{{odb_file}}}")
divider = re.search(r"^\*DIVIDER\s+(\S)", spef.read_text(errors="replace")[:4000], re.M).group(1)
tcl(f"sta::set_path_divider {divider}")
tcl(f"read_spef {{{spef}}}")
tcl("sta::set_path_divider /")
tcl("set_cmd_units -time ns -capacitance pF -resistance kOhm")
tcl(f"source {{{ports}}}")
tcl("namespace eval ::so {}")
tcl(f"source {{{activity}}}")

# Power of every leaf instance
instances_file = out / "instances.tsv"
tcl(f"""
set stream [open {{{instances_file}}} w]
foreach inst [sta::network_leaf_instances] {{
    puts $stream [join [list [string map {{\\\\ {{}}}} [get_full_name $inst]] {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
}}
close $stream
""")
power = {}
for line in instances_file.read_text().splitlines():
    name, internal, switching, leakage, total = line.split("\t")
    power[name] = [float(internal), float(switching), float(leakage), float(total)]

# Clock tree and registers from the functional constraints
clock_file = out / "clock_cells.txt"
tcl(f"""
source {{{constraints}}}
set stream [open {{{clock_file}}} w]
foreach inst [all_registers -cells] {{ puts $stream "register [string map {{\\\\ {{}}}} [get_full_name $inst]]" }}
foreach pin [get_pins -hierarchical * -filter {{direction == output}}] {{
    if {{[llength [get_property $pin clocks]]}} {{ puts $stream "clock [string map {{\\\\ {{}}}} [get_full_name [$pin instance]]]" }}
}}
close $stream
""")
registers, clock_cells = set(), set()
for line in clock_file.read_text().splitlines():
    kind, name = line.split(" ", 1)
    (registers if kind == "register" else clock_cells).add(name)

# Instances and their connections
block = design.getBlock()
instances = list(block.getInsts())
names = [inst.getName().replace("\\", "") for inst in instances]
number = {inst.getId(): i for i, inst in enumerate(instances)}
loads = [[] for _ in instances]
drivers = [[] for _ in instances]
for i, inst in enumerate(instances):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        for sink in net.getITerms():
            if sink.isInputSignal() and sink.getInst().getId() != inst.getId():
                j = number[sink.getInst().getId()]
                loads[i].append(j)
                drivers[j].append(i)

# Units of the core
# Registers and macros keep their hierarchical names in the flat netlist. The
# core's reset and clock wrappers go with the chip top.
UNITS = ("u_rx", "u_ped", "u_cm", "u_frame", "u_link", "u_cmd", "u_regs", "u_mbist")
unit_pattern = re.compile(r"^u_core\.(u_[a-z0-9_]+)\.")

PADS, MACROS, CLOCK, TOP, PHYSICAL = "pads", "SRAM macros", "clock tree", "core and chip top", "fill and antenna cells"
group = [None] * len(instances)
owner = [None] * len(instances)
for i, inst in enumerate(instances):
    master = inst.getMaster()
    kind = master.getType()
    match = unit_pattern.match(names[i])
    if match and match.group(1) not in UNITS:
        match = None
    if kind.startswith("PAD") or kind == "COVER":
        group[i] = owner[i] = PADS
    elif kind == "BLOCK":
        group[i] = MACROS
        owner[i] = match.group(1) if match else TOP
    elif not any(iterm.isInputSignal() or iterm.isOutputSignal() for iterm in inst.getITerms()) \
            or kind == "CORE_ANTENNACELL":
        group[i] = owner[i] = PHYSICAL
    elif names[i] in clock_cells and names[i] not in registers:
        group[i] = owner[i] = CLOCK
    elif match:
        group[i] = owner[i] = match.group(1)
    elif names[i].startswith("u_core.") or names[i] in registers:
        group[i] = owner[i] = TOP

# Unnamed logic, repair and hold buffers and tie cells count to the unit that
# most of their loads belong to, and failing that to the unit of their drivers.
# Clock tree and pads take no part, so a cell that feeds a clock mux select
# or a pad goes by its drivers.
NEUTRAL = {CLOCK, PADS, PHYSICAL}


def settle(neighbours):
    changed = True
    while changed:
        changed = False
        for i in range(len(instances)):
            if owner[i] is not None:
                continue
            votes = collections.Counter(owner[j] for j in neighbours[i]
                                        if owner[j] is not None and owner[j] not in NEUTRAL)
            if votes:
                owner[i] = group[i] = sorted(votes.items(), key=lambda entry: (-entry[1], entry[0]))[0][0]
                changed = True


named = sum(1 for unit in owner if unit is not None)
settle(loads)
by_loads = sum(1 for unit in owner if unit is not None) - named
settle(drivers)
by_drivers = sum(1 for unit in owner if unit is not None) - named - by_loads
left = owner.count(None)
for i in range(len(instances)):
    if owner[i] is None:
        owner[i] = group[i] = TOP

# Table
rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
flops = collections.Counter()
flop_power = collections.Counter()
macro_rows = collections.defaultdict(lambda: [0, 0.0])
unmatched = 0
for i, name in enumerate(names):
    figures = power.get(name)
    if figures is None:
        unmatched += group[i] != PHYSICAL
        continue
    row = rows[group[i]]
    row[0] += 1
    if name in registers:
        flops[group[i]] += 1
        flop_power[group[i]] += figures[3] * 1e3
    for k in range(4):
        row[k + 1] += figures[k] * 1e3
    if group[i] == MACROS:
        role = re.sub(r"\.u_macro(_\d+)?$", "", name.removeprefix("u_core."))
        role = re.sub(r"u_bank_\d+", "u_bank_*", role)
        macro_rows[role][0] += 1
        macro_rows[role][1] += figures[3] * 1e3
total = sum(row[4] for row in rows.values())
reference = json.loads(report.read_text())["figures"]["power_mw"]

order = list(UNITS) + [TOP, CLOCK, MACROS, PADS, PHYSICAL]
columns = ["cells", "registers", "register_mw", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
table = []
for unit in order:
    cells, internal, switching, leakage, unit_total = rows[unit]
    table.append([unit, cells, flops[unit], flop_power[unit], internal, switching, leakage, unit_total,
                  100 * unit_total / total])
with open(out / "units.tsv", "w") as stream:
    stream.write("\t".join(["unit"] + columns) + "\n")
    for row in table:
        stream.write("\t".join([row[0], str(row[1]), str(row[2])] + [f"{value:.5f}" for value in row[3:]]) + "\n")

lines = [f"power by unit in mW, peak workload, {CORNER}, from {signoff}",
         f"{'unit':<24} {'cells':>6} {'flops':>6} {'of flops':>9} {'internal':>9} {'switching':>9} "
         f"{'leakage':>9} {'total':>9} {'share':>6}"]
for unit, cells, count, of_flops, internal, switching, leakage, unit_total, share in table:
    # Rounding first shows a tiny negative sum as 0.000.
    internal, switching = round(internal, 6) + 0.0, round(switching, 6) + 0.0
    lines.append(f"{unit:<24} {cells:6d} {count:6d} {of_flops:9.3f} {internal:9.3f} {switching:9.3f} "
                 f"{leakage:9.4f} {unit_total:9.3f} {share:5.1f}%")
lines.append(f"{'total':<24} {sum(row[1] for row in table):6d} {sum(row[2] for row in table):6d} "
             f"{sum(row[3] for row in table):9.3f} {'':29} {total:9.3f}")
for role, (count, macro_total) in sorted(macro_rows.items()):
    lines.append(f"macros {role:<24} {count:2d} {macro_total:8.3f} mW")

# Gated and free
# A flop is gated when its clock comes from a leaf buffer behind a clock gate.
# The clock tree's share splits into the gates, the leaf buffers behind them
# and the rest.


def clock_driver(i, pin):
    iterm = instances[i].findITerm(pin)
    net = iterm.getNet() if iterm else None
    if net is None:
        return None
    for other in net.getITerms():
        if other.isOutputSignal():
            return number[other.getInst().getId()]
    return None


def is_gate(i):
    return i is not None and instances[i].getMaster().getName() == "sg13g2_slgcp_1"


gated_leaf = set()
for i in range(len(instances)):
    if group[i] == CLOCK and instances[i].getMaster().getName().startswith("sg13g2_buf_") \
            and is_gate(clock_driver(i, "A")):
        gated_leaf.add(i)
split = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
clock_parts = collections.defaultdict(lambda: [0, 0.0])
for i, name in enumerate(names):
    figures = power.get(name)
    if figures is None:
        continue
    if name in registers and group[i] in UNITS:
        driver = clock_driver(i, "CLK")
        gated = driver is not None and (driver in gated_leaf or is_gate(driver))
        entry = split[group[i]]
        entry[0 if gated else 2] += 1
        entry[1 if gated else 3] += figures[3] * 1e3
    elif group[i] == CLOCK:
        part = "gates" if is_gate(i) else "leaf buffers behind gates" if i in gated_leaf else "other tree cells"
        clock_parts[part][0] += 1
        clock_parts[part][1] += figures[3] * 1e3
lines.append(f"{'unit':<24} {'gated':>6} {'gated mW':>9} {'free':>6} {'free mW':>9}")
for unit in UNITS:
    gated_count, gated_power, free_count, free_power = split[unit]
    lines.append(f"flops {unit:<18} {gated_count:6d} {gated_power:9.3f} {free_count:6d} {free_power:9.3f}")
lines.append(f"flops {'total':<18} {sum(v[0] for v in split.values()):6d} {sum(v[1] for v in split.values()):9.3f} "
             f"{sum(v[2] for v in split.values()):6d} {sum(v[3] for v in split.values()):9.3f}")
for part in ("gates", "leaf buffers behind gates", "other tree cells"):
    count, part_power = clock_parts[part]
    lines.append(f"clock tree {part:<28} {count:5d} {part_power:8.3f} mW")
lines.append(f"instances by name or kind {named}, by their loads {by_loads}, by their drivers {by_drivers}, "
             f"to the chip top for want of either {left}")
lines.append(f"grid load (pads left out) {total - rows[PADS][4]:.3f} mW")
lines.append(f"sign-off power_mw {reference:.3f}, difference {total - reference:+.4f} mW")
if unmatched:
    lines.append(f"{unmatched} instances of the database without a power figure")
(out / "units.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

# Every instance has its figure, and the sum is sign-off's within rounding.
if unmatched or abs(total - reference) > 0.01:
    print("FAIL: the units do not add up to sign-off's power")
    sys.exit(1)
