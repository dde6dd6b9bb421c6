#!/usr/bin/env python3
# Clock arrival at the port registers of each clock, against the mean of all its registers, at the slow and fast corners.
# Usage: python3 signoff/checks/port_skew.py [CTS_ODB]   (default build/dhp/7_cts.odb)
import collections
import os
import statistics
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SDC = ROOT / "constraints/func.sdc"
SHARE = 0.02
LEAST_NS = 0.300
CLOCKS = ("clk_core", "clk_adc", "clk_link")
PORT_GROUPS = {
    "adc_data adc_strobe": ("in", "adc_data[*] adc_strobe"),
    "cmd_in": ("in", "cmd_in"),
    "rst_n bist_en": ("in", "rst_n bist_en"),
    "lnk_data": ("out", "lnk_data[*]"),
}
# The SRAMs have their fast view at -55 C only.
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Clock arrival at every register that captures a timed path, from the capture clock's own path
SESSION = r"""
read_db $::env(SKEW_ODB)
foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set out [open $::env(SKEW_TABLE) w]

proc arrival {end} {
  set clock [$end target_clk]
  set period [$clock period]
  set latency [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]
  # The capture edge can lie cycles later (multicycle, divided clock), so the latency is taken
  # within half a period of the edge.
  set latency [expr {$latency - round($latency / $period) * $period}]
  return [list [get_name $clock] [expr {$latency * 1e9}] [expr {$period * 1e9}]]
}

foreach end [find_timing_paths -to [all_registers -data_pins] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [[$end target_clk_path] pin]
  puts $out "register\t[get_full_name [get_cells -of_objects $pin]]\t[join [arrival $end] \t]"
}
foreach {group direction ports} $::env(SKEW_GROUPS) {
  if {$direction == "in"} {
    set ends [find_timing_paths -from [get_ports $ports] -to [all_registers -data_pins] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      puts $out "port\t$group\t[get_full_name [get_cells -of_objects [[$end target_clk_path] pin]]]"
    }
  } else {
    # every launching register of each output, not only the worst
    set ends [find_timing_paths -to [get_ports $ports] -group_path_count 1000000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint]
    foreach end $ends {
      puts $out "port\t$group\t[get_full_name [get_cells -of_objects [get_property $end startpoint]]]"
    }
  }
}
close $out
"""


odb = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/dhp/7_cts.odb")
if not odb.is_file():
    fail(f"missing input {odb} (the clock tree is not built yet)")
for name in ("FLOW_HOME", "PDK_ROOT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

rows, failures, started = [], 0, time.time()
for corner, (cells, pads, suffix) in CORNERS.items():
    libs = [platform / f"{cells}.lib", platform / f"{pads}.lib"] + [sram / f"{macro}_{suffix}.lib" for macro in MACROS]
    for path in libs + [SDC]:
        if not path.is_file():
            fail(f"missing input {path}")
    with tempfile.TemporaryDirectory() as folder:
        script, table = Path(folder) / "skew.tcl", Path(folder) / "skew.tsv"
        script.write_text(SESSION)
        groups = " ".join(f"{{{name}}} {direction} {{{ports}}}" for name, (direction, ports) in PORT_GROUPS.items())
        environment = dict(os.environ, SKEW_ODB=str(odb), SKEW_SDC=str(SDC), SKEW_TABLE=str(table),
                           SKEW_LIBS=" ".join(str(lib) for lib in libs), SKEW_GROUPS=groups)
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], env=environment,
                                cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        if result.returncode != 0 or not table.is_file():
            print(result.stdout[-3000:])
            fail(f"the {corner} corner session failed")
        lines = table.read_text().splitlines()

    arrivals, periods, members = {}, {}, collections.defaultdict(set)
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 5:
            try:
                arrivals[fields[1]] = (fields[2], float(fields[3]))
                periods[fields[2]] = float(fields[4])
            except ValueError:
                fail(f"{corner} table line {number} unreadable: {line}")
        elif fields[0] == "port" and len(fields) == 3:
            members[fields[1]].add(fields[2])
        else:
            fail(f"{corner} table line {number} unreadable: {line}")
    by_clock = collections.defaultdict(list)
    for clock, latency in arrivals.values():
        by_clock[clock].append(latency)
    for clock in CLOCKS:
        if not by_clock.get(clock):
            fail(f"no register of {clock} at the {corner} corner")

    # Each port group against the mean of all registers of its clock
    for group, (direction, _) in PORT_GROUPS.items():
        if not members.get(group):
            fail(f"no register behind {group} at the {corner} corner")
        split = collections.defaultdict(list)
        for inst in members[group]:
            if inst not in arrivals:
                fail(f"{inst} behind {group} has no clock arrival at the {corner} corner")
            split[arrivals[inst][0]].append((arrivals[inst][1], inst))
        for clock, entries in sorted(split.items()):
            mean = statistics.mean(by_clock[clock])
            bar = max(SHARE * periods[clock], LEAST_NS)
            latencies = [latency for latency, _ in entries]
            worst, inst = max((abs(latency - mean), inst) for latency, inst in entries)
            over = worst > bar
            failures += over
            rows.append((corner, clock, group, direction, len(entries), min(latencies), max(latencies),
                         statistics.mean(latencies), mean, worst, bar, inst, over))

print(f"{'corner':<6} {'clock':<9} {'ports':<20} {'dir':<3} {'regs':>5} {'min ns':>7} {'max ns':>7} {'spread':>7} "
      f"{'mean':>7} {'clock mean':>10} {'worst off':>9} {'bar':>6}")
for corner, clock, group, direction, count, low, high, group_mean, mean, worst, bar, inst, over in rows:
    print(f"{corner:<6} {clock:<9} {group:<20} {direction:<3} {count:5d} {low:7.3f} {high:7.3f} {high - low:7.3f} "
          f"{group_mean:7.3f} {mean:10.3f} {worst:9.3f} {bar:6.3f}" + (f"  OVER at {inst}" if over else ""))
print(f"{odb.name}, func constraints, propagated clocks, one session per corner, {time.time() - started:.0f} s")
print(f"bar: {SHARE:.0%} of the period or {LEAST_NS * 1000:.0f} ps, whichever is larger; clock mean over all its registers")
if failures:
    fail(f"{failures} port groups with a register off its clock's mean arrival by more than the bar")
print("PASS: port register skew")
