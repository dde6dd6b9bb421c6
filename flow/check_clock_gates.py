# Holds the core tree's clock gates to the plan on a database after the tree.
# Run inside OpenROAD: openroad -no_init -python -exit flow/check_clock_gates.py TREE.odb
import collections
import re
import sys

import odb

# A gate and its leaf buffer stand together, and a leaf serves sinks within this reach.
GATE_TO_LEAF_UM = 40.0
LEAF_REACH_UM = 200.0
LEAF_SINKS = 8

failures = []


def check(ok, message):
    print(("ok   " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(first, second):
    (x0, y0), (x1, y1) = centre(first), centre(second)
    return abs(x0 - x1) + abs(y0 - y1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def unit(name):
    match = re.match(r"u_core[./](u_\w+)", name)
    return match.group(1) if match else "top"


# The scan enable net and every buffer or hold delay cell after it
scan_pad = block.findInst("u_pad_scan_en")
scan_nets = set()
pending = [scan_pad.findITerm("p2c").getNet()]
while pending:
    net = pending.pop()
    scan_nets.add(net.getName())
    for iterm in loads(net):
        inst = iterm.getInst()
        if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            pending.append(inst.findITerm("X").getNet())

gates = [i for i in block.getInsts() if i.getMaster().getName() == "sg13g2_slgcp_1"]
check(len(gates) > 0, f"{len(gates)} clock gates in the core tree")
gated = collections.Counter()
flops = collections.Counter()
bad = collections.defaultdict(list)
# Spare flops have their clock tied and are counted apart.
spare_flops = 0
for inst in block.getInsts():
    if inst.getMaster().getName() == "sg13g2_sdfrbp_1":
        if re.match(r"spare_\d+_\d+_flop$", inst.getName()):
            spare_flops += 1
        else:
            flops[unit(inst.getName())] += 1

for gate in gates:
    name = gate.getName()
    clock_driver = driver(gate.findITerm("CLK").getNet())
    if clock_driver is None or not clock_driver.getName().startswith("clock_cluster_"):
        bad["clock input not on a cluster buffer"].append(name)
    enable_driver = driver(gate.findITerm("GATE").getNet())
    if enable_driver is None or enable_driver.getMaster().getName().startswith("sg13g2_tie"):
        bad["enable tied or undriven"].append(name)
    if gate.findITerm("SCE").getNet() is None or gate.findITerm("SCE").getNet().getName() not in scan_nets:
        bad["test enable not on scan_en"].append(name)
    gated_loads = loads(gate.findITerm("GCLK").getNet())
    leaf = gated_loads[0].getInst() if len(gated_loads) == 1 else None
    if leaf is None or leaf.getMaster().getName() != "sg13g2_buf_8":
        bad["gated net not on one leaf buffer"].append(name)
        continue
    if distance(gate, leaf) > GATE_TO_LEAF_UM:
        bad[f"leaf buffer over {GATE_TO_LEAF_UM:.0f} um from its gate"].append(name)
    sinks = loads(leaf.findITerm("X").getNet())
    if len(sinks) > LEAF_SINKS:
        bad[f"more than {LEAF_SINKS} sinks on a gated leaf"].append(name)
    for iterm in sinks:
        sink = iterm.getInst()
        if not re.match(r"sg13g2_(sdfrbp|dllrq)_", sink.getMaster().getName()):
            bad["gated leaf drives a cell that is not a register"].append(name)
        elif distance(leaf, sink) > LEAF_REACH_UM:
            bad[f"gated sink over {LEAF_REACH_UM:.0f} um from its leaf"].append(name)
        if sink.getMaster().getName() == "sg13g2_sdfrbp_1":
            gated[unit(sink.getName())] += 1

for reason in ["clock input not on a cluster buffer", "enable tied or undriven", "test enable not on scan_en",
               "gated net not on one leaf buffer", f"leaf buffer over {GATE_TO_LEAF_UM:.0f} um from its gate",
               f"more than {LEAF_SINKS} sinks on a gated leaf", "gated leaf drives a cell that is not a register",
               f"gated sink over {LEAF_REACH_UM:.0f} um from its leaf"]:
    names = bad.get(reason, [])
    check(not names, f"{len(names)} gates with {reason}" + (f", first {names[0]}" if names else ""))

# Registers behind a gate, by unit
for name in sorted(flops):
    print(f"     {name:<12} {gated[name]:5d} of {flops[name]:5d} scan flops behind a gate")
print(f"     {'total':<12} {sum(gated.values()):5d} of {sum(flops.values()):5d}")
print(f"     {spare_flops} spare flops, not clocked")
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
