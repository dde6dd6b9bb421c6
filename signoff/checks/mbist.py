#!/usr/bin/env python3
"""Memory BIST from the pins in Icarus Verilog, on the RTL or on a gate netlist.

Without --netlist the RTL is simulated (as translated by kit.translate_rtl) with the kit's
cell models; a netlist gets cell models built from the kit Liberty, or the kit's own timing
models when --sdf gives its routed delays. Both use the kit's SRAM models unless --sram-models
names another folder. Exit status 0 is PASS, anything else FAIL.
"""
import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402
import scan_shift_sdf  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", help="gate netlist of dhp_chip; RTL when left out")
parser.add_argument("--design", default="design.json",
                    help="design file, relative to the project folder, whose RTL is simulated "
                         "without --netlist (default: design.json)")
parser.add_argument("--sram-models", help="folder with the SRAM models (default: the kit's)")
parser.add_argument("--sdf", help="SDF of the netlist, as scan_shift_sdf.py writes it")
parser.add_argument("--delay", choices=["min", "typ", "max"], default="max",
                    help="SDF value to annotate: max at the slow corner, min at the fast one")
parser.add_argument("--expected", default="01", help="done and fail after the test, lnk_data[1:0]")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", help=f"build folder (default: {kit.BUILD}/mbist/rtl, NETLIST or NETLIST_SDF)")
args = parser.parse_args()
kit.use_design(kit.ROOT / args.design)

label = pathlib.Path(args.netlist).stem if args.netlist else kit.rtl_label()
if args.sdf:
    label += f"_{pathlib.Path(args.sdf).stem}"
out = pathlib.Path(args.out or kit.BUILD / "mbist" / label).resolve()
out.mkdir(parents=True, exist_ok=True)
options = []
plusargs = [f"+seed={args.seed}", f"+expected={args.expected}"]
if args.sdf and not args.netlist:
    kit.fail("--sdf needs --netlist")
if args.sdf:
    kit.require([args.netlist, args.sdf])
    design, sdf = scan_shift_sdf.icarus_copies(args.netlist, args.sdf, out)
    cells = scan_shift_sdf.timing_cell_models(out)
    options = ["-gspecify", "-ginterconnect", f"-T{args.delay}"]
    plusargs.append(f"+sdf={sdf}")
elif args.netlist:
    design = pathlib.Path(args.netlist).resolve()
    kit.require([design])
    cells = kit.liberty_models(out)
else:
    design = kit.translate_rtl(out)
    cells = kit.cell_models()

sources = [kit.CHECKS / "mbist_tb.sv", design] + cells + kit.sram_models(args.sram_models)
kit.require(sources)
image = out / "mbist.vvp"
compile_time = kit.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL"] + options +
                       ["-s", "mbist_tb", "-o", image] + sources, out / "compile.log", 900)
run_time = kit.run(["vvp", "-n", image] + plusargs, out / "run.log", 4 * 3600 if args.sdf else 3600)
print(f"{design}: compiled in {compile_time:.0f} s, simulated in {run_time:.0f} s")
if args.sdf:
    errors, warnings = scan_shift_sdf.annotation_errors(out / "run.log")
    print(f"{args.sdf}: {errors} SDF errors, {warnings} SDF warnings in annotation")
    if errors:
        kit.fail(f"the SDF was not fully annotated, see {out / 'run.log'}")
kit.verdict(out / "run.log", "MBIST")
