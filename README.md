# Waikato-DHP

Waikato-DHP is the data handling chip of a pixel-detector module in IHP
SG13G2. It reads one ADC companion chip over a 32-bit DDR bus, subtracts a
pedestal from every pixel, removes each row's common mode, keeps the hits above
threshold in a ring of about two frames, and sends triggered frames over six
8b/10b links. Configuration, pedestal uploads and triggers arrive on one
command lane. The core runs at 120 MHz with ten SRAM macros, inside its own
pad ring with seal ring and fill (die 4240 x 1811 um, core 3529 x 1100 um).

![layout](doc/images/layout.png)

The routed layout of run `s3` (supply wiring hidden; seal ring and fill are
in the GDS only), made by `flow/picture.tcl`.

**The design is not signed off.** The last full sign-off (run `s3`) ended in
`SIGNOFF FAIL`; its misses are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/runs.rst`: `s3` is the full sign-off of
the RTL at commit `f73e42e` with the flow at `8c8de9e`, recorded in
`runs/signoff.csv`; the bench figures are from the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row slot | at most 76 core cycles | 76 (`bench_row_cycles`, ADC at 19.75 ns) | bench `rate`, `s3` |
| Common-mode latency | median within 48 cycles of the row's last word | 38 cycles, asserted on every row | every bench run |
| Peak workload | no miss, no overrun | 0 misses, 0 overruns | bench `peak` |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0 in every mode | -2.10 ns, 130 endpoints in the pedestal unit | `s3` |
| Hold, slow and fast corners, 50 ps | slack >= 0 | -0.38 ns (shift), -0.17 ns (func) | `s3` |
| ADC, command and link port budgets | 4 ns, 12 ns, 7.5 ns | in the constraints; `sdc` and port skew pass | `s3` |
| Utilization | 52% at RTL freeze | 52.0% on the floorplan with scan flops, 57.1% as placed | `s3` |
| Static IR drop | 2% per rail at 1.25 x peak power | 0.77% (`VDD`), 0.75% (`VSS`) | `s3`, `doc/power.rst` |
| Current density | under 70% of the LEF limit at 1.25 x peak power | at most 39.9% (Metal1 rails) | `s3`, `doc/power.rst` |
| Size | about 31,000 cells | 28,640 logic cells synthesized, 43,702 placed | `s3` |
| DRC, LVS | clean | LVS clean; DRC 6 rules (two density windows, pad strap slits, n-well notches) | `s3` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
reference model, the RTL, the bench with twelve runs, coverage and mutants,
the constraints of the three modes, and the flow from synthesis to a GDS with
pad ring, seal ring and fill. In run `s3` sign-off passes 25 checks, among
them bench, gate-level simulation, equivalence, RTL comparison, structure,
crossings, placement, routing, antennas, grid, power, IR drop, LVS and the
constraint checks, and the own checks pass: reset from an unknown state on
RTL and netlist, scan shift of the six chains, memory BIST on the final
netlist, current density, TopMetal2 spacing, utilization and port skew.

Open, each in `signoff/pending` with its figure: setup in the pedestal unit
(the flow's wire model reads far lighter than the sign-off extraction), hold
on the FIFO's macro inputs and on the ADC inputs in shift mode, slew and
capacitance at a few pins, clock slew at two pins, and six DRC rules. There
is no ECO stage yet. `runs/r08-third-pass.rst` gives the causes and the next
steps.

## Tools and commands

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `signoff run signoff/dhp.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with its checks, the floorplan and scan
chain check (`flow/check_floorplan.py`) and `signoff run --early` on the placed
database.

`make gds` builds the layout into `build/dhp/`, each stage from the database of
the one before. `make signoff` builds it, runs the sign-off command on it and
then every own check in `signoff/checks/`, and fails if any of them fails. It
takes about an hour and a half on 12 cores.
