#!/usr/bin/env python3
"""Port traces of dhp_chip in the locked top-level testbench, compared between RTL and netlists.

Exit status 0 is PASS, anything else FAIL.
"""
import argparse
import bisect
import collections
import difflib
import hashlib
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

sys.path.insert(0, str(kit.ROOT / "model"))
import codec  # noqa: E402

MONITOR = kit.CHECKS / "port_trace_monitor.sv"
PORTS = ["adc_data", "adc_strobe", "adc_clk", "lnk_data", "lnk_clk", "cmd_in", "core_clk",
         "rst_n", "test_mode", "scan_en", "bist_en"]
CLOCK_GATE = "sg13g2_slgcp_1"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
design_group = parser.add_mutually_exclusive_group()
design_group.add_argument("--rtl", action="store_true", help="the working tree's RTL of the design file")
design_group.add_argument("--rtl-commit", metavar="COMMIT", help="the RTL files of a git commit")
design_group.add_argument("--netlist", metavar="FILE", help="gate netlist of dhp_chip")
parser.add_argument("--design", default="design.json",
                    help="design file, relative to the project folder, of --rtl (default: design.json); "
                         "the testbench and its runs are always design.json's")
parser.add_argument("--label", help="build folder under build/own/port_trace (default: from the design)")
parser.add_argument("--force-gate", action="append", default=[], metavar="INSTANCE=VALUE",
                    help=f"tie the GATE pin of one {CLOCK_GATE} to 0 or 1 (netlist only, repeatable)")
parser.add_argument("--gate-duty", metavar="CSV", help="GATE duty of every clock gate (netlist only)")
parser.add_argument("--duty-run", default="peak", help="run whose duty the CSV gives (default: peak)")
parser.add_argument("--runs", nargs="+", metavar="TEST", help="only these runs, by their +test= name")
parser.add_argument("--compare", nargs=2, metavar=("DIR_A", "DIR_B"),
                    help="compare the traces of two build folders")
parser.add_argument("--reference", metavar="DIR", help="after the runs, compare against this folder")
parser.add_argument("--predicted", metavar="JSON",
                    help="differences that the design change predicts, by run and class; every other "
                         "difference fails, as does a class that must occur and does not")
parser.add_argument("--settle-cycles", type=int, default=16,
                    help="core cycles with rst_n high after the first reset, before a run with a random "
                         "start state is compared (default: 16)")
parser.add_argument("--jobs", type=int, default=4, help="runs at a time (default: 4)")
parser.add_argument("--cpus", default="8-11", help="CPUs for the tool and its children (default: 8-11)")
parser.add_argument("--run-timeout", type=int, default=600, help="seconds for each run (default: 600)")
args = parser.parse_args()
kit.use_design(kit.ROOT / args.design)


def cpu_list(text):
    cpus = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        cpus.update(range(int(first), int(last or first) + 1))
    return cpus


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    if match:
        return match.group(1)
    return re.sub(r"[^\w.-]+", "_", plusargs.strip("+ "))


def runs_of_design():
    bench = kit.locked_bench()
    period = kit.design()["clocks"][0]["period_ns"]
    runs = []
    for entry in bench["plusargs"]:
        runs.append({"name": run_name(entry), "plusargs": entry.split() + [f"+period_ns={period}"],
                     "random_start": "+verilator+rand+reset" in entry})
    return runs


# Netlist parsing

def netlist_instances(text, cell):
    """Instances of one cell type: name, pin connections and their span in the text."""
    found = []
    pattern = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)")
    for match in pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(2))}
        found.append({"name": match.group(1).strip().lstrip("\\"), "pins": pins, "span": match.span(),
                      "body": match.span(2)})
    return found


def clock_loads(text):
    """Cells on each net that reaches a CLK pin, with plain net aliases of assign statements joined."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s*(?:\[\d+\])?|[\w\[\]]+)\s*=\s*"
                                  r"(\\\S+\s*(?:\[\d+\])?|[\w\[\]]+)\s*;", text, re.M):
        left, right = normal_net(left), normal_net(right)
        if root(left) != root(right):
            alias[root(left)] = root(right)
    loads = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(((?:(?!\);).)*?\.CLK\s*\(.*?)\);",
                                       text, re.M | re.S):
        match = re.search(r"\.CLK\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)", body)
        if match:
            net = root(normal_net(match.group(1)))
            loads.setdefault(net, []).append((cell, name.strip().lstrip("\\")))
    return loads, root


def normal_net(net):
    return re.sub(r"\s+", " ", net.strip())


def top_ports(text, top):
    module = re.search(r"\bmodule\s+" + top + r"\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not module:
        kit.fail(f"no module {top} found")
    names = re.findall(r"(\w+)\s*(?:,|$)", re.sub(r"\[[^\]]*\]", "", module.group(1)))
    return names


# Design sources

def design_sources(out):
    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
        kit.require([netlist])
        text = netlist.read_text()
        # The copy keeps the build and its record to one version of a netlist that the flow rewrites.
        if args.force_gate:
            text = force_gates(text)
        netlist = out / "netlist.v"
        netlist.write_text(text)
        return [netlist], text, top_ports(text, kit.design()["top"])
    if args.rtl_commit:
        source = out / "rtl"
        listing = git_show(args.rtl_commit, "design.json")
        names = json.loads(listing)["files"]
        for name in names:
            target = source / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(git_show(args.rtl_commit, name))
        files = [source / name for name in names]
    else:
        files = kit.rtl_files()
    kit.require(files)
    top_file = [path for path in files if path.stem == kit.design()["top"]]
    ports = top_ports(top_file[0].read_text(), kit.design()["top"]) if top_file else []
    return files, None, ports


def git_show(commit, name):
    result = subprocess.run(["git", "show", f"{commit}:{name}"], cwd=kit.ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        kit.fail(f"git show {commit}:{name}: {result.stderr.strip()}")
    return result.stdout


def force_gates(text):
    gates = {gate["name"]: gate for gate in netlist_instances(text, CLOCK_GATE)}
    edits = []
    for item in args.force_gate:
        name, _, value = item.rpartition("=")
        name = name.lstrip("\\")
        if value not in ("0", "1"):
            kit.fail(f"--force-gate {item}: the value must be 0 or 1")
        if name not in gates:
            kit.fail(f"--force-gate {item}: no {CLOCK_GATE} instance {name} in {args.netlist}")
        start, end = gates[name]["body"]
        body, count = re.subn(r"\.GATE\s*\(\s*(?:\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)", f".GATE(1'b{value})",
                              text[start:end])
        if count != 1:
            kit.fail(f"--force-gate {item}: GATE pin not found once in the instance")
        print(f"forced: {CLOCK_GATE} {name} GATE tied to 1'b{value}, was {gates[name]['pins']['GATE']}")
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text


# Clock gates of a netlist

def clock_gates(text):
    gates = netlist_instances(text, CLOCK_GATE)
    loads, root = clock_loads(text)
    buffer_outputs = {}
    for body in re.findall(r"^\s*sg13g2_buf_\d+\s+(?:\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, normal_net(net)) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)", body))
        if "A" in pins and "X" in pins:
            buffer_outputs.setdefault(root(pins["A"]), []).append(pins["X"])
    table = []
    for gate in gates:
        for pin in ("CLK", "GATE", "GCLK"):
            if pin not in gate["pins"]:
                kit.fail(f"{CLOCK_GATE} {gate['name']} has no {pin} connection")
        gated = root(normal_net(gate["pins"]["GCLK"]))
        cells = loads.get(gated, [])
        # After the clock tree a gate drives one leaf buffer, whose flops are counted.
        for output in buffer_outputs.get(gated, []):
            cells = cells + loads.get(root(output), [])
        flops = [name for cell, name in cells if not cell.endswith("gcp_1")]
        registers = []
        for name in flops:
            register = re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name)
            if register not in registers:
                registers.append(register)
        table.append({"name": gate["name"], "gate": normal_net(gate["pins"]["GATE"]),
                      "clock": normal_net(gate["pins"]["CLK"]), "flops": len(flops),
                      "other": len(cells) - len(flops), "registers": registers})
    return table


def gate_expression(net):
    # an escaped identifier ends at white space
    return net + " " if net.startswith("\\") else net


# Build

def build(out, sources, gates):
    binds = out / "port_trace_bind.sv"
    top = kit.design()["top"]
    lines = ["// Generated by port_trace.py", f"bind {top} port_trace_monitor port_trace (.*);",
             f"bind {top} port_stimulus_monitor port_stimulus (.*);"]
    if gates:
        nets = ", ".join(gate_expression(gate["gate"]) for gate in reversed(gates))
        lines.append(f"bind {top} gate_duty_monitor #(.COUNT({len(gates)})) gate_duty "
                     f"(.core_clk(core_clk), .gate({{{nets}}}));")
    binds.write_text("\n".join(lines) + "\n")

    bench = kit.locked_bench()
    bench_files = [kit.ROOT / name for name in bench["files"]]
    models = kit.liberty_models(out) + kit.sram_models()
    files = bench_files + [MONITOR, binds] + sources + models
    kit.require(files)
    command = ["verilator", "--binary", "--timing", "-j", kit.THREADS, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--assert",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", out / "obj", "-o", "bench"] + files

    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for path in files:
        digest.update(pathlib.Path(path).read_bytes())
    stamp = out / "obj" / "port_trace.stamp"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and (out / "obj" / "bench").is_file():
        print(f"build: up to date in {out / 'obj'}")
        return 0.0
    if (out / "obj").exists():
        shutil.rmtree(out / "obj")
    seconds = kit.run(command, out / "build.log", 7200)
    stamp.write_text(digest.hexdigest())
    print(f"build: Verilator compiled the testbench in {seconds:.0f} s, see {out / 'build.log'}")
    return seconds


def simulate(out, runs):
    folder = out / "runs"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    pending = list(runs)
    active = []
    results = {}
    while pending or active:
        while pending and len(active) < args.jobs:
            entry = pending.pop(0)
            log = folder / f"{entry['name']}.log"
            plusargs = [f"+port_trace={folder / (entry['name'] + '.trace')}",
                        f"+gate_duty={folder / (entry['name'] + '.duty')}"] + entry["plusargs"]
            # The RTL's inputs are what port_trace_sdf.py replays into a timed netlist.
            if not args.netlist:
                plusargs.insert(1, f"+port_stimulus={folder / (entry['name'] + '.stimulus')}")
            handle = open(log, "w")
            handle.write(" ".join([str(out / "obj" / "bench")] + plusargs) + "\n")
            handle.flush()
            process = subprocess.Popen([str(out / "obj" / "bench")] + plusargs, cwd=kit.ROOT,
                                       stdout=handle, stderr=subprocess.STDOUT)
            active.append((entry, process, handle, time.time()))
        time.sleep(0.1)
        for item in list(active):
            entry, process, handle, start = item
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
            results[entry["name"]] = judge_run(folder, entry, status, time.time() - start)
    return results


def judge_run(folder, entry, status, seconds):
    lines = (folder / f"{entry['name']}.log").read_text().splitlines()
    # Verilator's own report lines (starting with "- ") follow the bench's last line
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else ""
    trace = folder / f"{entry['name']}.trace"
    edges = sum(1 for _ in trace.open()) - 1 if trace.is_file() else 0
    errors = [line for line in lines
              if any(word in line for word in ("BENCH FAIL", "%Error", "Assertion failed"))]
    passed = status == 0 and last == "BENCH PASS" and edges > 0 and not errors
    print(f"run {entry['name']:12s} {'PASS' if passed else 'FAIL'}  {seconds:7.1f} s  "
          f"{edges:8d} edges traced  last line: {last!r}" + ("" if status == 0 else f", exit {status}"))
    return passed


# Gate duty

def gate_duty(out, runs, gates, csv):
    totals = [{"cycles": 0, "high": 0, "both": False} for _ in gates]
    chosen = None
    for entry in runs:
        path = out / "runs" / f"{entry['name']}.duty"
        if not path.is_file():
            kit.fail(f"no gate duty from run {entry['name']} ({path})")
        counts = {}
        for line in path.read_text().splitlines():
            index, cycles, high = (int(field) for field in line.split())
            counts[index] = (cycles, high)
        if len(counts) != len(gates):
            kit.fail(f"{path} has {len(counts)} gates, the netlist {len(gates)}")
        for index, (cycles, high) in counts.items():
            totals[index]["cycles"] += cycles
            totals[index]["high"] += high
            totals[index]["both"] |= 0 < high < cycles
        if entry["name"] == args.duty_run:
            chosen = counts
    if chosen is None:
        kit.fail(f"run {args.duty_run} was not simulated, so there is no duty for it")

    rows = []
    for index, gate in enumerate(gates):
        cycles, high = chosen[index]
        total = totals[index]
        rows.append([gate["name"], gate["flops"], cycles, high, f"{high / cycles:.4f}" if cycles else "",
                     total["cycles"], total["high"],
                     f"{total['high'] / total['cycles']:.4f}" if total["cycles"] else "",
                     "yes" if total["both"] else "no", " ".join(gate["registers"])])
    rows.sort(key=lambda row: (-row[1], row[0]))
    header = ["instance", "flops", "cycles", "cycles_high", "duty", "all_runs_cycles",
              "all_runs_cycles_high", "all_runs_duty", "high_and_low_in_a_run", "registers"]
    csv = pathlib.Path(csv)
    csv.parent.mkdir(parents=True, exist_ok=True)
    csv.write_text("\n".join(",".join(str(field) for field in row) for row in [header] + rows) + "\n")
    flops = sum(gate["flops"] for gate in gates)
    stuck = sum(1 for total in totals if not total["both"])
    print(f"gate duty: {len(gates)} clock gates over {flops} flops, run {args.duty_run}, written to {csv}")
    print(f"gate duty: {stuck} gates show GATE at one level only in every run")
    print(f"{'instance':24s} {'flops':>5s} {'duty':>7s}  registers")
    for row in rows[:20]:
        print(f"{row[0]:24s} {row[1]:5d} {row[4]:>7s}  {row[9][:90]}")


# Differences at the pins

REGISTERS = {0x00: "ID", 0x01: "CONTROL", 0x02: "PED_OFFSET", 0x03: "THRESHOLD", 0x04: "STATUS",
             0x05: "CMD_PHASE", 0x06: "FRAMES", 0x07: "BAD_ROWS", 0x08: "EXTRA_ROWS", 0x09: "SHORT_FRAMES",
             0x0A: "TRIGGERS", 0x0B: "MISSES", 0x0C: "OVERRUNS", 0x0D: "CMD_ERRORS", 0x0E: "PED_REJECTS",
             0x0F: "LINK_DISCARDS", 0x10: "SCRATCH", 0x11: "LAST_MEDIAN", 0x12: "BIST_FAIL",
             0x13: "BIST_REFUSALS"}
STIMULUS = ("adc_data", "adc_strobe", "adc_clk", "cmd_in", "core_clk", "rst_n", "test_mode", "scan_en", "bist_en")
BEAT_CYCLES = 20
IDLE = (codec.K28_5, True)
START = (codec.K27_7, True)


def core_period(records):
    times = [when for when, clock, _ in records[:400] if clock == "core_clk"]
    return min(later - earlier for earlier, later in zip(times, times[1:]))


def lane_beats(records, names):
    """Beats of the six lanes as the receiver takes them, decoded at either running disparity.

    lnk_data changes just after the core edge at which lnk_clk rises, so that edge's line holds the
    bit that the receiver samples. Symbols are aligned on the comma of lane 0.
    """
    data, clock = names.index("lnk_data"), names.index("lnk_clk")
    core = [(when, values) for when, name, values in records if name == "core_clk"]
    period = core_period(records)
    beats = []
    shift = [0] * 6
    count = 0
    aligned = False
    previous = None
    for index in range(1, len(core) - 1):
        when, values = core[index]
        if values[clock] != "0" or core[index + 1][1][clock] != "1":
            continue
        # lnk_clk stops under rst_n, and a receiver then aligns again
        if previous is not None and when - previous > 3 * period:
            aligned = False
        previous = when
        try:
            lanes = int(values[data], 16)
        except ValueError:
            aligned = False
            continue
        for lane in range(6):
            shift[lane] = ((shift[lane] << 1) | ((lanes >> lane) & 1)) & 0x3FF
        count += 1
        if shift[0] in (codec.COMMA_NEGATIVE, codec.COMMA_POSITIVE) and (not aligned or count != 10):
            aligned = True
            count = 10
        if count < 10:
            continue
        count = 0
        if not aligned:
            continue
        symbols = []
        for code in shift:
            decoded = codec.DECODE[codec.NEGATIVE].get(code) or codec.DECODE[codec.POSITIVE].get(code)
            symbols.append(decoded[:2] if decoded else None)
        # A bit is on the lanes from just after the edge two before its own, and a line samples
        # just before its time, so the beat covers the lines after that edge up to this one.
        beats.append({"start": core[max(index - 20, 0)][0] + 1, "end": core[index][0] + 1,
                      "codes": tuple(shift), "symbols": tuple(symbols), "frame": None})
    return beats


def beat_kind(beat):
    if None in beat["symbols"]:
        return "raw"
    if all(symbol == IDLE for symbol in beat["symbols"]):
        return "idle"
    if all(symbol == START for symbol in beat["symbols"]):
        return "start"
    return "data"


def lane_frames(beats):
    """Frames as byte sequences from their start beat; one that ends before its length is kept as cut."""
    frames = []
    current = None

    def close(complete):
        nonlocal current
        if current is not None:
            current["complete"] = complete
            frames.append(current)
        current = None

    for beat in beats:
        kind = beat_kind(beat)
        if kind == "start":
            close(False)
            current = {"bytes": [], "length": 0, "start": beat["start"], "end": beat["end"]}
            beat["frame"] = len(frames)
            continue
        if current is None or kind != "data":
            close(False)
            continue
        beat["frame"] = len(frames)
        current["end"] = beat["end"]
        cut = False
        for byte, control in beat["symbols"]:
            if current["length"] and len(current["bytes"]) >= current["length"]:
                break
            if control:
                cut = True
                break
            current["bytes"].append(byte)
            if len(current["bytes"]) == 8:
                header = current["bytes"]
                words = ((header[6] & 1) << 8) | header[7]
                current["length"] = {5: 10 + 8 * words, 6: 10}.get(header[0] >> 4, 0)
                cut = not current["length"]
                if cut:
                    break
        if cut:
            close(False)
        elif current["length"] and len(current["bytes"]) >= current["length"]:
            close(True)
    close(False)

    for frame in frames:
        frame["bytes"] = tuple(frame["bytes"])
        nibble = frame["bytes"][0] >> 4 if frame["bytes"] else None
        frame["kind"] = {5: "data frame", 6: "read-back"}.get(nibble, "frame")
        frame["crc"] = frame["complete"] and codec.crc16(frame["bytes"][:-2]) == \
            frame["bytes"][-2] << 8 | frame["bytes"][-1]
        frame["name"] = frame["kind"]
        if len(frame["bytes"]) >= 4 and nibble == 6:
            address = ((frame["bytes"][0] & 0xF) << 4) | (frame["bytes"][1] >> 4)
            frame["name"] = f"read-back of {REGISTERS.get(address, f'0x{address:02X}')}"
        elif len(frame["bytes"]) >= 3 and nibble == 5:
            number = (frame["bytes"][0] & 0xF) << 12 | frame["bytes"][1] << 4 | frame["bytes"][2] >> 4
            frame["name"] = f"data frame {number}"
    return frames


def pair_frames(frames_a, frames_b):
    """A's and B's frames in pairs: equal frames in order, then within a changed stretch frames of
    one name (register or frame number); the rest stand alone."""
    keys_a = [(frame["bytes"], frame["complete"]) for frame in frames_a]
    keys_b = [(frame["bytes"], frame["complete"]) for frame in frames_b]
    pairs = []
    matcher = difflib.SequenceMatcher(None, keys_a, keys_b, autojunk=False)
    for tag, a_first, a_last, b_first, b_last in matcher.get_opcodes():
        if tag == "equal":
            pairs += [(frames_a[a_first + k], frames_b[b_first + k]) for k in range(a_last - a_first)]
            continue
        left, right = frames_a[a_first:a_last], frames_b[b_first:b_last]
        while left and right:
            if left[0]["name"] == right[0]["name"]:
                pairs.append((left.pop(0), right.pop(0)))
            elif any(frame["name"] == left[0]["name"] for frame in right):
                pairs.append((None, right.pop(0)))
            else:
                pairs.append((left.pop(0), None))
        pairs += [(frame, None) for frame in left] + [(None, frame) for frame in right]
    return pairs


def pair_classes(frame_a, frame_b, period):
    if frame_a is None:
        return {f"{frame_b['kind']} only in B"}
    if frame_b is None:
        return {f"{frame_a['kind']} only in A"}
    classes = set()
    if frame_a["bytes"] != frame_b["bytes"] or frame_a["complete"] != frame_b["complete"]:
        if not (frame_a["complete"] and frame_b["complete"]):
            classes.add(f"{frame_a['kind']} cut elsewhere")
        elif not (frame_a["crc"] and frame_b["crc"]):
            classes.add(f"{frame_a['kind']} with a bad CRC")
        elif frame_a["kind"] == "read-back":
            classes.add(f"{frame_a['name']} value")
        else:
            classes.add(f"{frame_a['kind']} content")
    cycles = round((frame_b["start"] - frame_a["start"]) / period)
    if cycles % BEAT_CYCLES:
        classes.add(f"{frame_a['kind']} off the beat phase")
    elif cycles > 0:
        classes.add(f"{frame_a['kind']} later")
    elif cycles < 0:
        classes.add(f"{frame_a['kind']} earlier")
    return classes


def classify(names, records_a, records_b, table_a, table_b, keys):
    """Class of every differing line, from what the pins show: frames and read-backs decoded from
    the lanes and paired as sequences, and the testbench's stimulus against the first lane difference."""
    period = core_period(records_a)
    beats_a, beats_b = lane_beats(records_a, names), lane_beats(records_b, names)
    frames_a, frames_b = lane_frames(beats_a), lane_frames(beats_b)
    pairs = pair_frames(frames_a, frames_b)
    frame_classes = {}
    objects = collections.Counter()
    shifts = collections.defaultdict(list)
    for frame_a, frame_b in pairs:
        classes = pair_classes(frame_a, frame_b, period)
        for frame, side in ((frame_a, "A"), (frame_b, "B")):
            if frame is not None:
                frame_classes[(side, id(frame))] = classes
        for name in classes:
            objects[name] += 1
            if frame_a is not None and frame_b is not None:
                shifts[name].append(round((frame_b["start"] - frame_a["start"]) / period / BEAT_CYCLES))

    # The testbench reacts only to the chip's outputs, so its stimulus can follow a lane difference.
    data, bist = names.index("lnk_data"), names.index("bist_en")
    lane_times = [key[0] for key in keys
                  if key in table_a and key in table_b and table_a[key][data] != table_b[key][data]]
    first_lane = min(lane_times, default=None)
    stimulus_times = [key[0] for key in keys if key in table_a and key in table_b and
                      any(table_a[key][names.index(port)] != table_b[key][names.index(port)] for port in STIMULUS)]
    # Once the stimulus differs, the lanes and lnk_clk can follow it outside frames (a soft reset or
    # test mode at another time); frames are still compared as sequences.
    first_stimulus = min(stimulus_times, default=None)

    starts = {"A": [beat["start"] for beat in beats_a], "B": [beat["start"] for beat in beats_b]}
    beat_lists = {"A": beats_a, "B": beats_b}
    frame_lists = {"A": frames_a, "B": frames_b}

    def beat_at(side, when):
        number = bisect.bisect_right(starts[side], when) - 1
        if number < 0:
            return None
        beat = beat_lists[side][number]
        return beat if when < beat["end"] else None

    def lane_classes(when, bist):
        classes = set()
        found = {side: beat_at(side, when) for side in "AB"}
        for side, beat in found.items():
            if beat is not None and beat["frame"] is not None:
                classes |= frame_classes.get((side, id(frame_lists[side][beat["frame"]])), set())
        if classes:
            return classes
        beat_a, beat_b = found["A"], found["B"]
        if beat_a is not None and beat_b is not None and beat_a["codes"] != beat_b["codes"] and \
                beat_a["symbols"] == beat_b["symbols"] and None not in beat_a["symbols"]:
            return {"same symbols at the other running disparity"}
        if first_stimulus is not None and when > first_stimulus:
            return {"lanes after the stimulus differs"}
        if beat_a is None or beat_b is None:
            return {"lanes not aligned"}
        if beat_a["codes"] == beat_b["codes"]:
            return {"lanes differ between the receiver's edges"}
        if bist:
            return {"BIST status on the lanes"}
        return {"lanes outside frames"}

    last = {"A": records_a[-1][0], "B": records_b[-1][0]}
    lines = collections.Counter()
    for key in keys:
        values_a, values_b = table_a.get(key), table_b.get(key)
        when = key[0]
        if values_a is None or values_b is None:
            side, other = ("B", "A") if values_a is None else ("A", "B")
            classes = {f"run longer in {side}"} if when > last[other] else {f"edge only in {side}"}
        else:
            classes = set()
            for port, left, right in zip(names, values_a, values_b):
                if left == right:
                    continue
                if port in STIMULUS:
                    after = first_lane is not None and when > first_lane
                    classes.add(f"stimulus {'after' if after else 'before'} the lanes differ")
                elif port == "lnk_data":
                    classes |= lane_classes(when, values_a[bist] == "1" or values_b[bist] == "1")
                elif first_stimulus is not None and when > first_stimulus:
                    classes.add(f"{port} after the stimulus differs")
                else:
                    classes.add(f"{port} changed")
        for name in classes:
            lines[name] += 1
    return lines, objects, shifts


def read_predicted(path):
    """Classes of difference that a design change predicts in each run, each with must or may."""
    path = pathlib.Path(path)
    kit.require([path])
    runs = json.loads(path.read_text()).get("runs")
    if not isinstance(runs, dict):
        kit.fail(f"{path}: no runs")
    predicted = {}
    for run, entry in runs.items():
        if not isinstance(entry, dict) or not entry.get("why") or not isinstance(entry.get("classes"), list):
            kit.fail(f"{path}: run {run} needs a reason (why) and a list of classes")
        predicted[run] = {}
        for item in entry["classes"]:
            if not isinstance(item, dict) or item.get("occurs") not in ("must", "may") or \
                    not item.get("class") or not item.get("why"):
                kit.fail(f"{path}: run {run}: every class needs a name, occurs (must or may) and a reason")
            predicted[run][item["class"]] = item["occurs"]
    return predicted


# Comparison

def read_trace(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        return None, []
    names = lines[0].split()[3:]
    records = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(names) + 2:
            kit.fail(f"{path}:{number}: unreadable line {line!r}")
        records.append((int(fields[0]), fields[1], tuple(fields[2:])))
    # Two clocks can rise in one time step, and the order of their lines is free.
    records.sort(key=lambda record: (record[0], record[1]))
    return names, records


def settled_time(records, names, cycles):
    """Time of the first core_clk edge after rst_n, once low, has been high for the given cycles."""
    reset = names.index("rst_n")
    seen_low = False
    high = 0
    for when, clock, values in records:
        if clock != "core_clk":
            continue
        if values[reset] == "0":
            seen_low = True
            high = 0
        elif seen_low:
            high += 1
            if high > cycles:
                return when
    return None


def compare_run(name, folder_a, folder_b, random_start, predicted, counts):
    paths = [pathlib.Path(folder) / "runs" / f"{name}.trace" for folder in (folder_a, folder_b)]
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"run {name:12s} FAIL  trace missing or empty: {path}")
            return False
    (names_a, records_a), (names_b, records_b) = read_trace(paths[0]), read_trace(paths[1])
    if not records_a or not records_b or names_a != names_b:
        print(f"run {name:12s} FAIL  trace without edges or with other ports: {paths[0]}, {paths[1]}")
        return False

    note = ""
    # A replay that port_trace_sdf.py ended early is compared up to its end.
    ends = [run_end(folder, name) for folder in (folder_a, folder_b)]
    ends = [end for end in ends if end is not None]
    if ends:
        end = min(ends)
        cut_a = sum(1 for record in records_a if record[0] >= end)
        cut_b = sum(1 for record in records_b if record[0] >= end)
        records_a = [record for record in records_a if record[0] < end]
        records_b = [record for record in records_b if record[0] < end]
        if cut_a or cut_b:
            note += f"  (compared up to {end} ps, where the run was ended; {cut_a} and {cut_b} lines after it)"
    if random_start:
        starts = [settled_time(records, names_a, args.settle_cycles) for records in (records_a, records_b)]
        if None in starts:
            print(f"run {name:12s} FAIL  rst_n never low and then high for {args.settle_cycles} cycles")
            return False
        start = max(starts)
        early_a = [record for record in records_a if record[0] < start]
        early_b = [record for record in records_b if record[0] < start]
        early_table = {(when, clock): values for when, clock, values in early_b}
        early_differing = sorted((when, clock) for when, clock, values in early_a
                                 if early_table.get((when, clock)) != values)
        records_a = [record for record in records_a if record[0] >= start]
        records_b = [record for record in records_b if record[0] >= start]
        note += (f"  (random start state: compared from {start} ps, the first core_clk edge after rst_n "
                 f"was high for {args.settle_cycles} cycles after its first low; skipped {len(early_a)} "
                 f"and {len(early_b)} lines, of which {len(early_differing)} differ"
                 + (f", the last at {early_differing[-1][0]} ps)" if early_differing else ")"))

    # A timed netlist starts unknown and its outputs take a few ns to follow the first reset, so its
    # comparison starts at the second core_clk edge that sees rst_n low.
    timed = any(run_timed(folder) for folder in (folder_a, folder_b))
    if timed and not random_start:
        reset = names_a.index("rst_n")
        seen = [when for when, clock, values in records_a if clock == "core_clk" and values[reset] == "0"]
        if len(seen) < 2:
            print(f"run {name:12s} FAIL  rst_n not low at two core_clk edges")
            return False
        start = seen[1]
        early = {side: [record for record in records if record[0] < start]
                 for side, records in (("A", records_a), ("B", records_b))}
        early_table = {(when, clock): values for when, clock, values in early["B"]}
        early_differing = sum(1 for when, clock, values in early["A"] if early_table.get((when, clock)) != values)
        records_a = [record for record in records_a if record[0] >= start]
        records_b = [record for record in records_b if record[0] >= start]
        note += (f"  (timed: compared from {start} ps, the second core_clk edge with rst_n low; skipped "
                 f"{len(early['A'])} and {len(early['B'])} lines, of which {early_differing} differ)")

    # With test_mode high a netlist after scan insertion drives the chains' last flops on lnk_data,
    # which the RTL does not have, so lnk_data is left out of those lines, and only of those.
    mode, data = names_a.index("test_mode"), names_a.index("lnk_data")

    def functional(records):
        kept = [(when, clock, values if values[mode] != "1" else values[:data] + ("-",) + values[data + 1:])
                for when, clock, values in records]
        return kept, sum(1 for _, _, values in records if values[mode] == "1")

    (records_a, masked_a), (records_b, masked_b) = functional(records_a), functional(records_b)
    if masked_a or masked_b:
        note += f"  (lnk_data left out of {masked_a} and {masked_b} lines with test_mode high)"

    # The outputs follow core_clk, and with delays an adc_clk edge can fall inside their clock-to-output
    # time, so a timed trace is judged on them at core_clk edges only.
    if timed:
        outputs = [names_a.index(port) for port in ("lnk_data", "lnk_clk")]

        def untimed(records):
            return [(when, clock, values if clock == "core_clk" else
                     tuple("-" if index in outputs else value for index, value in enumerate(values)))
                    for when, clock, values in records]

        records_a, records_b = untimed(records_a), untimed(records_b)
        note += "  (lnk_data and lnk_clk compared at core_clk edges only)"

    table_a = {(when, clock): values for when, clock, values in records_a}
    table_b = {(when, clock): values for when, clock, values in records_b}
    keys = [key for key, values in table_a.items() if table_b.get(key) != values]
    keys += [key for key in table_b if key not in table_a]
    keys.sort()
    first = None
    if keys:
        when, clock = keys[0]
        if keys[0] not in table_b:
            first = f"{when} ps {clock}: edge only in A"
        elif keys[0] not in table_a:
            first = f"{when} ps {clock}: edge only in B"
        else:
            ports = [f"{port} {left} / {right}" for port, left, right in
                     zip(names_a, table_a[keys[0]], table_b[keys[0]]) if left != right]
            first = f"{when} ps {clock}: " + ", ".join(ports)

    if predicted is None:
        if not keys:
            print(f"run {name:12s} identical, {len(records_a)} lines{note}")
            return True
        print(f"run {name:12s} DIFFERS, {len(keys)} of {max(len(records_a), len(records_b))} lines, "
              f"first at {first} (A / B){note}")
        return False

    expected = predicted.get(name)
    if expected is None:
        print(f"run {name:12s} FAIL  not in the predicted differences")
        return False
    lines, objects, shifts = collections.Counter(), collections.Counter(), {}
    if keys:
        lines, objects, shifts = classify(names_a, records_a, records_b, table_a, table_b, keys)
        print(f"run {name:12s} DIFFERS, {len(keys)} of {max(len(records_a), len(records_b))} lines, "
              f"first at {first} (A / B){note}")
    else:
        print(f"run {name:12s} identical, {len(records_a)} lines{note}")
    counts[name] = lines
    seen = set(lines) | set(objects)
    ok = True
    for label in sorted(seen):
        occurs = expected.get(label)
        beats = sorted(set(shifts.get(label, [])))
        shift = f", moved {beats[0]} to {beats[-1]} beats" if beats and beats != [0] else ""
        verdict = f"predicted ({occurs})" if occurs else "NOT PREDICTED"
        frames = f"{objects[label]:5d} frames" if objects[label] else ""
        print(f"    {label:48s} {frames:12s} {lines[label]:7d} lines{shift:24s} {verdict}")
        ok &= occurs is not None
    for label, occurs in sorted(expected.items()):
        if occurs == "must" and label not in seen:
            print(f"    {label:48s} predicted (must) and not seen")
            ok = False
    if not ok:
        print(f"run {name:12s} FAIL  the differences are not the predicted ones")
    return ok


def run_end(folder, name):
    record = pathlib.Path(folder) / "runs.json"
    return json.loads(record.read_text()).get("end_ps", {}).get(name) if record.is_file() else None


def run_timed(folder):
    record = pathlib.Path(folder) / "runs.json"
    return record.is_file() and json.loads(record.read_text()).get("timed", False)


def bench_results(folder):
    record = folder / "runs.json"
    return json.loads(record.read_text())["runs"] if record.is_file() else {}


def compare(folder_a, folder_b, runs):
    print(f"compare: A = {folder_a}, B = {folder_b}")
    predicted = None
    if args.predicted:
        predicted = read_predicted(args.predicted)
        print(f"compare: predicted differences from {args.predicted}")
        stray = set(predicted) - {entry["name"] for entry in runs}
        if stray and not args.runs:
            kit.fail(f"{args.predicted} names runs that the bench does not have: {', '.join(sorted(stray))}")
    passed = [bench_results(folder) for folder in (folder_a, folder_b)]
    counts = {}
    results = []
    for entry in runs:
        same = compare_run(entry["name"], folder_a, folder_b, entry["random_start"], predicted, counts)
        failed = [side for side, record in zip("AB", passed) if not record.get(entry["name"], False)]
        if failed:
            sides = " and ".join(failed)
            print(f"run {entry['name']:12s} FAIL  the testbench run is not recorded as passed in {sides}")
        results.append(same and not failed)
    same = sum(results)
    if predicted is None:
        print(f"compare: {same} of {len(runs)} runs identical")
        return same == len(runs)

    labels = sorted({label for lines in counts.values() for label in lines})
    if labels:
        print("differing lines by class and run")
        print(f"    {'class':48s} " + " ".join(f"{entry['name'][:10]:>10s}" for entry in runs))
        for label in labels:
            print(f"    {label:48s} " + " ".join(f"{counts.get(entry['name'], {}).get(label, 0):10d}"
                                                  for entry in runs))
    print(f"compare: {same} of {len(runs)} runs as predicted")
    return same == len(runs)


# Main

os.sched_setaffinity(0, cpu_list(args.cpus))
runs = runs_of_design()
if args.runs:
    unknown = set(args.runs) - {entry["name"] for entry in runs}
    if unknown:
        kit.fail(f"no run named {', '.join(sorted(unknown))} in design.json")
    runs = [entry for entry in runs if entry["name"] in args.runs]

if args.predicted and not (args.compare or args.reference):
    kit.fail("--predicted judges a comparison; give --compare or --reference with it")
if args.compare:
    if args.rtl or args.rtl_commit or args.netlist:
        kit.fail("--compare judges two finished folders; give no design with it")
    ok = compare(*(pathlib.Path(folder).resolve() for folder in args.compare), runs)
    if not ok:
        kit.fail("the port traces are not as predicted" if args.predicted else "the port traces differ")
    print("PASS: PORT_TRACE compare")
    sys.exit(0)

if not (args.rtl or args.rtl_commit or args.netlist):
    kit.fail("give a design (--rtl, --rtl-commit or --netlist) or --compare")
if (args.force_gate or args.gate_duty) and not args.netlist:
    kit.fail("--force-gate and --gate-duty need --netlist")
label = args.label or (kit.rtl_label() if args.rtl else f"rtl_{args.rtl_commit}" if args.rtl_commit
                       else pathlib.Path(args.netlist).stem + ("_forced" if args.force_gate else ""))
out = (kit.BUILD / "port_trace" / label).resolve()
out.mkdir(parents=True, exist_ok=True)
description = args.netlist or (f"RTL of {args.rtl_commit}" if args.rtl_commit else
                               "working tree RTL" if kit.rtl_label() == "rtl" else f"RTL of {kit.DESIGN}")
print(f"design: {description}, build folder {out}, CPUs {args.cpus}")

started = time.time()
sources, text, ports = design_sources(out)
if sorted(ports) != sorted(PORTS):
    kit.fail(f"the ports of {kit.design()['top']} ({', '.join(ports)}) are not the monitor's")
gates = []
if args.netlist:
    gates = clock_gates(text)
    flops = sum(gate["flops"] for gate in gates)
    print(f"netlist: {len(gates)} {CLOCK_GATE} instances driving {flops} flops")
    if args.gate_duty and not gates:
        kit.fail(f"--gate-duty: the netlist has no {CLOCK_GATE}")
build(out, sources, gates if args.gate_duty else [])
simulate_started = time.time()
results = simulate(out, runs)
print(f"runs: {sum(results.values())} of {len(runs)} passed in {time.time() - simulate_started:.0f} s "
      f"({args.jobs} at a time); total {time.time() - started:.0f} s")
design_digest = hashlib.sha256(b"".join(pathlib.Path(path).read_bytes() for path in sources)).hexdigest()
(out / "runs.json").write_text(json.dumps({"design": str(args.netlist or args.rtl_commit or kit.rtl_label()),
                                           "sha256": design_digest, "force_gate": args.force_gate,
                                           "runs": results}, indent=1) + "\n")
print(f"design sources: sha256 {design_digest[:16]}")
if args.gate_duty:
    gate_duty(out, runs, gates, args.gate_duty)
failed = [name for name, passed in results.items() if not passed]
if args.reference:
    if not compare(pathlib.Path(args.reference).resolve(), out, runs):
        failed.append("compare")
if failed:
    kit.fail(f"{', '.join(failed)} did not pass")
print("PASS: PORT_TRACE")
