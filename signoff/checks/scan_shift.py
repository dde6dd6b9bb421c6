#!/usr/bin/env python3
"""Scan shift check on a stitched netlist: every chain's length, then 0, 1, 0011 and random flushes.

Each chain is named by the top-level port bits that it enters and leaves, or read with its cells
from the flow's scan_chains.json, which also gives the length that each chain must show. Shift
mode is held through --hold (test_mode=1, scan_en=1 and rst_n=1 by default, every other input
at 0) and the clock runs at 40 ns. With --sdf, Icarus runs the kit's timing models with the
routed delays. Exit status 0 is PASS, anything else FAIL.
"""
import argparse
import json
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402
import scan_shift_sdf  # noqa: E402

PATTERNS = ["all-0", "all-1", "0011", "random"]

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("--chain", action="append", metavar="IN:OUT",
                    help="scan input and output port bits of one chain (repeat for each)")
parser.add_argument("--chains", help="scan_chains.json of the flow: chains and their expected lengths")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--hold", action="append", metavar="PORT=VALUE",
                    default=["test_mode=1", "scan_en=1", "rst_n=1"])
parser.add_argument("--max-length", type=int, default=4000)
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
parser.add_argument("--sdf", help="SDF of the netlist (scan_shift_sdf.py); Icarus only")
parser.add_argument("--delay", choices=["min", "typ", "max"], default="max",
                    help="SDF value to annotate: max at the slow corner, min at the fast one")
parser.add_argument("--flush-cycles", type=int,
                    help="shift cycles of each flush (default: twice the longest chain and 32)")
parser.add_argument("--patterns", nargs="+", choices=PATTERNS, default=PATTERNS,
                    help="flushes to run after the length measurement (default: all)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", help=f"build folder (default: {kit.BUILD}/scan_shift/NETLIST or NETLIST_SDF)")
args = parser.parse_args()


def shift_length(cells):
    """Shift cycles from a chain's scan input to its output, as the testbench measures them.

    Time counts half periods of the shift clock, with rising edges at even counts. The testbench
    drives a bit a quarter of a half period after a rising edge and reads the output a quarter
    before the next one. A falling-edge flop at the head of a chain takes its bit in the cycle
    that drives it, and a lockup latch, open while its clock is low, adds no cycle.
    """
    time = 0.25
    for cell in cells:
        if cell["kind"] == "lockup":
            low = int(time) % 2 == 1
            time = (time if low else int(time) + 1) + 0.01
            continue
        edge = 1 if cell["clock"] == "adc_fall" else 0
        capture = int(time) + 1
        if capture % 2 != edge:
            capture += 1
        time = capture + 0.01
    sample = 0
    while 2 * sample + 1.75 < time:
        sample += 1
    return sample


expected = {}
if args.chains:
    kit.require([args.chains])
    flow_chains = json.loads(pathlib.Path(args.chains).read_text())["chains"]
    chains = [f"{chain['scan_in']}:{chain['scan_out']}" for chain in flow_chains]
    expected = {index: shift_length(chain["cells"]) for index, chain in enumerate(flow_chains)}
    if args.chain:
        kit.fail("give either --chain or --chains")
else:
    chains = args.chain or [f"adc_data[{i}]:lnk_data[{i}]" for i in range(6)]
if args.sdf and args.simulator != "icarus":
    kit.fail("Verilator has no timing simulation and does not read SDF; use --simulator icarus")
label = pathlib.Path(args.netlist).stem + (f"_{pathlib.Path(args.sdf).stem}" if args.sdf else "")
out = pathlib.Path(args.out or kit.BUILD / "scan_shift" / label).resolve()
out.mkdir(parents=True, exist_ok=True)
netlist = pathlib.Path(args.netlist).resolve()
kit.require([netlist])
top = kit.design()["top"]
options = []
plusargs = [f"+seed={args.seed}"]
if args.sdf:
    kit.require([args.sdf])
    netlist, sdf = scan_shift_sdf.icarus_copies(netlist, args.sdf, out)
    options = ["-gspecify", "-ginterconnect", f"-T{args.delay}"]
    plusargs.append(f"+sdf={sdf}")
max_length = args.max_length
if expected:
    max_length = max(expected.values()) + 16
    if args.flush_cycles is not None and args.flush_cycles <= max(expected.values()):
        kit.fail(f"--flush-cycles {args.flush_cycles} does not reach the end of the longest chain")
if args.flush_cycles is not None:
    plusargs.append(f"+flush_cycles={args.flush_cycles}")
selected = "".join("1" if name in args.patterns else "0" for name in reversed(PATTERNS))
plusargs.append(f"+patterns={selected}")

# top-level ports as the netlist declares them
text = netlist.read_text()
module = re.search(r"\bmodule\s+" + top + r"\b(.*?)\bendmodule", text, re.S)
if not module:
    kit.fail(f"no module {top} in {netlist}")
ports = {}
for direction, msb, lsb, name in re.findall(
        r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(1), re.M):
    ports[name] = (direction, int(msb or 0), int(lsb or 0), bool(msb))


def port_bit(text):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", text)
    if not match or match.group(1) not in ports:
        kit.fail(f"{text} is not a port of {top} in {netlist}")
    return match.group(1), int(match.group(2) or 0)


holds = {}
for item in args.hold:
    name, value = item.split("=")
    port_bit(name)
    holds[name] = int(value)

scan_in = {}
scan_out = {}
for index, pair in enumerate(chains):
    source, sink = pair.split(":")
    scan_in[port_bit(source)] = index
    scan_out[index] = port_bit(sink)

# wrapper that puts the chains on two vectors
lines = [f"// Generated by signoff/checks/scan_shift.py from {netlist.name}",
         "module scan_dut (",
         "  input  logic clk,",
         f"  input  logic [{len(chains) - 1}:0] scan_in,",
         f"  output logic [{len(chains) - 1}:0] scan_out",
         ");"]
connections = []
for name, (direction, msb, lsb, vector) in ports.items():
    width = f"[{msb}:{lsb}] " if vector else ""
    lines.append(f"  wire {width}{name}_net;")
    connections.append(f"    .{name}({name}_net)")
    if direction != "input":
        continue
    bits = []
    for bit in range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1):
        if (name, bit) in scan_in:
            bits.append(f"scan_in[{scan_in[(name, bit)]}]")
        elif name == args.clock:
            bits.append("clk")
        else:
            bits.append(f"1'b{holds.get(name, 0)}")
    lines.append(f"  assign {name}_net = {{{', '.join(bits)}}};")
for index, (name, bit) in scan_out.items():
    select = f"[{bit}]" if ports[name][3] else ""
    lines.append(f"  assign scan_out[{index}] = {name}_net{select};")
lines.append(f"  {top} chip (\n" + ",\n".join(connections) + "\n  );")
lines.append("  function automatic string chain_name(input int chain);")
lines.append("    case (chain)")
for index, pair in enumerate(chains):
    lines.append(f'      {index}: return "{pair.replace(":", " to ")}";')
lines.append('      default: return "";')
lines.append("    endcase")
lines.append("  endfunction")
lines.append("endmodule")
wrapper = out / "scan_dut.sv"
wrapper.write_text("\n".join(lines) + "\n")

# Without an SDF, flops are modelled from the Liberty, as nonblocking processes. The kit's UDP
# models update Q in the same step as the clock, so a flop behind a clock mux or buffer would
# take the new bit. With an SDF every Q has its routed delay and the kit's models serve.
cells = scan_shift_sdf.timing_cell_models(out) if args.sdf else kit.liberty_models(out)
sources = [kit.CHECKS / "scan_shift_tb.sv", wrapper, netlist] + cells + kit.sram_models()
kit.require(sources)
if args.simulator == "icarus":
    image = out / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-DFUNCTIONAL"] + options + ["-s", "scan_shift_tb", "-o", image,
             f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.MAX_LENGTH={max_length}"]
    compile_time = kit.run(build + sources, out / "compile.log", 1800)
    run_time = kit.run(["vvp", "-n", image] + plusargs, out / "run.log", 4 * 3600)
else:
    build = ["verilator", "--binary", "--timing", "-j", kit.THREADS, "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
             f"-GCHAINS={len(chains)}", f"-GMAX_LENGTH={max_length}",
             "--Mdir", out / "obj", "-o", "scan_shift"]
    compile_time = kit.run(build + sources, out / "compile.log", 3600)
    run_time = kit.run([out / "obj/scan_shift"] + plusargs, out / "run.log", 3600)
print(f"{netlist}: {args.simulator} compiled in {compile_time:.0f} s, simulated in {run_time:.0f} s")
if args.sdf:
    errors, warnings = scan_shift_sdf.annotation_errors(out / "run.log")
    print(f"{args.sdf}: {errors} SDF errors, {warnings} SDF warnings in annotation")
    if errors:
        kit.fail(f"the SDF was not fully annotated, see {out / 'run.log'}")

# lengths against the flow's chain list
log = (out / "run.log").read_text()
wrong = []
for index, length in expected.items():
    match = re.search(rf"^SCAN_SHIFT chain {index} .*: length (-?\d+)$", log, re.M)
    measured = int(match.group(1)) if match else None
    print(f"SCAN_SHIFT chain {index}: {length} shift cycles expected from {args.chains}")
    if measured != length:
        wrong.append(f"chain {index} shifts in {measured} cycles, {length} expected")
if wrong:
    print("\n".join(line for line in log.splitlines() if line.startswith("SCAN_SHIFT")))
    kit.fail("; ".join(wrong))
kit.verdict(out / "run.log", "SCAN_SHIFT")
