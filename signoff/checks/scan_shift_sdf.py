#!/usr/bin/env python3
"""Routed SDF of the final netlist at one corner, and the copies that Icarus Verilog can annotate.

As a script it writes the SDF with OpenSTA (scan_shift_sdf.tcl) from the netlist and the
corner's SPEF. scan_shift.py and mbist.py then call icarus_copies() for their own runs.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402

# Liberty views of each corner: standard cells, pads and SRAMs
# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}


def corner_libs(corner):
    cells, pads, srams = CORNERS[corner]
    platform = kit.env_path("FLOW_HOME") / "platforms/ihp-sg13g2/lib"
    ref = kit.kit_ref()
    return [platform / f"sg13g2_stdcell_{cells}.lib",
            ref / f"sg13g2_io/lib/sg13g2_io_{pads}.lib"] + \
        [ref / f"sg13g2_sram/lib/{macro}_{srams}.lib" for macro in kit.design()["macros"]]


def write_sdf(netlist, spef, corner, sdf):
    libs = corner_libs(corner)
    kit.require(libs + [netlist, spef])

    # Sign-off keeps a copy of the database that it extracted next to its parasitics folder.
    extracted = spef.parent.parent / "layout/final.odb"
    database = netlist.with_suffix(".odb")
    if extracted.is_file() and database.is_file() and \
            subprocess.run(["cmp", "-s", str(extracted), str(database)]).returncode != 0:
        kit.fail(f"{spef} was extracted from another layout than {database}")
    sdf.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SDF_NETLIST=str(netlist), SDF_SPEF=str(spef), SDF_OUT=str(sdf),
               SDF_LIBS=" ".join(str(lib) for lib in libs))
    log = sdf.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                 str(kit.CHECKS / "scan_shift_sdf.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env)
    text = log.read_text()
    if result.returncode != 0 or "SDF written" not in text or re.search(r"^(Error|Warning)", text, re.M):
        print(text[-3000:])
        kit.fail(f"sta did not write {sdf} cleanly, see {log}")


def plain_name(name, taken):
    """A legal Verilog name for an escaped one, unique among the netlist's names."""
    plain = re.sub(r"\W", "_", name)
    if not re.match(r"[A-Za-z_]", plain):
        plain = "n_" + plain
    candidate = plain
    suffix = 0
    while candidate in taken:
        suffix += 1
        candidate = f"{plain}_{suffix}"
    taken.add(candidate)
    return candidate


def icarus_copies(netlist, sdf, out_dir):
    """Writes the netlist and its SDF with every escaped name made plain, for Icarus.

    Icarus splits an SDF port path at every dot, escaped or not, so the flat netlist's names
    with dots and brackets could take no interconnect delay. The copy also leaves out what
    Icarus cannot place or parse:
    - interconnects from a top-level port to its pad (0.2 to 0.3 ns of board-side wire),
    - interconnects from tie cells, which never switch,
    - conditional paths, each of which OpenSTA also writes without its condition,
    - timing checks, which Icarus does not evaluate,
    - the SRAMs' paths to single output bits, so the SRAM models keep their own 1 ns.
    """
    text = pathlib.Path(netlist).read_text()
    escaped = sorted(set(re.findall(r"\\(\S+)", text)))
    taken = set(re.findall(r"\b[A-Za-z_]\w*\b", text))
    names = {name: plain_name(name, taken) for name in escaped}
    plain_netlist = out_dir / "netlist_icarus.v"
    plain_netlist.write_text(re.sub(r"\\(\S+)", lambda match: names[match.group(1)], text))

    def path(token):
        bit = ""
        match = re.search(r"(?<!\\)(\[\d+\])$", token)
        if match:
            token, bit = token[:match.start()], match.group(1)
        parts = [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)/", token)]
        return "/".join(names.get(part, part) for part in parts) + bit

    lines = []
    skipped = 0
    skipped_paths = 0
    depth = 0
    for line in pathlib.Path(sdf).read_text().splitlines():
        stripped = line.strip()
        if depth > 0:
            depth += stripped.count("(") - stripped.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK") or stripped.startswith("(COND"):
            depth = stripped.count("(") - stripped.count(")")
            continue
        if re.match(r"\(IOPATH \S+ \S+\[", stripped):
            skipped_paths += 1
            continue
        match = re.match(r"(\s*\(INTERCONNECT) (\S+) (\S+) (.*)$", line)
        if match:
            if "/" not in match.group(2) or "/" not in match.group(3) or \
                    re.search(r"/L_(HI|LO)$", match.group(2)):
                skipped += 1
                continue
            line = f"{match.group(1)} {path(match.group(2))} {path(match.group(3))} {match.group(4)}"
        match = re.match(r"(\s*\(INSTANCE) (\S+)\)$", line)
        if match:
            line = f"{match.group(1)} {path(match.group(2))})"
        lines.append(line)
    # A cell left without a path would be an empty ABSOLUTE block, which Icarus rejects.
    kept = []
    cell = []
    depth = 0
    for line in lines:
        if not cell and line.strip() != "(CELL":
            kept.append(line)
            continue
        cell.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 0:
            if any("(IOPATH" in part or "(INTERCONNECT" in part for part in cell):
                kept.extend(cell)
            cell = []
    plain_sdf = out_dir / (pathlib.Path(sdf).stem + "_icarus.sdf")
    plain_sdf.write_text("\n".join(kept) + "\n")
    print(f"{sdf}: {len(names)} escaped names made plain, {skipped} port and tie interconnects "
          f"and {skipped_paths} SRAM output paths left out")
    return plain_netlist, plain_sdf


def timing_cell_models(out_dir):
    """The kit's cell models with their flops' clock-to-output paths made unconditional.

    Icarus does not support ifnone on an edge-sensitive path and drops it, which leaves a flop
    without a clock-to-output delay whenever SCE is low. Each flop's SDF gives the ifnone path
    and the SCE path the same values, so one unconditional path loses nothing.
    """
    kit_cells = kit.cell_models()
    kit.require(kit_cells)
    text = kit_cells[0].read_text()
    pattern = r"\bifnone(\s*\((?:posedge|negedge)\b)"
    if not re.search(pattern, text):
        kit.fail(f"no edge-sensitive ifnone path in {kit_cells[0]}; the model has changed")
    cells = out_dir / "sg13g2_stdcell_icarus.v"
    cells.write_text(f"// Generated by signoff/checks/scan_shift_sdf.py from {kit_cells[0]}\n" +
                     re.sub(pattern, r"\1", text))
    return [cells] + kit_cells[1:]


def annotation_errors(log):
    """SDF lines that Icarus could not annotate, as counted from its messages."""
    text = pathlib.Path(log).read_text()
    errors = len(re.findall(r"^(SDF ERROR|VPI error)", text, re.M))
    return errors, len(re.findall(r"^SDF WARNING", text, re.M))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("sdf")
    args = parser.parse_args()
    write_sdf(pathlib.Path(args.netlist).resolve(), pathlib.Path(args.spef).resolve(), args.corner,
              pathlib.Path(args.sdf).resolve())
    print(f"PASS: SDF {args.sdf}")
