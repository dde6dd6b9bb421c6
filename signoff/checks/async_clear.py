#!/usr/bin/env python3
# Timing of the asynchronous clears that clocked logic asserts, on the routed database.
import argparse
import collections
import concurrent.futures
import json
import re
import time
from pathlib import Path

import kit

MODES = ("func", "bist")
# The SRAMs have their fast view at -55 C only.
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
# setup is judged at slow and hold at fast; the other side of each corner is reported too
JUDGED = {("slow_1p08V_125C", "max"), ("fast_1p32V_m40C", "min")}

# The BIST hold's clear of the functional units, which the specification needs settled before
# the next core edge. Its endpoints are listed here, so that the check fails when it times none.
HOLD_SOURCE = "u_core.u_mbist.bist_active"
HOLD_ENDPOINTS = [r"u_core\.u_regs\.link_discards\[\d+\]", r"u_core\.u_cmd\.state_q",
                  r"u_core\.u_regs\.rb_data\[\d+\]", r"u_core\.u_link\.symbol_q|u_lane\.symbol_q"]
# The SRAM wrappers' input registers, which the clear must reach and the case must block
WRAPPER_INPUTS = [rf"u_core\.u_ped\.u_bank_{bank}\.(men|wen|ren|addr|wdata)_q" for bank in range(4)] + \
    [rf"u_core\.{unit}\.(wr_en|wr_addr|wr_data|rd_en|rd_addr)_q"
     for unit in (r"u_cm\.u_rowbuf", r"u_frame\.u_ring", r"u_frame\.u_fifo")]
MACRO = re.compile(r"\.u_macro(_\d)?$")

# The units stay held until F+2, and F is H+2 at the earliest, so every capture from H+1 to
# H+4 sees units_reset high. The clear must have settled everywhere for the capture at H+5.
HOLD_GATED_CYCLES = 4

# The lanes' clear from hold_q reaches the pads only through the serializers, while stop_link_q
# forces every lane low: hold_q rises at a core edge E, stop_q can fall at E+2 at the earliest and
# stop_link_q at the clk_link edge of E+3, so the serializers must be clear by then.
LANE_SOURCE = "u_core.u_link.hold_q"
LANE_PORTS = r"lnk_data\[\d\]"
LANE_MASK_CYCLES = 3
CORE_PERIOD_NS = 8.333
SETUP_UNCERTAINTY_NS = 0.25

# The gate of the registers that the hold does not clear, held at 1 for the hold's paths
CASE_CELLS = "u_core.u_mbist.units_reset*"

# Synchronizer first stages take any arrival, since they are built for one.
SYNCHRONIZER = re.compile(r"\.u_\w+_sync\.meta(\[\d+\])?\$|\.u_rst_\w+\.meta\$")
# A reset synchronizer's output flop falls only through its own clear.
SYNC_OUTPUT = re.compile(r"\.u_rst_\w+\.held\$")
# Every source is a clk_core register, and clk_adc is asynchronous to it.
ASYNCHRONOUS = {"clk_adc"}

SESSION = r"""
read_db $odb
foreach lib $libs { read_liberty $lib }
if {$spef != ""} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# A placed database without extracted wires gets the flow's wire model.
if {$spef == ""} {
  source $rc_model
  set_wire_model_$rc_corner
  estimate_parasitics -placement
}
foreach file $extra { source $file }
set out [open $table w]

proc name {object} { return [get_full_name $object] }
proc outputs {cell} { return [get_pins -of_objects $cell -filter "direction == output"] }
proc owner {pin} { return [expr {[$pin is_top_level_port] ? "" : [name [$pin instance]]}] }

# clear and preset pins: register inputs with a set or clear arc in their Liberty
proc is_clear {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] == "Reg Set/Clr"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}
set clears {}
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[is_clear $pin]} {
      dict set clears [name $pin] $pin
      puts $out "clear_pin\t[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    }
  }
}

# registers that drive a clear through gates alone
foreach start [get_fanin -to [dict values $clears] -startpoints_only -flat] {
  if {[dict exists $clears [name $start]]} {
    continue
  }
  if {[$start is_top_level_port]} {
    puts $out "port_source\t[name $start]"
    continue
  }
  puts $out "register_source\t[owner $start]"
}
puts $out "period\t[expr {[[lindex [get_clocks clk_core] 0] period] * 1e9}]"
flush $out

# first clears and cleared registers of each source
proc clears_after {pins} {
  global clears
  set found {}
  foreach end [get_fanout -from $pins -endpoints_only -flat] {
    if {[dict exists $clears [name $end]]} {
      lappend found $end
    }
  }
  return $found
}

array set first {}
array set cleared {}
foreach source $sources {
  set cell [get_cells $source]
  set first($source) [clears_after [outputs $cell]]
  set cleared($source) {}
  foreach pin $first($source) {
    set flop [$pin instance]
    dict set cleared($source) [name $flop] 1
    foreach inner [clears_after [outputs $flop]] {
      dict set cleared($source) [owner $inner] 1
    }
  }
  puts $out "first\t$source\t[join [lmap pin $first($source) {name $pin}] { }]"
  puts $out "cleared\t$source\t[dict size $cleared($source)]"
  foreach flop [dict keys $cleared($source)] {
    puts $out "cleared_register\t$source\t$flop"
  }
}

# registers behind each clock gate, through buffers and inverters
proc gated {gate} {
  set found {}
  set pending [outputs $gate]
  while {$pending != {}} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [$load instance]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_slgcp_* $master]} {
        lappend pending {*}[outputs $cell]
      } else {
        lappend found [name $cell]
      }
    }
  }
  return $found
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*" *] {
  puts $out "gate\t[name $gate]\t[join [gated $gate] { }]"
}
flush $out

# paths through the clears, preset and clear arcs enabled
proc time_source {source tag} {
  global first out
  set clock_pin [get_pins -of_objects [get_cells $source] -filter "name == CLK"]
  foreach delay {max min} {
    set ends [find_timing_paths -from $clock_pin -through $first($source) -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach end $ends {
      set pin [$end pin]
      set target [$end target_clk]
      set clock [expr {$target == "NULL" ? "" : [get_name $target]}]
      puts $out "$tag\t$source\t$delay\t[name $pin]\t[owner $pin]\t$clock\t[expr {[$end slack] * 1e9}]"
    }
  }
  flush $out
}

# every endpoint that the clears reach, timed or not
proc reach_source {source} {
  global first clears out
  set reached {}
  foreach pin $first($source) {
    foreach end [get_fanout -from [outputs [$pin instance]] -endpoints_only -flat] {
      if {![dict exists $clears [name $end]]} {
        dict set reached [name $end] $end
      }
    }
  }
  # Antenna diodes load the nets and time nothing.
  set diodes 0
  dict for {pin_name pin} $reached {
    if {![$pin is_top_level_port] && [string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} {
      incr diodes
      continue
    }
    puts $out "reached\t$source\t$pin_name\t[owner $pin]"
  }
  puts $out "diodes\t$source\t$diodes"
  flush $out
}

sta::set_preset_clr_arcs_enabled 1
foreach source $sources {
  if {$first($source) != {} && $source != $hold_source} {
    time_source $source end
    reach_source $source
  }
}

# The BIST hold's clear is timed twice, as built and with units_reset at 1. That register loads
# with bist_hold at the hold's first edge and stays high until the units leave reset, so every
# path that the clear starts meets it at 1.
if {[info exists first($hold_source)] && $first($hold_source) != {}} {
  time_source $hold_source free
  reach_source $hold_source
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $case_cells] -filter "direction == output"] {
    set value [dict get {Q 1 Q_N 0} [get_property $pin lib_pin_name]]
    set_case_analysis $value $pin
    puts $out "case\t[name $pin]=$value"
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*" *] {
    set enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == GATE"]]
    set test [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == SCE"]]
    puts $out "gate_enable\t[name $gate]\t$enable$test"
  }
  time_source $hold_source end
}

# clears of the lanes: the whole path to each pad, with the arrival at every pin
foreach port [get_ports -quiet $lane_ports] {
  if {[info exists first($lane_source)] && $first($lane_source) != {}} {
    set file $json_dir/[regsub -all {[^A-Za-z0-9_]} [name $port] _].json
    set clock_pin [get_pins -of_objects [get_cells $lane_source] -filter "name == CLK"]
    report_checks -from $clock_pin -through $first($lane_source) -to $port -path_delay max -format json > $file
    puts $out "lane_json\t[name $port]\t$file"
  }
}
puts $out "done"
close $out
"""


def session(corner, mode, args, out):
    cells, pads, macros = CORNERS[corner]
    platform = kit.env_path("FLOW_HOME") / "platforms/ihp-sg13g2/lib"
    reference = kit.kit_ref()
    libs = [platform / f"{cells}.lib", reference / f"sg13g2_io/lib/{pads}.lib"] + \
        [reference / f"sg13g2_sram/lib/{macro}_{macros}.lib" for macro in kit.design()["macros"]]
    spef = None if args.estimate else args.signoff_dir.resolve() / "parasitics" / f"{corner}.spef"
    sdc = kit.ROOT / f"constraints/{mode}.sdc"
    kit.require([args.odb, sdc] + ([] if args.estimate else [spef]) + libs + args.extra)
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    table, log, script = folder / "paths.tsv", folder / "session.log", folder / "session.tcl"
    sources = sorted(args.sources)
    settings = dict(odb=args.odb.resolve(), spef=spef or "", sdc=sdc, rc_model=kit.ROOT / "flow/rc_calibrated.tcl",
                    rc_corner=corner.split("_")[0], libs=" ".join(str(lib) for lib in libs),
                    extra=" ".join(str(Path(file).resolve()) for file in args.extra), table=table,
                    sources=" ".join(f"{{{name}}}" for name in sources), lane_source=args.lane_cell or "",
                    hold_source=args.hold_cell or "", case_cells=CASE_CELLS,
                    lane_ports="lnk_data[*]", json_dir=folder)
    script.write_text("".join(f"set {key} {{{value}}}\n" for key, value in settings.items()) + SESSION)
    table.unlink(missing_ok=True)
    for stale in folder.glob("*.json"):
        stale.unlink()
    kit.run(["openroad", "-no_init", "-threads", kit.THREADS, "-exit", script], log, 3600)
    errors = [line for line in log.read_text().splitlines() if line.startswith("[ERROR")]
    if errors:
        kit.fail(f"the {mode} session at {corner} reported {errors[0]}, see {log}")
    lines = table.read_text().splitlines() if table.is_file() else []
    if not lines or lines[-1] != "done":
        kit.fail(f"the {mode} session at {corner} wrote no complete table, see {log}")
    return lines[:-1]


def parse(corner, mode, lines):
    data = dict(clear_pins=set(), ports=set(), registers=set(), first={}, cleared=collections.defaultdict(set),
                cleared_count={}, gates={}, ends=[], free=[], reached=collections.defaultdict(dict), lanes={},
                period=None, case=[], enables={}, diodes={})
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "clear_pin" and len(fields) == 2:
                data["clear_pins"].add(fields[1])
            elif kind == "port_source" and len(fields) == 2:
                data["ports"].add(fields[1])
            elif kind == "register_source" and len(fields) == 2:
                data["registers"].add(fields[1])
            elif kind == "period" and len(fields) == 2:
                data["period"] = float(fields[1])
            elif kind == "first" and len(fields) == 3:
                data["first"][fields[1]] = fields[2].split()
            elif kind == "cleared" and len(fields) == 3:
                data["cleared_count"][fields[1]] = int(fields[2])
            elif kind == "cleared_register" and len(fields) == 3:
                data["cleared"][fields[1]].add(fields[2])
            elif kind == "gate" and len(fields) == 3:
                data["gates"][fields[1]] = set(fields[2].split())
            elif kind in ("end", "free") and len(fields) == 7:
                source, delay, pin, owner, clock, slack = fields[1:]
                data["ends" if kind == "end" else "free"].append(
                    dict(source=source, delay=delay, pin=pin, owner=owner, clock=clock, slack=float(slack)))
            elif kind == "case" and len(fields) == 2:
                data["case"].append(fields[1])
            elif kind == "gate_enable" and len(fields) == 3:
                data["enables"][fields[1]] = fields[2]
            elif kind == "diodes" and len(fields) == 3:
                data["diodes"][fields[1]] = int(fields[2])
            elif kind == "reached" and len(fields) == 4:
                data["reached"][fields[1]][fields[2]] = fields[3]
            elif kind == "lane_json" and len(fields) == 3:
                data["lanes"][fields[1]] = Path(fields[2])
            else:
                raise ValueError
        except ValueError:
            kit.fail(f"{mode} at {corner}: table line {number} unreadable: {line}")
    if data["period"] is None:
        kit.fail(f"{mode} at {corner}: no clk_core period in the table")
    return data


def cell_name(register):
    """Register instance name without the synthesis suffix, as the RTL names it."""
    return register.split("$")[0].replace("\\", "")


def classify(end, data, lane_source, stopped):
    source = end["source"]
    owner = end["owner"]
    if end["clock"] in ASYNCHRONOUS:
        return "asynchronous"
    if not owner:
        if source == lane_source and re.fullmatch(LANE_PORTS, end["pin"]):
            return "lane"
        return "timed"
    if MACRO.search(owner):
        return "macro"
    if owner in data["cleared"][source]:
        return "cleared"
    if owner in data["gates"] and data["gates"][owner] and data["gates"][owner] <= data["cleared"][source]:
        return "gate"
    if SYNCHRONIZER.search(owner):
        return "synchronizer"
    if re.search(r"/(SCD|SCE)$", end["pin"]) or owner.startswith("scan_lockup_"):
        return "scan"
    if owner in stopped:
        return "stopped"
    return "timed"


def lane_arrivals(path):
    """Arrival at the serializer output, from the launching edge, for one pad's worst path."""
    report = json.loads(path.read_text())
    checks = report.get("checks", [])
    if len(checks) != 1:
        kit.fail(f"{path} holds {len(checks)} paths, one expected")
    check = checks[0]
    launch = check["source_clock_path"][0]["arrival"]
    pins = check["source_path"]
    last_clear = max((index for index, pin in enumerate(pins) if pin["pin"].endswith("/RESET_B")), default=None)
    if last_clear is None or last_clear + 1 >= len(pins):
        kit.fail(f"{path} passes no clear pin")
    serializer = pins[last_clear + 1]
    if not serializer["pin"].startswith(pins[last_clear]["pin"].rsplit("/", 1)[0] + "/"):
        kit.fail(f"{path}: the pin after {pins[last_clear]['pin']} is {serializer['pin']}")
    return serializer["pin"], (serializer["arrival"] - launch) * 1e9


parser = argparse.ArgumentParser(description="timing through the clears that clocked logic asserts")
parser.add_argument("--odb", default=kit.ROOT / "build/dhp/final.odb", type=Path, help="routed database")
parser.add_argument("--signoff-dir", default=kit.ROOT / "build/signoff/dhp", type=Path,
                    help="sign-off output folder with parasitics/CORNER.spef")
parser.add_argument("--out", type=Path, help=f"build folder (default: {kit.BUILD}/async_clear)")
parser.add_argument("--extra", action="append", default=[], type=Path,
                    help="Tcl read after the constraints in every session (a bad input for the check)")
parser.add_argument("--estimate", action="store_true",
                    help="a placed database: the flow's wire model in place of extracted parasitics")
parser.add_argument("--jobs", default=4, type=int, help="sessions side by side")
args = parser.parse_args()
out = (args.out or kit.BUILD / "async_clear").resolve()
out.mkdir(parents=True, exist_ok=True)
started = time.time()

# The first pass finds the sources, the second times them.
args.sources, args.lane_cell, args.hold_cell = [], None, None
discovery = parse("slow_1p08V_125C", "func", session("slow_1p08V_125C", "func", args, out / "discovery"))
sources = sorted(register for register in discovery["registers"] if not SYNC_OUTPUT.search(register))
if not any(cell_name(source) == HOLD_SOURCE for source in sources):
    kit.fail(f"no register source {HOLD_SOURCE} among {sources}")
args.sources = sources
args.lane_cell = next((source for source in sources if cell_name(source) == LANE_SOURCE), None)
args.hold_cell = next(source for source in sources if cell_name(source) == HOLD_SOURCE)
if args.lane_cell is None:
    kit.fail(f"no register source {LANE_SOURCE} among {sources}")

with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
    runs = {(mode, corner): pool.submit(session, corner, mode, args, out) for mode in MODES for corner in CORNERS}
    results = {key: parse(key[1], key[0], run.result()) for key, run in runs.items()}

report, failures = [], []
report.append(f"clear and preset pins: {', '.join(sorted(discovery['clear_pins']))}")
report.append(f"ports that drive clears: {', '.join(sorted(discovery['ports']))} (asynchronous inputs)")
report.append(f"reset synchronizer outputs that drive clears: "
              f"{', '.join(sorted(cell_name(r) for r in discovery['registers'] if SYNC_OUTPUT.search(r)))}")
report.append(f"clocked sources of clears: {', '.join(cell_name(source) for source in sources)}")
summary = {}
for (mode, corner), data in sorted(results.items()):
    # registers whose clock gate is held off by the case
    stopped = set()
    for gate, enable in data["enables"].items():
        if enable == "00":
            stopped |= data["gates"].get(gate, set())
    for source in sources:
        first = data["first"].get(source, [])
        is_hold = source == args.hold_cell
        ends = [end for end in data["ends"] if end["source"] == source]
        free = [end for end in data["free"] if end["source"] == source]
        classes = collections.Counter()
        timed = collections.defaultdict(list)
        for end in ends:
            kind = classify(end, data, args.lane_cell, stopped if is_hold else set())
            classes[kind, end["delay"]] += 1
            if kind == "timed":
                timed[end["delay"]].append(end)
        # A path that the case removes no longer depends on when the clear arrives.
        timed_pins = {(end["pin"], end["delay"]) for end in ends}
        for end in free:
            if (end["pin"], end["delay"]) not in timed_pins:
                kind = classify(end, data, args.lane_cell, stopped)
                classes["blocked" if kind == "timed" else kind, end["delay"]] += 1
        # Every endpoint that the clears reach must be accounted for.
        seen = {end["pin"] for end in ends + free}
        for pin, owner in data["reached"][source].items():
            if pin in seen:
                continue
            probe = dict(source=source, pin=pin, owner=owner, delay="max", clock="", slack=0.0)
            kind = classify(probe, data, args.lane_cell, stopped if is_hold else set())
            if kind == "timed":
                failures.append(f"{mode} at {corner}: {pin} is reached from {cell_name(source)} through its "
                                f"clears and has no timed path")
            classes[kind, "untimed"] += 1
        if data["diodes"].get(source):
            classes["diode", "untimed"] = data["diodes"][source]
        case = f", case {' '.join(data['case'])}" if is_hold and data["case"] else ""
        line = (f"{mode:<5} {corner:<16} {cell_name(source):<28} clears {len(first):2d}, "
                f"cleared registers {data['cleared_count'].get(source, 0):5d}{case}; endpoints by class: "
                + ", ".join(f"{kind} {delay} {count}" for (kind, delay), count in sorted(classes.items())))
        report.append(line)
        for delay, side in (("max", "setup"), ("min", "hold")):
            worst = sorted(timed[delay], key=lambda end: end["slack"])
            if not worst:
                report.append(f"    {side:<5} no timed endpoint")
                continue
            judged = (corner, delay) in JUDGED
            summary[mode, corner, source, side] = worst[0]["slack"]
            for end in worst[:5]:
                report.append(f"    {side:<5} {end['slack']:+8.3f} ns  {end['pin']}  ({end['clock']})")
            negative = [end for end in worst if end["slack"] < 0]
            if negative and judged:
                failures.append(f"{mode} at {corner}: {len(negative)} {side} endpoints after the clears of "
                                f"{cell_name(source)} are negative, worst {negative[0]['slack']:+.3f} ns at "
                                f"{negative[0]['pin']}")
        # The hold's clear must reach the registers that the specification names, and no macro pin.
        if is_hold:
            names = [end["pin"] for end in free if end["delay"] == "max"]
            for pattern in HOLD_ENDPOINTS + WRAPPER_INPUTS:
                if not any(re.search(pattern, name) for name in names):
                    failures.append(f"{mode} at {corner}: the hold's clear reaches no endpoint matching {pattern}")
            macro_ends = [end for end in ends + free if end["delay"] == "max"
                          and classify(end, data, args.lane_cell, stopped) == "macro"]
            if macro_ends:
                worst = min(macro_ends, key=lambda end: end["slack"])
                report.append(f"    macro pins reached: {len({end['pin'] for end in macro_ends})}, worst setup "
                              f"{worst['slack']:+.3f} ns at {worst['pin']}")
                failures.append(f"{mode} at {corner}: the hold's clear reaches the macro pin {worst['pin']}")
            for pattern in WRAPPER_INPUTS:
                if any(re.search(pattern, end["pin"]) for end in ends
                       if classify(end, data, args.lane_cell, stopped) == "timed"):
                    failures.append(f"{mode} at {corner}: {pattern} still depends on the clear under the case")
            # The clear must have settled for the first capture that units_reset no longer covers.
            settled = [end for end in free if end["delay"] == "max"
                       and classify(end, data, args.lane_cell, stopped) in ("cleared", "gate", "stopped", "timed")]
            if settled:
                worst = min(settled, key=lambda end: end["slack"])
                margin = worst["slack"] + HOLD_GATED_CYCLES * data["period"]
                summary[mode, corner, source, "settle"] = margin
                report.append(f"    settle {margin:+8.3f} ns  before H+{HOLD_GATED_CYCLES + 1}: {worst['pin']}")
                if margin < 0 and corner == "slow_1p08V_125C":
                    failures.append(f"{mode} at {corner}: the hold's clear settles at {worst['pin']} "
                                    f"{-margin:.3f} ns after the capture at H+{HOLD_GATED_CYCLES + 1}")
            # At H itself units_reset is still low, so hold is judged on the paths as built.
            early = [end for end in free if end["delay"] == "min"
                     and classify(end, data, args.lane_cell, stopped) in ("stopped", "timed")]
            if early:
                worst = min(early, key=lambda end: end["slack"])
                summary[mode, corner, source, "hold"] = min(worst["slack"],
                                                            summary.get((mode, corner, source, "hold"), 1e9))
                report.append(f"    hold at H {worst['slack']:+8.3f} ns  {worst['pin']}")
                if worst["slack"] < 0 and corner == "fast_1p32V_m40C":
                    failures.append(f"{mode} at {corner}: hold {worst['slack']:+.3f} ns at H on {worst['pin']}")
    # lanes at slow: the serializers must be clear before stop_link_q can let them through
    if corner == "slow_1p08V_125C":
        if len(data["lanes"]) != 6:
            failures.append(f"{mode} at {corner}: {len(data['lanes'])} lane reports, six expected")
        required = LANE_MASK_CYCLES * data["period"] - SETUP_UNCERTAINTY_NS
        margins = []
        for port, path in sorted(data["lanes"].items()):
            serializer, arrival = lane_arrivals(path)
            margins.append((required - arrival, port, serializer, arrival))
        if margins:
            margin, port, serializer, arrival = min(margins)
            summary[mode, corner, "lanes", "mask"] = margin
            report.append(f"{mode:<5} {corner:<16} lanes: serializers clear {arrival:.3f} ns after the core edge "
                          f"at worst ({serializer}, {port}), required by {required:.3f} ns, margin {margin:+.3f} ns")
            if margin < 0:
                failures.append(f"{mode} at {corner}: the clear of {serializer} arrives {arrival:.3f} ns after "
                                f"the core edge, after the lanes' mask ends at {required:.3f} ns")

setup = [value for (mode, corner, source, side), value in summary.items()
         if side == "setup" and corner == "slow_1p08V_125C"]
hold = [value for (mode, corner, source, side), value in summary.items()
        if side == "hold" and corner == "fast_1p32V_m40C"]
mask = [value for (mode, corner, source, side), value in summary.items() if side == "mask"]
settle = [value for (mode, corner, source, side), value in summary.items()
          if side == "settle" and corner == "slow_1p08V_125C"]
if not mask:
    failures.append("no lane mask figure")
worst_setup = f"{min(setup):+.3f} ns" if setup else "none timed"
worst_hold = f"{min(hold):+.3f} ns" if hold else "none timed"
if not settle:
    failures.append("no settling figure for the hold's clear")
report.append(f"worst setup at slow {worst_setup}, worst hold at fast {worst_hold}, "
              f"hold's clear settled {min(settle):+.3f} ns before H+{HOLD_GATED_CYCLES + 1} at slow, "
              f"lane mask margin {min(mask):+.3f} ns" if mask and settle else "no lane mask or settling figure")
wires = "the flow's wire model" if args.estimate else f"parasitics of {args.signoff_dir}"
report.append(f"{args.odb}, {wires}, extra inputs {[str(f) for f in args.extra]}, "
              f"{time.time() - started:.0f} s")
(out / "async_clear.txt").write_text("\n".join(report + [f"FAIL: {line}" for line in failures]) + "\n")
print("\n".join(report))
print(f"report in {out / 'async_clear.txt'}")
if failures:
    for line in failures:
        print(f"FAIL: {line}")
    kit.fail(f"{len(failures)} findings on the clears that clocked logic asserts")
print("PASS: timing through the asynchronous clears")
