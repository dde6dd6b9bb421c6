# Long-wire buffers (wire*) of a routed database, by the net that they repair
#   openroad -no_init -python -exit flow/wire_census.py FINAL.odb [REPORT]
import collections
import re
import sys

import odb

CLASSES = [
    ("pedestal write data and address", r"u_ped\.(u_bank_\d\.(wdata_q|addr_q)|fill_value|upload_|ped_fill_busy)"),
    ("pedestal read data to the subtract stage", r"u_ped\.(u_bank_\d\.(rdata|u_macro)|pair_ped|read_enable)"),
    ("hit ring reads to the FIFO (frame copy)", r"u_frame\.u_ring\.[ab]_dout_q|u_frame\.u_fifo\.wr_data_q"),
    ("row buffer reads to the second pass", r"u_cm\.u_rowbuf\.([ab]_dout_q|select_a)|u_cm\.u_hits\.s1_"),
    ("memory BIST address, controls and compare", r"u_mbist\.|bist_(addr|data)_q|bist_fail_map"),
    ("pads and test controls", r"^u_pad_"),
    ("reset trees", r"u_rst_\w+\.held|fanout\d+"),
]


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dly")) and not inst.getName().startswith("u_")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root_net(inst):
    net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    source = driver(net)
    while source is not None and is_buffer(source.getInst()):
        net = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()][0].getNet()
        source = driver(net)
    return net, source


def named(inst):
    return re.match(r"_\d+_$", inst.getName()) is None


def neighbours(net, depth):
    """Names of the named cells within depth unnamed gates of the net, both ways."""
    found = set()
    source = driver(net)
    frontier = [net]
    seen = {net.getId()}
    for _ in range(depth + 1):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if named(inst) and not is_buffer(inst):
                    found.add(inst.getName())
                    continue
                for other in inst.getITerms():
                    other_net = other.getNet()
                    if other_net is not None and other_net.getId() not in seen and not other_net.getSigType() in ("POWER", "GROUND"):
                        seen.add(other_net.getId())
                        following.append(other_net)
        frontier = following
    if source is not None and named(source.getInst()):
        found.add(source.getInst().getName())
    return found


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
wires = [inst for inst in block.getInsts() if inst.getName().startswith("wire")]
roots = collections.OrderedDict()
for inst in wires:
    net, source = root_net(inst)
    entry = roots.setdefault(net.getId(), {"net": net, "source": source, "count": 0})
    entry["count"] += 1

counts = collections.Counter()
others = collections.Counter()
nets = collections.Counter()
for entry in roots.values():
    source = entry["source"]
    names = set()
    if source is not None:
        names.add(source.getInst().getName())
    else:
        names.update(bterm.getName() for bterm in entry["net"].getBTerms())
    names |= neighbours(entry["net"], 2)
    label = "other"
    for name, pattern in CLASSES:
        if any(re.search(pattern, item) for item in names):
            label = name
            break
    counts[label] += entry["count"]
    nets[label] += 1
    if label == "other":
        units = sorted({re.sub(r"^(u_core\.u_\w+?)[.$\[].*", r"\1", item) for item in names if item.startswith("u_core.u_")})
        others[", ".join(units[:3]) or "unnamed logic only"] += entry["count"]

out = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout
out.write("# Written by flow/wire_census.py from %s\n" % sys.argv[1])
out.write("wire buffers %d on %d nets\n" % (len(wires), len(roots)))
for name, _ in CLASSES + [("other", "")]:
    out.write("%6d buffers %5d nets  %s\n" % (counts[name], nets[name], name))
out.write("other, by the units of the named cells nearby\n")
for name, count in others.most_common(12):
    out.write("%6d  %s\n" % (count, name))
