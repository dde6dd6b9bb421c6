"""Kit models, design sources and tool runs shared by the project's own checks"""
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECKS = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "own"
THREADS = "4"


def env_path(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return pathlib.Path(value)


DESIGN = ROOT / "design.json"


def use_design(path):
    """Takes the design sources from another design file, such as build/eco/design.json.

    Its paths are relative to the project folder, as in the project's own design.json.
    """
    global DESIGN
    DESIGN = pathlib.Path(path).resolve()
    require([DESIGN])


def design():
    return json.loads(DESIGN.read_text())


def rtl_label():
    """Build folder name of an RTL run: rtl for design.json, rtl_eco for build/eco/design.json."""
    return "rtl" if DESIGN == ROOT / "design.json" else f"rtl_{DESIGN.parent.name}"


def locked_bench():
    """The top-level testbench of the project's own design.json, which a patched copy must not change."""
    return json.loads((ROOT / "design.json").read_text())["bench"]


def rtl_files():
    return [ROOT / name for name in design()["files"]]


def kit_ref():
    return env_path("PDK_ROOT") / "ihp-sg13g2" / "libs.ref"


def cell_models():
    ref = kit_ref()
    return [ref / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
            ref / "sg13g2_stdcell/verilog/sg13g2_udp.v",
            ref / "sg13g2_io/verilog/sg13g2_io.v"]


def sram_models(folder=None):
    folder = pathlib.Path(folder) if folder else kit_ref() / "sg13g2_sram/verilog"
    files = [folder / f"{macro}.v" for macro in design()["macros"]]
    return files + [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                    folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def liberty_files():
    platform = env_path("FLOW_HOME") / "platforms/ihp-sg13g2/lib"
    sram = kit_ref() / "sg13g2_sram/lib"
    return [platform / "sg13g2_stdcell_typ_1p20V_25C.lib",
            platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib"] + \
        [sram / f"{macro}_typ_1p20V_25C.lib" for macro in design()["macros"]]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def require(paths):
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")


def run(command, log, timeout):
    """Runs a tool into its log; a non-zero exit or a time-out ends the check as failed."""
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        print(pathlib.Path(log).read_text()[-3000:])
        fail(f"{pathlib.Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.time() - start


def translate_rtl(out_dir):
    """Writes the RTL as Yosys reads it (read_slang, proc) as plain Verilog for Icarus.

    Icarus 13 rejects a few legal constructs of the RTL (an indexed select into a packed
    two-dimensional array, an enum-typed conditional), so it simulates this translation.
    Assertions are removed; the kit cells stay instances for the kit's own models.
    """
    require(rtl_files() + liberty_files())
    output = out_dir / "dhp_chip_rtl.v"
    script = out_dir / "translate.ys"
    lines = [f"read_liberty -lib {lib}" for lib in liberty_files()]
    lines += [f"read_slang {' '.join(str(f) for f in rtl_files())} --top {design()['top']}",
              f"hierarchy -top {design()['top']}",
              "proc",
              "chformal -remove",
              "bwmuxmap",
              "demuxmap",
              "opt_clean",
              f"write_verilog -noattr {output}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", script], out_dir / "translate.log", 600)
    return output


def liberty_models(out_dir):
    """Cell and pad models that Yosys builds from the kit Liberty (flops as nonblocking processes).

    The pads' inputs are plain inputs here, which Verilator needs where a netlist joins a pad
    straight to a top-level input.
    """
    output = out_dir / "sg13g2_liberty_cells.v"
    libs = liberty_files()[:2]
    require(libs)
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {output}"],
        out_dir / "liberty_cells.log", 300)
    return [output, CHECKS / "sg13g2_clock_gate_models.v"]


def verdict(log, tag):
    """PASS only when the simulation printed its PASS line and no error."""
    text = pathlib.Path(log).read_text()
    lines = [line for line in text.splitlines() if line.startswith(tag)]
    for line in lines:
        print(line)
    if any(" error" in line or "FAIL" in line for line in lines) or f"{tag} PASS" not in text:
        fail(f"{tag} did not pass, see {log}")
    print(f"PASS: {tag}")
