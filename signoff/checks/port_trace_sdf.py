#!/usr/bin/env python3
"""Port traces of bench runs replayed into a gate netlist with routed SDF, in Icarus Verilog.

Icarus cannot compile the locked testbench, so each run's stimulus, as port_trace.py recorded it
from the RTL, is replayed at the pins at exactly its recorded times, and the ports are traced in
port_trace.py's format. The replay is open-loop: it equals the bench run only as long as the
netlist's outputs equal the RTL's, which is all that a comparison up to its first difference needs.
The traces are then compared with the RTL's by port_trace.py. Exit status 0 is PASS, anything
else FAIL.
"""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402
import scan_shift_sdf  # noqa: E402

BENCH = kit.CHECKS / "port_trace_sdf_tb.sv"
COMPARE = kit.CHECKS / "port_trace.py"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
design_group = parser.add_mutually_exclusive_group(required=True)
design_group.add_argument("--netlist", metavar="FILE", help="gate netlist of dhp_chip")
design_group.add_argument("--rtl", action="store_true",
                          help="the working tree's RTL as kit.translate_rtl writes it, without delays, "
                               "to check the replay itself")
parser.add_argument("--sdf", help="SDF of the netlist (scan_shift_sdf.py); without it the netlist runs "
                                  "on the Liberty cell models without delays")
parser.add_argument("--delay", choices=["min", "typ", "max"], default="max",
                    help="SDF value to annotate: max at the slow corner, min at the fast one")
parser.add_argument("--stimulus", default=str(kit.BUILD / "port_trace" / "release_1_3"),
                    help="port_trace.py folder whose runs/NAME.stimulus are replayed and whose traces "
                         "are the reference (default: build/own/port_trace/release_1_3)")
parser.add_argument("--runs", nargs="+", required=True, metavar="TEST", help="runs by their +test= name")
parser.add_argument("--until-us", type=float,
                    help="end each run at this simulated time; the comparison then stops there too")
parser.add_argument("--label", help="build folder under build/own/port_trace_sdf (default: from the design)")
parser.add_argument("--dump", nargs="+", default=[], metavar="NET",
                    help="nets of the design (netlist names, escaped or not) to dump as VCD")
parser.add_argument("--dump-window", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                    help="time window of the VCD (default: the whole run)")
parser.add_argument("--no-compare", action="store_true", help="trace only")
parser.add_argument("--jobs", type=int, default=2, help="runs at a time (default: 2)")
parser.add_argument("--cpus", default="12-13", help="CPUs for the simulations (default: 12-13)")
parser.add_argument("--run-timeout", type=int, default=12 * 3600, help="seconds for each run")
args = parser.parse_args()

if args.sdf and not args.netlist:
    kit.fail("--sdf needs --netlist")
if args.dump_window and not args.dump:
    kit.fail("--dump-window needs --dump")


def cpu_list(text):
    cpus = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        cpus.update(range(int(first), int(last or first) + 1))
    return cpus


# Stimulus

def replay_file(source, target, end_ps):
    """The recorded input changes, one line per time step with its last value, up to end_ps."""
    lines = source.read_text().splitlines()
    if not lines or not lines[0].startswith("# time_ps adc_data"):
        kit.fail(f"{source}: not a stimulus record")
    steps = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 10 or not fields[0].isdigit():
            kit.fail(f"{source}:{number}: unreadable line {line!r}")
        when = int(fields[0])
        if end_ps is None or when < end_ps:
            steps[when] = (fields[1], "".join(fields[2:]))
    if not steps:
        kit.fail(f"{source}: no input changes")
    kept = []
    previous = None
    for when in sorted(steps):
        if steps[when] != previous:
            kept.append(f"{when} {steps[when][0]} {steps[when][1]}")
            previous = steps[when]
    target.write_text("# time_ps adc_data {adc_strobe adc_clk cmd_in core_clk rst_n test_mode scan_en bist_en}\n"
                      + "\n".join(kept) + "\n")
    last = max(steps)
    return len(kept), last


def reference_end(folder, name):
    """Time of the reference trace's last line, so that an uncut replay ends where the bench did."""
    trace = folder / "runs" / f"{name}.trace"
    kit.require([trace])
    with trace.open("rb") as handle:
        handle.seek(max(trace.stat().st_size - 4096, 0))
        tail = handle.read().decode().splitlines()
    return int(tail[-1].split()[0])


# Build

def dump_module(out, nets, names):
    lines = ["// Generated by port_trace_sdf.py", "`timescale 1ps / 1ps", "module port_trace_sdf_dump;",
             "  initial begin"]
    start, end = (args.dump_window or (0.0, None))
    lines.append(f'    $dumpfile("{out / "dump.vcd"}");')
    if start > 0:
        lines.append(f"    #{round(start * 1000)};")
    lines.append("    $dumpvars(1, port_trace_sdf_tb);")
    for net in nets:
        name = net.lstrip("\\").strip()
        # the SDF copy makes every escaped name plain; the netlist itself keeps them escaped
        if name in names:
            name = names[name]
        elif not re.fullmatch(r"\w+", name):
            name = f"\\{name} "
        lines.append(f"    $dumpvars(0, port_trace_sdf_tb.dut.{name});")
    if end is not None:
        lines.append(f"    #{round((end - start) * 1000)};")
        lines.append("    $dumpoff;")
    lines += ["  end", "endmodule"]
    path = out / "port_trace_sdf_dump.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def escaped_names(netlist_text):
    escaped = sorted(set(re.findall(r"\\(\S+)", netlist_text)))
    taken = set(re.findall(r"\b[A-Za-z_]\w*\b", netlist_text))
    return {name: scan_shift_sdf.plain_name(name, taken) for name in escaped}


def build(out):
    options = []
    plusargs = []
    names = {}
    if args.sdf:
        kit.require([args.netlist, args.sdf])
        design, sdf = scan_shift_sdf.icarus_copies(args.netlist, args.sdf, out)
        cells = scan_shift_sdf.timing_cell_models(out)
        options = ["-gspecify", "-ginterconnect", f"-T{args.delay}"]
        plusargs.append(f"+sdf={sdf}")
        names = escaped_names(pathlib.Path(args.netlist).read_text())
    elif args.netlist:
        design = pathlib.Path(args.netlist).resolve()
        kit.require([design])
        cells = kit.liberty_models(out)
    else:
        design = kit.translate_rtl(out)
        cells = kit.cell_models()
    sources = [BENCH, design] + cells + kit.sram_models()
    tops = ["-s", "port_trace_sdf_tb"]
    if args.dump:
        sources.append(dump_module(out, args.dump, names))
        tops += ["-s", "port_trace_sdf_dump"]
    kit.require(sources)
    image = out / "replay.vvp"
    seconds = kit.run(["iverilog", "-g2012", "-DFUNCTIONAL"] + options + tops + ["-o", image] + sources,
                      out / "compile.log", 1800)
    print(f"build: Icarus compiled {design} in {seconds:.0f} s")
    return image, plusargs


# Runs

def simulate(out, image, plusargs, stimulus_folder):
    folder = out / "runs"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    results = {}
    ends = {}
    pending = []
    for name in args.runs:
        source = stimulus_folder / "runs" / f"{name}.stimulus"
        kit.require([source])
        end_ps = round(args.until_us * 1e6) if args.until_us else reference_end(stimulus_folder, name) + 1
        count, last = replay_file(source, folder / f"{name}.replay", end_ps)
        ends[name] = end_ps
        print(f"run {name:12s} {count} stimulus steps up to {last} ps, ends at {end_ps} ps")
        pending.append(name)

    active = []
    while pending or active:
        while pending and len(active) < args.jobs:
            name = pending.pop(0)
            log = folder / f"{name}.log"
            command = ["vvp", "-n", str(image), f"+stimulus={folder / (name + '.replay')}",
                       f"+port_trace={folder / (name + '.trace')}", f"+end_ps={ends[name]}"] + plusargs
            handle = open(log, "w")
            handle.write(" ".join(command) + "\n")
            handle.flush()
            process = subprocess.Popen(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT)
            active.append((name, process, handle, time.time()))
        time.sleep(1)
        for item in list(active):
            name, process, handle, start = item
            if process.poll() is None and time.time() - start < args.run_timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                status = "timed out"
            else:
                status = process.returncode
            handle.close()
            active.remove(item)
            results[name] = judge_run(folder, name, status, time.time() - start, ends[name])
    return results, ends


def judge_run(folder, name, status, seconds, end_ps):
    log = folder / f"{name}.log"
    text = log.read_text()
    trace = folder / f"{name}.trace"
    edges = sum(1 for _ in trace.open()) - 1 if trace.is_file() else 0
    errors, warnings = scan_shift_sdf.annotation_errors(log) if args.sdf else (0, 0)
    ended = re.search(r"^REPLAY END: (\d+) stimulus lines applied, ended at (\d+) ps", text, re.M)
    problems = [line for line in text.splitlines() if "REPLAY ERROR" in line]
    passed = status == 0 and ended is not None and int(ended.group(2)) == end_ps and edges > 0 \
        and not errors and not problems
    rate = seconds / (end_ps / 1e9)
    print(f"run {name:12s} {'PASS' if passed else 'FAIL'}  {seconds:8.1f} s for {end_ps / 1e6:9.3f} us "
          f"({rate:7.0f} s per simulated ms)  {edges:8d} edges traced"
          + (f"  SDF: {errors} errors, {warnings} warnings" if args.sdf else "")
          + ("" if status == 0 else f", exit {status}"))
    for line in problems[:5]:
        print(f"    {line}")
    return passed


# Main

os.sched_setaffinity(0, cpu_list(args.cpus))
stimulus_folder = pathlib.Path(args.stimulus).resolve()
label = args.label or ("rtl" if args.rtl else pathlib.Path(args.netlist).stem +
                       (f"_{pathlib.Path(args.sdf).stem}" if args.sdf else "_zero_delay"))
out = (kit.BUILD / "port_trace_sdf" / label).resolve()
out.mkdir(parents=True, exist_ok=True)
description = f"{args.netlist} with {args.sdf} ({args.delay})" if args.sdf else \
    (f"{args.netlist} without delays" if args.netlist else "working tree RTL without delays")
print(f"design: {description}, build folder {out}, CPUs {args.cpus}")
print(f"stimulus: recorded in {stimulus_folder}")

started = time.time()
image, plusargs = build(out)
results, ends = simulate(out, image, plusargs, stimulus_folder)
print(f"runs: {sum(results.values())} of {len(results)} passed; total {time.time() - started:.0f} s")
(out / "runs.json").write_text(json.dumps({"design": description, "stimulus": str(stimulus_folder),
                                           "timed": bool(args.sdf), "runs": results, "end_ps": ends},
                                          indent=1) + "\n")
failed = [name for name, passed in results.items() if not passed]
if not args.no_compare:
    command = [sys.executable, str(COMPARE), "--compare", str(stimulus_folder), str(out),
               "--cpus", args.cpus, "--runs"] + args.runs
    print(" ".join(command))
    if subprocess.run(command, cwd=kit.ROOT).returncode != 0:
        failed.append("compare")
if failed:
    kit.fail(f"{', '.join(failed)} did not pass")
print("PASS: PORT_TRACE_SDF")
