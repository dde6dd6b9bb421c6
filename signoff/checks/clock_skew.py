#!/usr/bin/env python3
# Core clock insertion delay and skew at every clk_core sink, per corner and mode, on the routed database.
import argparse
import collections
import concurrent.futures
import statistics
import time
from pathlib import Path

import kit

# Skew bound over the core tree (every clk_core sink of func mode), in every mode at every corner
SKEW_BOUND_NS = 0.5

CLOCK = "clk_core"
MODES = ("func", "bist", "shift")
# The SRAMs have their fast view at -55 C only.
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
# In shift mode clk_core also reaches the receiver and link domains through their clock muxes.
GROUPS = {CLOCK: "core", "clk_adc": "receiver", "clk_link": "link"}
# The link clock divider is fed about 1 ns ahead of the core tree, so that the link flops behind
# it arrive with the core flops. It belongs to the link tree and is reported on its own.
DIVIDER = "u_core.u_link.divider_q"

# One corner, the three modes as scenes of one session. The sinks are the register clock
# pins and the macros' clock pins. Each gets the late arrival of clk_core at its active edge,
# so the skew is the spread of the tree and not the derate between early and late.
SESSION = r"""
read_db $odb
foreach lib $libs { read_liberty $lib }
# The scenes find these parasitics by the name given here. Read without a name they would
# go to a default scene, and the scenes below would time without wires.
if {$spef != ""} {
  read_spef -name $spef $spef
}

# Modes
# read_sdc -mode leaves a new mode as the command mode, and set_mode does not switch back to
# one already defined, so each mode is propagated right after it is read and its clocks are
# taken from its scene below.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}
foreach mode $modes {
  if {$spef != ""} {
    define_scene $mode -mode $mode -liberty $libs -spef $spef
  } else {
    define_scene $mode -mode $mode -liberty $libs
  }
}
# A placed database without extracted wires gets the flow's wire model.
if {$spef == ""} {
  source $rc_model
  set_wire_model_$rc_corner
  estimate_parasitics -placement
}
# latency summary for the log
report_clock_latency

set out [open $table w]

# clock edges of each mode
foreach mode $modes {
  foreach clock [sta::get_scene_clocks [get_scenes $mode]] {
    if {[get_name $clock] == $clock_name} {
      if {![$clock is_propagated]} {
        error "$clock_name is not propagated in mode $mode"
      }
      lassign [$clock waveform] rise fall
      puts $out "clock\t$mode\t[expr {$rise * 1e9}]\t[expr {$fall * 1e9}]"
    }
  }
}

# register and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list register $pin]
}
foreach cell [get_cells -hierarchical -quiet -filter "is_memory" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property [$pin liberty_port] is_clock]} {
      dict set sinks [get_full_name $pin] [list macro $pin]
    }
  }
}

# The active edge is the one that the pin's setup and hold checks refer to, so a latch
# counts at its closing edge. A pin without checks falls back to its launching arcs.
proc active_edges {pin} {
  set checks {}
  set launches {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      foreach arc [$edge timing_arcs] {
        if {$role in {setup hold}} {
          lappend checks [$arc from_edge_name]
        } elseif {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          lappend launches [$arc from_edge_name]
        }
      }
    }
    $edges finish
  }
  if {$checks != {}} {
    return [lsort -unique $checks]
  }
  return [lsort -unique $launches]
}

# Arrivals by clock, from the tags of the late paths at the pin. A tag reads
# "index scene rf+min/max clock edge (clock prop) ...", and data tags are skipped.
dict for {name entry} $sinks {
  lassign $entry kind pin
  set edges [active_edges $pin]
  puts $out "sink\t$name\t$kind\t$edges"
  foreach rf $edges {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) [\^v]max (.*)$} $tag -> scene rest]} {
          puts $out "unparsed\t$name\t$tag"
          continue
        }
        if {[regexp {^(\S+) ([\^v]) \(clock (\w+)\)} $rest -> clock edge kind]} {
          puts $out "arrival\t$scene\t$name\t$rf\t$clock\t$edge\t$kind\t[expr {[$path arrival] * 1e9}]"
        }
      }
      $paths finish
    }
  }
}
close $out
"""


def run_corner(corner, odb, spef, libs, out):
    table, log, script = out / f"{corner}.tsv", out / f"{corner}.log", out / f"{corner}.tcl"
    settings = dict(odb=odb, spef=spef or "", rc_model=kit.ROOT / "flow/rc_calibrated.tcl", rc_corner=corner.split("_")[0],
                    libs=" ".join(str(lib) for lib in libs), sdc_dir=kit.ROOT / "constraints",
                    modes=" ".join(MODES), clock_name=CLOCK, table=table)
    script.write_text("".join(f"set {name} {{{value}}}\n" for name, value in settings.items()) + SESSION)
    table.unlink(missing_ok=True)
    kit.run(["openroad", "-no_init", "-threads", kit.THREADS, "-exit", script], log, 3600)
    errors = [line for line in log.read_text().splitlines() if line.startswith("[ERROR")]
    if errors or not table.is_file():
        kit.fail(f"the {corner} session reported {errors[0] if errors else 'no table'}, see {log}")
    return table.read_text().splitlines()


def parse(corner, lines):
    edges, sinks, arrivals = {}, {}, collections.defaultdict(dict)
    clock_seen = collections.defaultdict(set)
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                edges[fields[1]] = {"^": float(fields[2]), "v": float(fields[3])}
            elif fields[0] == "sink" and len(fields) == 4:
                sinks[fields[1]] = (fields[2], fields[3].split())
            elif fields[0] == "arrival" and len(fields) == 8:
                mode, name, _, clock, edge, kind, arrival = fields[1:]
                if mode not in MODES:
                    continue
                clock_seen[mode, name].add(clock)
                if clock != CLOCK:
                    continue
                if kind != "prop":
                    kit.fail(f"{CLOCK} is not propagated at {name} in {mode} at {corner}")
                delay = float(arrival) - edges[mode][edge]
                arrivals[mode][name] = max(delay, arrivals[mode].get(name, delay))
            else:
                raise ValueError
        except (ValueError, KeyError):
            kit.fail(f"{corner} table line {number} unreadable: {line}")
    for mode in MODES:
        if mode not in edges:
            kit.fail(f"no {CLOCK} edges for {mode} at {corner}")
    if not any(kind == "macro" for kind, _ in sinks.values()):
        kit.fail(f"no macro clock pin found at {corner}")
    for name, (kind, active) in sinks.items():
        if not active:
            kit.fail(f"{kind} clock pin {name} has no timing check or launching arc at {corner}")
    return arrivals, clock_seen


def summary(corner, mode, group, delays, bounded):
    latency = [delay for delay, _ in delays]
    earliest, latest = min(delays), max(delays)
    skew = latest[0] - earliest[0]
    over = bounded and skew > SKEW_BOUND_NS
    return dict(corner=corner, mode=mode, group=group, count=len(delays), low=earliest[0],
                mean=statistics.mean(latency), high=latest[0], skew=skew, bounded=bounded,
                earliest=earliest[1], latest=latest[1], over=over)


parser = argparse.ArgumentParser(description="clk_core insertion delay and skew on the routed database")
parser.add_argument("--odb", default=kit.ROOT / "build/dhp/final.odb", type=Path, help="routed database")
parser.add_argument("--signoff-dir", default=kit.ROOT / "build/signoff/dhp", type=Path,
                    help="sign-off output folder with parasitics/CORNER.spef")
parser.add_argument("--out", type=Path, help=f"build folder (default: {kit.BUILD}/clock_skew)")
parser.add_argument("--estimate", action="store_true",
                    help="a placed database: the flow's wire model in place of extracted parasitics")
parser.add_argument("--jobs", default=1, type=int, help="corners run side by side")
args = parser.parse_args()
out = (args.out or kit.BUILD / "clock_skew").resolve()
out.mkdir(parents=True, exist_ok=True)

odb = args.odb.resolve()
platform = kit.env_path("FLOW_HOME") / "platforms/ihp-sg13g2/lib"
reference = kit.kit_ref()
inputs = {}
for corner, (cells, pads, macros) in CORNERS.items():
    libs = [platform / f"{cells}.lib", reference / f"sg13g2_io/lib/{pads}.lib"] + \
        [reference / f"sg13g2_sram/lib/{macro}_{macros}.lib" for macro in kit.design()["macros"]]
    spef = None if args.estimate else args.signoff_dir.resolve() / "parasitics" / f"{corner}.spef"
    kit.require([odb] + ([] if args.estimate else [spef]) + libs + [kit.ROOT / f"constraints/{mode}.sdc" for mode in MODES])
    inputs[corner] = (spef, libs)

started = time.time()
with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
    sessions = {corner: pool.submit(run_corner, corner, odb, spef, libs, out)
                for corner, (spef, libs) in inputs.items()}
    results = {corner: session.result() for corner, session in sessions.items()}

rows = []
for corner, lines in results.items():
    arrivals, clock_seen = parse(corner, lines)
    core = set(arrivals["func"])
    for mode in MODES:
        reached = arrivals[mode]
        if not reached:
            kit.fail(f"no {CLOCK} sink in {mode} at {corner}")
        # A clock gate that the timer cannot pass in a mode leaves its flops without clk_core.
        missing = sorted(core - set(reached))
        if missing:
            kit.fail(f"{len(missing)} sinks of the core tree get no {CLOCK} in {mode} at {corner}, "
                     f"for example {missing[0]}")
        groups = collections.defaultdict(list)
        for name, delay in reached.items():
            if name.replace("\\", "").startswith(DIVIDER):
                groups["divider"].append((delay, name))
            elif name in core:
                groups["core"].append((delay, name))
            else:
                func_clocks = clock_seen.get(("func", name), set())
                group = GROUPS.get(min(func_clocks), "other") if len(func_clocks) == 1 else "other"
                groups[group].append((delay, name))
        if not groups["core"]:
            kit.fail(f"no sink of the core tree reached in {mode} at {corner}")
        for group in ("core", "divider", "receiver", "link", "other"):
            if groups[group]:
                rows.append(summary(corner, mode, group, groups[group], group == "core"))

header = (f"{'corner':<16} {'mode':<5} {'group':<8} {'sinks':>5} {'min ns':>7} {'mean ns':>7} {'max ns':>7} "
          f"{'skew ns':>7} {'bound':>5}  earliest and latest sink")
table = [header]
for row in rows:
    bound = f"{SKEW_BOUND_NS:5.3f}" if row["bounded"] else "    -"
    table.append(f"{row['corner']:<16} {row['mode']:<5} {row['group']:<8} {row['count']:5d} {row['low']:7.3f} "
                 f"{row['mean']:7.3f} {row['high']:7.3f} {row['skew']:7.3f} {bound}  {row['earliest']}  "
                 f"{row['latest']}" + ("  OVER" if row["over"] else ""))
source = "the flow's wire model" if args.estimate else f"parasitics of {args.signoff_dir}"
table.append(f"{odb}, {source}, late arrivals of {CLOCK} at the active edge, "
             f"one session per corner, {time.time() - started:.0f} s")
(out / "clock_skew.txt").write_text("\n".join(table) + "\n")
print("\n".join(table))
print(f"table in {out / 'clock_skew.txt'}")

failures = [row for row in rows if row["over"]]
for row in rows:
    if row["bounded"]:
        verdict = "FAIL" if row["over"] else "PASS"
        print(f"{verdict}: {CLOCK} core tree skew {row['skew']:.3f} ns (at most {SKEW_BOUND_NS:.3f}) in "
              f"{row['mode']} at {row['corner']}, {row['earliest']} to {row['latest']}")
if failures:
    kit.fail(f"{len(failures)} of {sum(row['bounded'] for row in rows)} corner and mode pairs over the "
             f"{SKEW_BOUND_NS:.3f} ns skew bound")
print("PASS: core clock skew")
