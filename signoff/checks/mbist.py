#!/usr/bin/env python3
"""Memory BIST from the pins in Icarus Verilog, on the RTL or on a gate netlist.

Without --netlist the RTL is simulated (as translated by kit.translate_rtl) with the kit's
cell models; a netlist gets cell models built from the kit Liberty. Both use the kit's SRAM
models unless --sram-models names another folder. Exit status 0 is PASS, anything else FAIL.
"""
import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", help="gate netlist of dhp_chip; RTL when left out")
parser.add_argument("--sram-models", help="folder with the SRAM models (default: the kit's)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", help=f"build folder (default: {kit.BUILD}/mbist/rtl or /NETLIST)")
args = parser.parse_args()

label = pathlib.Path(args.netlist).stem if args.netlist else "rtl"
out = pathlib.Path(args.out or kit.BUILD / "mbist" / label).resolve()
out.mkdir(parents=True, exist_ok=True)
if args.netlist:
    design = pathlib.Path(args.netlist).resolve()
    kit.require([design])
    cells = kit.liberty_models(out)
else:
    design = kit.translate_rtl(out)
    cells = kit.cell_models()

sources = [kit.CHECKS / "mbist_tb.sv", design] + cells + kit.sram_models(args.sram_models)
kit.require(sources)
image = out / "mbist.vvp"
compile_time = kit.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
                        "-s", "mbist_tb", "-o", image] + sources, out / "compile.log", 900)
run_time = kit.run(["vvp", "-n", image, f"+seed={args.seed}"], out / "run.log", 3600)
print(f"{design}: compiled in {compile_time:.0f} s, simulated in {run_time:.0f} s")
kit.verdict(out / "run.log", "MBIST")
