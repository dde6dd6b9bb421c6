#!/usr/bin/env python3
"""Four-state reset check in Icarus Verilog: no link output is X or Z once rst_n has acted.

Without --netlist the RTL is simulated (as translated by kit.translate_rtl), with a netlist the
kit's Verilog cell models. Exit status 0 is PASS, anything else FAIL.
"""
import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", help="gate netlist of dhp_chip; RTL when left out")
parser.add_argument("--design", default="design.json",
                    help="design file, relative to the project folder, whose RTL is simulated "
                         "without --netlist (default: design.json)")
parser.add_argument("--sram-models", help="folder with the SRAM models (default: the kit's)")
parser.add_argument("--out", help=f"build folder (default: {kit.BUILD}/reset_xcheck/rtl or /NETLIST)")
parser.add_argument("--plusargs", nargs="*", default=[], help="e.g. +cmd_constant=0 +adc_phase_ns=7")
args = parser.parse_args()
kit.use_design(kit.ROOT / args.design)

label = pathlib.Path(args.netlist).stem if args.netlist else kit.rtl_label()
out = pathlib.Path(args.out or kit.BUILD / "reset_xcheck" / label).resolve()
out.mkdir(parents=True, exist_ok=True)
if args.netlist:
    design = pathlib.Path(args.netlist).resolve()
    kit.require([design])
else:
    design = kit.translate_rtl(out)

sources = [kit.CHECKS / "reset_xcheck_tb.sv", design] + kit.cell_models() + kit.sram_models(args.sram_models)
kit.require(sources)
image = out / "reset_xcheck.vvp"
compile_time = kit.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
                        "-s", "reset_xcheck_tb", "-o", image] + sources, out / "compile.log", 900)
run_time = kit.run(["vvp", "-n", image] + args.plusargs, out / "run.log", 900)
print(f"{design}: compiled in {compile_time:.0f} s, simulated in {run_time:.0f} s")
kit.verdict(out / "run.log", "RESET_XCHECK")
