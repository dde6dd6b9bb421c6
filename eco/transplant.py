# Copies the next-state cones of the changed registers from the patched RTL's netlist into the
# routed database of release 1.2. Run inside OpenROAD:
#   openroad -no_init -python -exit eco/transplant.py START.odb OLD.json NEW.json GATED.json LIBERTY \
#     OUT.odb REPORT START_CHAINS.json OUT_CHAINS.json
#
# OLD.json and NEW.json are the release 1.2 and patched RTL synthesized without clock gates, so that
# every register's enable sits in its next-state cone. A register has changed when its next-state
# function over the same-named registers, macro outputs and pads differs between the two; random
# simulation of 65,536 patterns finds the differences, and a SAT proof (Yosys) stands behind every
# register taken as unchanged and every cheaper implementation chosen below. A changed or
# new register gets the cone from NEW.json, cell for cell, and the cells that fed its old D pin and
# now drive nothing are removed. New registers join the nearest free clock leaf of their clock, the
# reset net of their nearest neighbour on the same reset, and the scan chain in front of their
# nearest scan flop.
import collections
import hashlib
import json
import re
import sys

import odb

(start_path, old_path, new_path, gated_path, liberty_path, out_path, report_path, chains_in,
 chains_out) = sys.argv[1:10]

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
LEAF_SINKS = 8
SCAN_FLOP = "sg13g2_sdfrbp_1"

report = open(report_path, "w", buffering=1)


def say(line):
    print("eco: " + line)
    report.write(line + "\n")


# Cell functions from Liberty
def read_liberty(path):
    functions = collections.defaultdict(dict)
    sequential = set()
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line) and cell:
            sequential.add(cell)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    compiled = {}
    texts.update(functions)
    for cell, pins in functions.items():
        if cell in sequential:
            continue
        compiled[cell] = {}
        for pin, text in pins.items():
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            code = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if code.strip() == "1":
                code = "MASK"
            compiled[cell][pin] = (names, eval("lambda %s: %s" % (",".join(names), code)))
    return compiled, sequential


texts = {}
functions, sequential = read_liberty(liberty_path)


SEED = ["choice"]


def leaf_value(key):
    return int.from_bytes(hashlib.shake_256((SEED[0] + key).encode()).digest(PATTERNS // 8), "little")


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def register_key(name):
    return plain(name).split("$_")[0]


# Netlists of the comparison, written by Yosys as JSON
class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["dhp_chip"]
        self.cells = module["cells"]
        self.driver = {}
        self.flops = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin if len(bits) == 1 else "%s[%d]" % (pin, index))
            if cell["type"] in sequential and "D" in cell["connections"]:
                self.flops[register_key(name)] = name
        for port, data in module["ports"].items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    if isinstance(bit, int):
                        label = port if len(data["bits"]) == 1 else "%s[%d]" % (port, index)
                        self.driver[bit] = ("<port>", label)
        self.values = {}

    def leaf(self, bit):
        name, pin = self.driver[bit]
        if name == "<port>":
            return "PORT:" + pin
        cell = self.cells[name]
        if cell["type"] in sequential:
            return "Q:" + register_key(name)
        if cell["type"] not in functions:
            return "PIN:%s/%s" % (plain(name), pin)
        return None

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf(top)
            if key is not None:
                value = leaf_value(key)
                if key.startswith("Q:") and self.driver[top][1] == "Q_N":
                    value ^= MASK
                self.values[top] = value
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell = self.cells[name]
            names, function = functions[cell["type"]][pin]
            missing = [b for n in names for b in cell["connections"][n]
                       if isinstance(b, int) and b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = []
            for n in names:
                b = cell["connections"][n][0]
                arguments.append(self.values[b] if isinstance(b, int) else (MASK if b == "1" else 0))
            self.values[top] = function(*arguments) & MASK
            stack.pop()
        return self.values[bit]

    def next_state(self, key):
        return self.value(self.cells[self.flops[key]]["connections"]["D"][0])


# Proofs
# Random patterns only choose: every choice that the transplant makes from them (a register left
# as it was, a new clock gate enable, a one-cell correction, a net of the start database that
# stands in for a net of the patched netlist) is proved with Yosys's SAT solver before it is
# used, and a choice whose proof fails or is not decided within the time limit is dropped for
# the next one (in the end the register's whole cone, copied cell for cell). Each proof is a
# small combinational module over the leaves (register outputs, macro pins and pads) that states
# the equality of two functions.
import os
import subprocess
import tempfile

PROOF_TIMEOUT = 60
sys.setrecursionlimit(100000)


class Proof:
    def __init__(self):
        self.inputs = {}
        self.lines = []
        self.memo = {}

    def wire(self, expression):
        name = "w%d" % len(self.lines)
        self.lines.append("  wire %s = %s;" % (name, expression))
        return name

    def leaf(self, key, invert=False):
        if key not in self.inputs:
            self.inputs[key] = "i%d" % len(self.inputs)
        return ("~" if invert else "") + self.inputs[key]

    def cell(self, cell_type, pin, arguments):
        text = texts[cell_type][pin].strip()
        if text in ("0", "1"):
            return "1'b" + text
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        return self.wire(re.sub(r"[A-Za-z_]\w*", lambda m: "(%s)" % arguments[m.group(0)], text))

    def db(self, net):
        if net is None:
            return "1'b0"
        name = net.getName()
        if ("db", name) in self.memo:
            return self.memo[("db", name)]
        if name in scan_nets:
            result = "1'b0"
        else:
            driver = driver_iterm(net)
            if driver is None:
                bterms = net.getBTerms()
                result = self.leaf("PORT:" + plain(bterms[0].getName())) if bterms else "1'b0"
            else:
                inst = driver.getInst()
                master = inst.getMaster().getName()
                pin = driver.getMTerm().getName()
                if master in sequential or master not in functions:
                    if master == SCAN_FLOP:
                        result = self.leaf("Q:" + register_key(inst.getName()), pin == "Q_N")
                    else:
                        result = self.leaf("PIN:%s/%s" % (plain(inst.getName()), pin))
                else:
                    names, _ = functions[master][pin]
                    result = self.cell(master, pin, {n: self.db(inst.findITerm(n).getNet()) for n in names})
        self.memo[("db", name)] = result
        return result

    def nl(self, netlist, bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        if (id(netlist), bit) in self.memo:
            return self.memo[(id(netlist), bit)]
        key = netlist.leaf(bit)
        if key is not None:
            result = self.leaf(key, key.startswith("Q:") and netlist.driver[bit][1] == "Q_N")
        else:
            name, pin = netlist.driver[bit]
            cell = netlist.cells[name]
            names, _ = functions[cell["type"]][pin]
            result = self.cell(cell["type"], pin, {n: self.nl(netlist, cell["connections"][n][0]) for n in names})
        self.memo[(id(netlist), bit)] = result
        return result

    def module(self, name, pairs):
        ports = sorted(self.inputs.values(), key=lambda p: int(p[1:]))
        text = ["module %s(%s);" % (name, ", ".join(ports + ["ok"]))]
        text += ["  input %s;" % p for p in ports]
        text += ["  output ok;"] + self.lines
        text += ["  assign ok = %s;" % " & ".join("~((%s) ^ (%s))" % pair for pair in pairs), "endmodule", ""]
        return "\n".join(text)


BATCH = 48


def run_proofs(batches, folder, stage):
    """batches: [(labels, [(left, right) builder])]; returns the set of proved batch indices, and
    the number decided."""
    workers = max(1, len(os.sched_getaffinity(0)))
    scripts = [[] for _ in range(workers)]
    sources = [[] for _ in range(workers)]
    for index, (labels, states) in enumerate(batches):
        proof = Proof()
        pairs = [state(proof) for state in states]
        module = "ob_%d" % index
        sources[index % workers].append(proof.module(module, pairs))
        scripts[index % workers].append("log PROOF %s\nsat -prove ok 1 -timeout %d %s\n"
                                        % (module, PROOF_TIMEOUT, module))
    processes = []
    for worker in range(workers):
        if not scripts[worker]:
            continue
        base = os.path.join(folder, "%s_%d" % (stage, worker))
        with open(base + ".v", "w") as source:
            source.write("".join(sources[worker]))
        with open(base + ".ys", "w") as script:
            script.write("read_verilog %s.v\n" % base + "".join(scripts[worker]))
        log = open(base + ".log", "w")
        processes.append((subprocess.Popen(["yosys", "-s", base + ".ys"], stdout=log, stderr=subprocess.STDOUT),
                          log, base + ".log"))
    proved, decided = set(), 0
    for process, log, path in processes:
        process.wait()
        log.close()
        current = None
        for line in open(path):
            match = re.search(r"PROOF (ob_\d+)$", line.strip())
            if match:
                current = int(match.group(1)[3:])
                continue
            if current is not None and "SAT proof finished - no model found: SUCCESS!" in line:
                proved.add(current)
                decided += 1
                current = None
            elif current is not None and "SAT proof finished - model found: FAIL!" in line:
                decided += 1
                current = None
    return proved, decided


def prove(obligations):
    """obligations: {label: function(proof) -> (left, right)}; returns {label: True or False}.
    Obligations go in batches of 48, whose conjunction is proved in one module; the obligations of
    a batch that fails or is not decided are proved one by one."""
    labels = sorted(obligations, key=str)
    if not labels:
        return {}
    folder = tempfile.mkdtemp(prefix="eco_proof_", dir=os.path.dirname(os.path.abspath(out_path)))
    batches = [labels[i:i + BATCH] for i in range(0, len(labels), BATCH)]
    proved, _ = run_proofs([(b, [obligations[l] for l in b]) for b in batches], folder, "batch")
    results = {label: True for index in proved for label in batches[index]}
    single = [label for index, batch in enumerate(batches) if index not in proved for label in batch]
    decided = len(results)
    if single:
        proved, count = run_proofs([([l], [obligations[l]]) for l in single], folder, "single")
        decided += count
        for index, label in enumerate(single):
            results[label] = index in proved
    failed = [l for l in labels if not results[l]]
    say("proofs: %d run, %d proved, %d failed, %d undecided (%s)"
        % (len(labels), len(labels) - len(failed), decided - (len(labels) - len(failed)),
           len(labels) - decided, os.path.basename(folder)))
    for label in failed[:20]:
        say("unproved %s" % (label,))
    return results


old = Netlist(old_path)
new = Netlist(new_path)
gated = Netlist(gated_path)

changed = sorted(k for k in new.flops if k in old.flops and new.next_state(k) != old.next_state(k))
added = sorted(k for k in new.flops if k not in old.flops)
dropped = sorted(k for k in old.flops if k not in new.flops)


def d_bit(netlist, key):
    return netlist.cells[netlist.flops[key]]["connections"]["D"][0]


# A register whose next state the patterns find unchanged is proved unchanged.
same = [k for k in new.flops if k in old.flops and k not in set(changed)]
results = prove({("same", k): (lambda k: lambda p: (p.nl(old, d_bit(old, k)), p.nl(new, d_bit(new, k))))(k)
                 for k in same})
late = sorted(k for k in same if not results[("same", k)])
changed = sorted(changed + late)
say("registers: %d in release 1.2, %d patched, %d changed (%d of them found by proof alone), %d new, %d gone"
    % (len(old.flops), len(new.flops), len(changed), len(late), len(added), len(dropped)))
for key in changed:
    say("changed " + key)
for key in added:
    say("new     " + key)
for key in dropped:
    say("gone    " + key)

# Start database
db = odb.dbDatabase.create()
odb.read_db(db, start_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
db_flops = {register_key(inst.getName()): inst for inst in block.getInsts()
            if inst.getMaster().getName() == SCAN_FLOP}
missing = [k for k in changed if k not in db_flops]
if missing:
    sys.exit("eco: registers missing in the start database: %s" % missing[:10])


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, "eco_net_%d" % next(net_count))
        iterm.connect(net)
    net = iterm.getNet()
    if not net.isDoNotTouch():
        return net
    # A kept net (the link clock divider) feeds logic through a buffer of its own, which new loads
    # share.
    for load in net.getITerms():
        inst = load.getInst()
        if load.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf") and not inst.isDoNotTouch():
            return inst.findITerm("X").getNet()
    sys.exit("eco: %s reaches only a kept net" % net.getName())


def gate_of(net):
    seen = 0
    while net is not None and seen < 20:
        driver = driver_iterm(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master == "sg13g2_slgcp_1":
            return driver.getInst()
        inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
        seen += 1
    return None


def counter():
    value = 0
    while True:
        value += 1
        yield value


net_count = counter()
cell_count = counter()
created = []
tie_cells = {"0": "sg13g2_tielo", "1": "sg13g2_tiehi"}
tie_pins = {"0": "L_LO", "1": "L_HI"}

# Functions of the database's nets
# The same random patterns on the same-named leaves, with the scan enables low.
def find_scan_nets():
    nets = set()
    for inst in block.getInsts():
        if inst.getMaster().getName() in (SCAN_FLOP, "sg13g2_slgcp_1"):
            net = inst.findITerm("SCE").getNet()
            if net is not None:
                nets.add(net.getName())
    return nets


scan_nets = find_scan_nets()
values = {}


def db_value(net):
    stack = [net]
    while stack:
        top = stack[-1]
        name = top.getName()
        if name in values:
            stack.pop()
            continue
        if name in scan_nets:
            values[name] = 0
            stack.pop()
            continue
        driver = driver_iterm(top)
        if driver is None:
            bterms = top.getBTerms()
            values[name] = leaf_value("PORT:" + plain(bterms[0].getName())) if bterms else 0
            stack.pop()
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = driver.getMTerm().getName()
        if master in sequential or master not in functions:
            if master == SCAN_FLOP:
                value = leaf_value("Q:" + register_key(inst.getName()))
                values[name] = value ^ MASK if pin == "Q_N" else value
            else:
                values[name] = leaf_value("PIN:%s/%s" % (plain(inst.getName()), pin))
            stack.pop()
            continue
        names, function = functions[master][pin]
        nets = [inst.findITerm(n).getNet() for n in names]
        waiting = [n for n in nets if n is not None and n.getName() not in values]
        if waiting:
            stack.extend(waiting)
            continue
        values[name] = function(*[values[n.getName()] if n is not None else 0 for n in nets]) & MASK
        stack.pop()
    return values[net.getName()]



# Logic that the database already has
# A net of the patched netlist whose function a net of the start database already computes is
# taken from there, so that only the logic that is really new is added. Nets of rare or constant
# value are never matched, since random patterns cannot tell them apart, and buffers, delay cells
# and clock or kept nets are not tapped. Each match is proved before it is used.
RARE = 64
available = {}
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL",) or net.isDoNotTouch() or net.getName() in scan_nets:
        continue
    driver = driver_iterm(net)
    if driver is None:
        continue
    master = driver.getInst().getMaster().getName()
    if master not in functions or re.match(r"sg13g2_(buf|dlygate|dlygat|tie)", master):
        continue
    value = db_value(net)
    ones = bin(value).count("1")
    if RARE <= ones <= PATTERNS - RARE:
        available.setdefault(value, net.getName())
say("reuse: %d nets of the start database can serve the new cones" % len(available))
reused = collections.Counter()

# New registers first, so that cones can read them
for key in added:
    name = plain(new.flops[key])
    cell = new.cells[new.flops[key]]
    if cell["type"] not in ("sg13g2_dfrbp_1",):
        sys.exit("eco: new register %s is a %s" % (key, cell["type"]))
    inst = odb.dbInst.create(block, db.findMaster(SCAN_FLOP), name.replace("[", "\\[").replace("]", "\\]"))
    odb.dbNet.create(block, key.replace("[", "\\[").replace("]", "\\]"))
    inst.findITerm("Q").connect(block.findNet(key.replace("[", "\\[").replace("]", "\\]")))
    db_flops[key] = inst
    created.append(inst)

# Cones
built = {}
cone_cells = collections.defaultdict(list)


def build(bit, owner, netlist=None):
    netlist = netlist or new
    if isinstance(bit, str):
        if bit not in ("0", "1"):
            sys.exit("eco: undefined bit in the cone of %s" % owner)
        tie = odb.dbInst.create(block, db.findMaster(tie_cells[bit]), "eco_tie_%d" % next(cell_count))
        net = odb.dbNet.create(block, "eco_net_%d" % next(net_count))
        tie.findITerm(tie_pins[bit]).connect(net)
        created.append(tie)
        cone_cells[owner].append(tie)
        return net
    if (id(netlist), bit) in built:
        return built[(id(netlist), bit)]
    key = netlist.leaf(bit)
    if key is not None:
        kind, _, rest = key.partition(":")
        if kind == "Q":
            net = pin_net(db_flops[rest], netlist.driver[bit][1])
        elif kind == "PIN":
            inst_name, _, pin = rest.rpartition("/")
            net = pin_net(instances[inst_name], pin)
        else:
            net = block.findBTerm(rest).getNet()
        built[(id(netlist), bit)] = net
        return net
    if reusable(netlist, bit):
        net = block.findNet(available[netlist.value(bit)])
        built[(id(netlist), bit)] = net
        reused[owner] += 1
        return net
    name, pin = netlist.driver[bit]
    cell = netlist.cells[name]
    inst = odb.dbInst.create(block, db.findMaster(cell["type"]), "eco_cell_%d" % next(cell_count))
    created.append(inst)
    cone_cells[owner].append(inst)
    net = odb.dbNet.create(block, "eco_net_%d" % next(net_count))
    inst.findITerm(pin).connect(net)
    built[(id(netlist), bit)] = net
    for input_pin, bits in cell["connections"].items():
        if cell["port_directions"][input_pin] == "input":
            inst.findITerm(input_pin).connect(build(bits[0], owner, netlist))
    return net


# Clock gate enables
# Where the changed registers sit behind a clock gate, a new enable on the gate's copies can take
# the place of new D cones: the gate takes the enable that the patched netlist's own gate has, if
# every register behind it then reaches its new next state from its old D pin.
def gated_enable(key):
    if key not in gated.flops:
        return None
    clock = gated.cells[gated.flops[key]]["connections"]["CLK"][0]
    driver = gated.driver.get(clock)
    if driver is None or gated.cells[driver[0]]["type"] != "sg13g2_slgcp_1":
        return None
    return gated.cells[driver[0]]["connections"]["GATE"][0]


groups = collections.defaultdict(list)
gate_copies = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName() == "sg13g2_slgcp_1" and inst.findITerm("GATE").getNet() is not None:
        gate_copies[db_value(inst.findITerm("GATE").getNet())].append(inst)
for key, flop in db_flops.items():
    gate = gate_of(flop.findITerm("CLK").getNet())
    if gate is not None and key in new.flops:
        groups[db_value(gate.findITerm("GATE").getNet())].append(key)
changed_set = set(changed)


def held_leaf(proof, key):
    return proof.leaf("Q:" + key)


def gate_plans(blocked):
    """Groups of registers whose clock gates take the patched netlist's enable instead of new cones."""
    plans = []
    for enable_old, keys in groups.items():
        if not changed_set.intersection(keys) or ("gate", min(keys)) in blocked:
            continue
        bits = {gated_enable(key) for key in keys}
        values_new = {gated.value(bit) for bit in bits if bit is not None}
        if None in bits or len(values_new) != 1:
            if ("gate", enable_old) not in said:
                say("gate    kept for %d registers (%s ...): the patched netlist gates them %s"
                    % (len(keys), sorted(keys)[0], "not all" if None in bits else "by %d enables" % len(values_new)))
                said.add(("gate", enable_old))
            continue
        enable_new = values_new.pop()
        fits = True
        for key in keys:
            d_old = db_value(db_flops[key].findITerm("D").getNet())
            held = leaf_value("Q:" + key)
            if ((enable_new & d_old) | (~enable_new & held)) & MASK != new.next_state(key):
                fits = False
                break
        if not fits:
            if ("gate", enable_old) not in said:
                say("gate    kept for %d registers (%s ...): %s does not reach its new next state under the new enable"
                    % (len(keys), sorted(keys)[0], key))
                said.add(("gate", enable_old))
            continue
        plans.append((enable_old, enable_new, sorted(keys), sorted(bits)[0]))
    return plans


said = set()


# Small corrections
# Where the new next state is the old D pin's function with one more term (an OR, an AND, or a hold
# on a condition), a single cell in front of the D pin and the term's own cone replace the whole
# cone. The term is a net of the patched cone, found by its function; the cheapest proved choice
# wins.
cost_memo = {}


def reusable(netlist, bit):
    return netlist.value(bit) in available and (id(netlist), bit) not in no_reuse


def cost(bit):
    if isinstance(bit, str) or new.leaf(bit) is not None or reusable(new, bit):
        return 0
    if bit not in cost_memo:
        name, _ = new.driver[bit]
        cell = new.cells[name]
        cost_memo[bit] = 1 + sum(cost(bits[0]) for pin, bits in cell["connections"].items()
                                 if cell["port_directions"][pin] == "input")
    return cost_memo[bit]


def cone_bits(bit):
    seen, pending = set(), [bit]
    while pending:
        b = pending.pop()
        if isinstance(b, str) or b in seen:
            continue
        seen.add(b)
        if new.leaf(b) is None:
            name, _ = new.driver[b]
            cell = new.cells[name]
            pending.extend(bits[0] for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "input")
    return seen


OPTIONS = ("or", "or_not", "and", "and_not", "hold_low", "hold_high")


def options_of(old, term, held):
    return {"or": old | term, "or_not": old | (~term & MASK), "and": old & term, "and_not": old & ~term,
            "hold_low": (term & old) | (~term & held), "hold_high": (~term & old) | (term & held)}


def option_expression(kind, old, term, held):
    return {"or": "(%s) | (%s)", "or_not": "(%s) | ~(%s)", "and": "(%s) & (%s)", "and_not": "(%s) & ~(%s)",
            "hold_low": "((%s) & (%s)) | (~(%s) & (%s))", "hold_high": "(~(%s) & (%s)) | ((%s) & (%s))"}[kind] % {
        "or": (old, term), "or_not": (old, term), "and": (old, term), "and_not": (old, term),
        "hold_low": (term, old, term, held), "hold_high": (term, old, term, held)}[kind]


def plan_for(key, flop, blocked):
    """The cheapest correction of the register that the patterns allow and no proof has refused."""
    d_new = d_bit(new, key)
    best = (cost(d_new), "cone", d_new)
    d_net = flop.findITerm("D").getNet()
    if d_net is None or ("cone", key) in blocked:
        return best
    old = db_value(d_net)
    gate = gate_of(flop.findITerm("CLK").getNet())
    enable = db_value(gate.findITerm("GATE").getNet()) if gate is not None else MASK
    held = leaf_value("Q:" + key)
    target = new.next_state(key)

    def effective(value):
        return ((enable & value) | (~enable & held)) & MASK

    bits = cone_bits(d_new)
    candidates = [(bit, new.value(bit), cost(bit) + 1) for bit in bits]
    # terms of two register outputs of the cone, for an enable that the cone never forms alone
    leaves = sorted(b for b in bits if new.leaf(b) is not None and new.leaf(b).startswith("Q:"))[:40]
    for first in range(len(leaves)):
        for second in range(first + 1, len(leaves)):
            a, b = new.value(leaves[first]), new.value(leaves[second])
            candidates.append((("or", leaves[first], leaves[second]), a | b, 2))
            candidates.append((("and", leaves[first], leaves[second]), a & b, 2))
    for bit, term, price in candidates:
        if RARE > bin(term).count("1") or bin(term).count("1") > PATTERNS - RARE:
            continue
        for kind, value in options_of(old, term, held).items():
            if price < best[0] and effective(value & MASK) == target and ("fix", key, kind, bit) not in blocked:
                best = (price, kind, bit)
    return best


def term_expression(proof, bit):
    if isinstance(bit, tuple):
        operation, first, second = bit
        return "(%s) %s (%s)" % (proof.nl(new, first), "|" if operation == "or" else "&", proof.nl(new, second))
    return proof.nl(new, bit)


def reuse_points(bit, netlist, points, seen):
    """The bits that build() would take from the start database, without building anything."""
    pending = [bit]
    while pending:
        b = pending.pop()
        if isinstance(b, str) or (id(netlist), b) in seen:
            continue
        seen.add((id(netlist), b))
        if netlist.leaf(b) is not None:
            continue
        if reusable(netlist, b):
            points.add((netlist, b))
            continue
        name, _ = netlist.driver[b]
        cell = netlist.cells[name]
        pending.extend(bits[0] for pin, bits in cell["connections"].items()
                       if cell["port_directions"][pin] == "input")


def gate_obligation(key, bit):
    def state(proof):
        enable = proof.nl(gated, bit)
        old_d = proof.db(db_flops[key].findITerm("D").getNet())
        return ("((%s) & (%s)) | (~(%s) & (%s))" % (enable, old_d, enable, held_leaf(proof, key)),
                proof.nl(new, d_bit(new, key)))
    return state


def fix_obligation(key, kind, bit):
    def state(proof):
        flop = db_flops[key]
        old_d = proof.db(flop.findITerm("D").getNet())
        gate = gate_of(flop.findITerm("CLK").getNet())
        value = option_expression(kind, old_d, term_expression(proof, bit), held_leaf(proof, key))
        if gate is not None:
            enable = proof.db(gate.findITerm("GATE").getNet())
            value = "((%s) & (%s)) | (~(%s) & (%s))" % (enable, value, enable, held_leaf(proof, key))
        return value, proof.nl(new, d_bit(new, key))
    return state


def reuse_obligation(netlist, bit):
    def state(proof):
        return proof.nl(netlist, bit), proof.db(block.findNet(available[netlist.value(bit)]))
    return state


no_reuse = set()
blocked = set()
refusals = collections.Counter()
proved = {}
for attempt in range(1, 21):
    cost_memo.clear()
    plans = gate_plans(blocked)
    handled = {key for plan in plans for key in plan[2]}
    fixes = {key: plan_for(key, db_flops[key], blocked) for key in changed if key not in handled}
    obligations = {}
    points, seen = set(), set()
    for enable_old, enable_new, keys, bit in plans:
        for key in keys:
            obligations[("gate", keys[0], key)] = gate_obligation(key, bit)
        if enable_new != enable_old:
            reuse_points(bit, gated, points, seen)
    for key, (price, kind, bit) in fixes.items():
        if kind == "cone":
            reuse_points(bit, new, points, seen)
            continue
        obligations[("fix", key, kind, bit)] = fix_obligation(key, kind, bit)
        for b in (bit[1:] if isinstance(bit, tuple) else (bit,)):
            reuse_points(b, new, points, seen)
    for key in added:
        reuse_points(d_bit(new, key), new, points, seen)
    for netlist, bit in points:
        obligations[("reuse", id(netlist), bit)] = reuse_obligation(netlist, bit)
    fresh = {label: state for label, state in obligations.items() if label not in proved}
    say("proof round %d: %d clock gate groups, %d corrections, %d reused nets, %d new obligations"
        % (attempt, len(plans), sum(1 for f in fixes.values() if f[1] != "cone"), len(points), len(fresh)))
    proved.update(prove(fresh))
    refused = [label for label in obligations if not proved[label]]
    if not refused:
        break
    for label in refused:
        if label[0] == "gate":
            blocked.add(("gate", label[1]))
        elif label[0] == "fix":
            blocked.add(label)
            refusals[label[1]] += 1
            if refusals[label[1]] >= 3:
                blocked.add(("cone", label[1]))
        else:
            no_reuse.add((label[1], label[2]))
else:
    sys.exit("eco: the proofs did not settle in 20 rounds")

# The proved plan goes into the database.
old_enable_nets = []
for enable_old, enable_new, keys, bit in plans:
    if enable_new == enable_old:
        continue
    owner = "gate of " + keys[0]
    net = build(bit, owner, gated)
    for copy in gate_copies[enable_old]:
        old_enable_nets.append(copy.findITerm("GATE").getNet().getName())
        copy.findITerm("GATE").disconnect()
        copy.findITerm("GATE").connect(net)
    say("gate    %d copies take a new enable for %d registers (%s ...)"
        % (len(gate_copies[enable_old]), len(keys), keys[0]))

corrections = collections.Counter()
old_d_nets = []
for key in [k for k in changed if k not in handled] + added:
    flop = db_flops[key]
    d_pin = flop.findITerm("D")
    price, kind, bit = fixes[key] if key in fixes else (0, "cone", None)
    if kind == "cone":
        net = build(d_bit(new, key), key)
        if d_pin.getNet() is not None:
            old_d_nets.append(d_pin.getNet())
            d_pin.disconnect()
        d_pin.connect(net)
        continue
    corrections[kind] += 1
    if isinstance(bit, tuple):
        if bit not in built:
            operation, first, second = bit
            pair = odb.dbInst.create(block, db.findMaster("sg13g2_%s2_1" % operation), "eco_cell_%d" % next(cell_count))
            created.append(pair)
            cone_cells[key].append(pair)
            built[bit] = odb.dbNet.create(block, "eco_net_%d" % next(net_count))
            pair.findITerm("A").connect(build(first, key))
            pair.findITerm("B").connect(build(second, key))
            pair.findITerm("X").connect(built[bit])
        term = built[bit]
    else:
        term = build(bit, key)
    old_net = d_pin.getNet()
    master, pins = {
        "or": ("sg13g2_or2_1", {"A": old_net, "B": term}),
        "or_not": ("sg13g2_nand2b_1", {"A_N": old_net, "B": term}),
        "and": ("sg13g2_and2_1", {"A": old_net, "B": term}),
        "and_not": ("sg13g2_nor2b_1", {"B_N": old_net, "A": term}),
        "hold_low": ("sg13g2_mux2_1", {"A1": old_net, "A0": pin_net(flop, "Q"), "S": term}),
        "hold_high": ("sg13g2_mux2_1", {"A0": old_net, "A1": pin_net(flop, "Q"), "S": term})}[kind]
    cell = odb.dbInst.create(block, db.findMaster(master), "eco_cell_%d" % next(cell_count))
    created.append(cell)
    cone_cells[key].append(cell)
    output = odb.dbNet.create(block, "eco_net_%d" % next(net_count))
    for pin, net in pins.items():
        cell.findITerm(pin).connect(net)
    cell.findITerm("X" if master != "sg13g2_nand2b_1" and master != "sg13g2_nor2b_1" else "Y").connect(output)
    d_pin.disconnect()
    d_pin.connect(output)
say("corrections: " + ", ".join("%d %s" % (n, k) for k, n in sorted(corrections.items())))

# Dead logic
# A cell whose outputs reach no input is removed, and so on back through its inputs. Antenna
# diodes do not count as loads. Registers, clock cells, pads and macros stay.
removed = []


def loads(net):
    return [i for i in net.getITerms()
            if i.isInputSignal() and i.getInst().getMaster().getType() != "CORE_ANTENNACELL"]


def sweep(net_name):
    pending = [net_name]
    while pending:
        net = block.findNet(pending.pop())
        if net is None or loads(net) or net.getBTerms():
            continue
        driver = driver_iterm(net)
        for iterm in list(net.getITerms()):
            if iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                inst = iterm.getInst()
                removed.append((inst.getName(), inst.getMaster().getName()))
                odb.dbInst.destroy(inst)
        if driver is None:
            odb.dbNet.destroy(net)
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if (master in sequential or not inst.getMaster().isCore() or inst.isDoNotTouch()
                or inst.getName().startswith("clock")):
            continue
        inputs = sorted({i.getNet().getName() for i in inst.getITerms()
                         if i.isInputSignal() and i.getNet() is not None})
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if any(loads(n) or n.getBTerms() for n in outputs):
            continue
        output_names = [n.getName() for n in outputs]
        removed.append((inst.getName(), master))
        odb.dbInst.destroy(inst)
        for output_name in output_names:
            n = block.findNet(output_name)
            if n is not None and len(n.getITerms()) == 0 and len(n.getBTerms()) == 0:
                odb.dbNet.destroy(n)
        pending.extend(inputs)


for name in sorted({net.getName() for net in old_d_nets} | set(old_enable_nets)):
    sweep(name)

# Places
# Each new cell starts at the mean of the placed cells that it connects to; cells that connect only
# to new cells follow their neighbours over a few rounds. Legalisation is the next stage's.
placed = {}


def neighbours(inst):
    result = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal():
            driver = driver_iterm(net)
            if driver is not None:
                result.append(driver.getInst())
        else:
            result.extend(other.getInst() for other in net.getITerms() if other.isInputSignal())
    return result


created_names = {inst.getName() for inst in created}
adjacent = {inst.getName(): [(o.getName(), centre(o)) for o in neighbours(inst)] for inst in created}
positions = {}
for inst in created:
    points = [point for name, point in adjacent[inst.getName()] if name not in created_names]
    if points:
        positions[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for _ in range(30):
    for inst in created:
        points = [positions.get(name) if name in created_names else point for name, point in adjacent[inst.getName()]]
        points = [p for p in points if p is not None]
        if points:
            positions[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                         sum(p[1] for p in points) // len(points))
core = block.getCoreArea()
for inst in created:
    x, y = positions.get(inst.getName(), ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2))
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


def distance(point, inst):
    x, y = centre(inst)
    return abs(point[0] - x) + abs(point[1] - y)


# Clock, reset and scan of the new registers
new_by_name = {plain(name): key for key, name in new.flops.items()}


def counterpart(inst):
    key = register_key(inst.getName())
    return new.cells[new.flops[key]] if key in new.flops else None


leaves = collections.defaultdict(set)
for key, inst in db_flops.items():
    cell = counterpart(inst)
    if inst.getName() in created_names or cell is None:
        continue
    clock = inst.findITerm("CLK").getNet()
    if clock is not None and gate_of(clock) is None:
        leaves[cell["connections"]["CLK"][0]].add(clock.getName())

# A new leaf repeats the tree's own: a cluster buffer drives an sg13g2_buf_1 stage and an
# sg13g2_buf_8 leaf, both next to the cluster buffer, and the leaf drives at most eight flops.
LEAF_REACH = 150.0
leaf_count = counter()


def new_leaf(point, clock_bit):
    clusters = []
    for net in block.getNets():
        if not net.getName().startswith("clock_cluster_"):
            continue
        fanout = [i for i in net.getITerms() if i.isInputSignal()]
        stages = [i.getInst() for i in fanout if i.getInst().getName().startswith("clock_stage_")]
        if len(fanout) >= LEAF_SINKS or not stages:
            continue
        leaf_net = stages[0].findITerm("X").getNet()
        leaf = [i.getInst() for i in leaf_net.getITerms() if i.isInputSignal()][0]
        sinks = leaf.findITerm("X").getNet().getName()
        if sinks not in leaves[clock_bit]:
            continue
        clusters.append((distance(point, driver_iterm(net).getInst()), net.getName()))
    if not clusters:
        sys.exit("eco: no cluster buffer with room for a new leaf")
    _, cluster_name = min(clusters)
    cluster_net = block.findNet(cluster_name)
    x, y = centre(driver_iterm(cluster_net).getInst())
    number = next(leaf_count)
    stage = odb.dbInst.create(block, db.findMaster("sg13g2_buf_1"), "clock_stage_eco_%d" % number)
    leaf = odb.dbInst.create(block, db.findMaster("sg13g2_buf_8"), "clock_leaf_eco_%d" % number)
    stage_net = odb.dbNet.create(block, "clock_stage_eco_%d_clock" % number)
    leaf_net = odb.dbNet.create(block, "clock_leaf_eco_%d_clock" % number)
    for net in (stage_net, leaf_net):
        net.setSigType("CLOCK")
    stage.findITerm("A").connect(cluster_net)
    stage.findITerm("X").connect(stage_net)
    leaf.findITerm("A").connect(stage_net)
    leaf.findITerm("X").connect(leaf_net)
    for inst in (stage, leaf):
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        created.append(inst)
        created_names.add(inst.getName())
    say("leaf    %s on %s" % (leaf.getName(), cluster_name))
    return leaf_net.getName()


chains = json.load(open(chains_in))
chains["generator"] = "eco/transplant.py, from the chains of %s" % chains["generator"]


def name_of(inst):
    return plain(inst.getName())


for key in added:
    inst = db_flops[key]
    cell = new.cells[new.flops[key]]
    point = centre(inst)

    candidates = []
    for name in leaves[cell["connections"]["CLK"][0]]:
        net = block.findNet(name)
        sinks = [i for i in net.getITerms() if i.isInputSignal()]
        if len(sinks) < LEAF_SINKS and name.startswith("clock_leaf_"):
            candidates.append((distance(point, driver_iterm(net).getInst()), name))
    reach, name = min(candidates) if candidates else (None, None)
    if reach is None or reach > LEAF_REACH * dbu:
        name = new_leaf(point, cell["connections"]["CLK"][0])
        reach = distance(point, driver_iterm(block.findNet(name)).getInst())
    inst.findITerm("CLK").connect(block.findNet(name))
    leaves[cell["connections"]["CLK"][0]].add(name)
    say("clock   %s on %s, %.1f um from its driver" % (key, name, reach / dbu))

    reset_bit = cell["connections"]["RESET_B"][0]
    peers = [f for k, f in db_flops.items() if f.getName() not in created_names and k in new.flops
             and new.cells[new.flops[k]]["connections"]["RESET_B"][0] == reset_bit]
    peer = min(peers, key=lambda f: distance(point, f))
    inst.findITerm("RESET_B").connect(peer.findITerm("RESET_B").getNet())

    chained = [f for f in db_flops.values() if f.getName() not in created_names
               and f.findITerm("SCD").getNet() is not None
               and counterpart(f) is not None
               and counterpart(f)["connections"]["CLK"][0] == cell["connections"]["CLK"][0]]
    successor = min(chained, key=lambda f: distance(point, f))
    scan_in = successor.findITerm("SCD").getNet()
    successor.findITerm("SCD").disconnect()
    inst.findITerm("SCD").connect(scan_in)
    successor.findITerm("SCD").connect(inst.findITerm("Q").getNet())
    inst.findITerm("SCE").connect(successor.findITerm("SCE").getNet())
    say("scan    %s in front of %s" % (key, plain(successor.getName())))
    for chain in chains["chains"]:
        for index, entry in enumerate(chain["cells"]):
            if entry["cell"] == plain(successor.getName()):
                chain["cells"].insert(index, {"cell": name_of(inst), "kind": "flop", "clock": entry["clock"]})
                chain["length"] = chain["length"] + 1
                break

# Check of the result
# The database's next-state function of every register of the patched netlist, with clock gates
# read as enables and scan off, against the patched netlist's, by the same random patterns.
# The check draws patterns of its own, so that a correction chosen on the first patterns is not
# judged on them alone.
SEED[0] = "check"
values.clear()
new.values.clear()
scan_nets = find_scan_nets()
mismatches = []
for key, name in new.flops.items():
    inst = db_flops.get(key)
    if inst is None:
        mismatches.append(key + " (missing)")
        continue
    next_value = db_value(inst.findITerm("D").getNet())
    gate = gate_of(inst.findITerm("CLK").getNet())
    if gate is not None:
        enable = db_value(gate.findITerm("GATE").getNet())
        held = leaf_value("Q:" + key)
        next_value = (enable & next_value) | (~enable & held & MASK)
    if next_value != new.next_state(key):
        mismatches.append(key)
say("check: %d of %d registers differ from the patched netlist" % (len(mismatches), len(new.flops)))
for key in mismatches[:50]:
    say("differs " + key)

cells_added = len([i for i in created])
say("cells: %d added (%d registers), %d removed" % (cells_added, len(added), len(removed)))
for key in sorted(set(cone_cells) | set(reused)):
    say("cone    %s: %d cells, %d nets reused" % (key, len(cone_cells[key]), reused[key]))
for name, master in removed:
    say("removed %s %s" % (plain(name), master))
report.close()
if mismatches:
    odb.write_db(db, out_path + ".failed")
    sys.exit("eco: the database does not match the patched netlist")
odb.write_db(db, out_path)
json.dump(chains, open(chains_out, "w"))

# The cells that sign-off's frozen check may find removed or new in the clock tree
with open(out_path.rsplit("/", 1)[0] + "/frozen_except.toml", "w") as listing:
    listing.write("# Written by eco/transplant.py: the cells that the ECO removed, its new registers and\n")
    listing.write("# the buffers of its new clock leaves.\n[frozen]\nexcept = [\n")
    # Diodes are left out: the frozen check does not count them.
    names = [plain(name) for name, master in removed if master != "sg13g2_antennanp"] + [plain(inst.getName()) for inst in created
             if inst.getMaster().getName() == SCAN_FLOP or inst.getName().startswith("clock_")]
    for name in sorted(set(names)):
        listing.write("  %s,\n" % json.dumps(name))
    listing.write("]\nreason = \"cells of the replaced cones, which the ECO removes, and the new registers and "
                  "clock leaf buffers that it adds\"\n")
with open(out_path.rsplit("/", 1)[0] + "/new_cells.txt", "w") as listing:
    for inst in created:
        listing.write(inst.getName() + "\n")
# The start cells that stay, which no later stage may move: every logic, clock and pad cell of the
# start database that the transplant kept (fill and diodes come and go with routing).
created_names = {inst.getName() for inst in created}
with open(out_path.rsplit("/", 1)[0] + "/start_cells.txt", "w") as listing:
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if inst.getName() not in created_names and kind not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            listing.write(inst.getName() + "\n")
