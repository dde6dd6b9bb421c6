# Waikato-DHP

Waikato-DHP is the data handling chip of a pixel-detector module in IHP
SG13G2. It reads one ADC companion chip over a 32-bit DDR bus, subtracts a
pedestal from every pixel, removes each row's common mode, keeps the hits above
threshold in a ring of about two frames, and sends triggered frames over six
8b/10b links. Configuration, pedestal uploads and triggers arrive on one
command lane. The core runs at 120 MHz with ten SRAM macros, inside its own
pad ring with seal ring and fill (die 4240 x 1807 um).

![layout](doc/images/layout.png)

The routed layout of run `s2` (supply wiring hidden), made by
`flow/picture.tcl`.

**The design is not signed off.** The last full sign-off (run `s2`) ended in
`SIGNOFF FAIL`; its misses are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/runs.rst`; `s2` is the full sign-off of
the flow at commit `b05f05c`, the bench figures are from commit `f73e42e`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row slot | at most 76 core cycles | 76 (`bench_row_cycles`, ADC at 19.75 ns) | bench `rate`, `s2` |
| Common-mode latency | median within 48 cycles of the row's last word | 38 cycles, asserted on every row | every bench run |
| Peak workload | no miss, no overrun | 0 misses, 0 overruns | bench `peak` |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0 in every mode | -1.79 ns (func, 160 endpoints), fixed in RTL since | `s2` |
| Hold, slow and fast corners, 50 ps | slack >= 0 | -0.70 ns (shift), -0.21 ns (func) | `s2` |
| ADC, command and link port budgets | 4 ns, 12 ns, 7.5 ns | in the constraints, check `sdc` passes | `s2` |
| Utilization | 52% at RTL freeze | 52% at the floorplan, 56.9% as placed | `s2` |
| Static IR drop | 2% per rail at 1.25 x peak power | 0.70% (`VDD`), 0.73% (`VSS`) | `s2`, `doc/power.rst` |
| Current density | under 70% of the LEF limit at 1.25 x peak power | at most 40.5% (Metal1 rails) | `s2`, `doc/power.rst` |
| Size | about 31,000 cells | 28,412 logic cells synthesized, 43,157 placed | `s2` |
| DRC, LVS | clean | LVS clean; DRC 12 rules (fill, slits of the pad straps, n-well notches) | `s2` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
reference model, the RTL, the bench with twelve runs, coverage and mutants,
the constraints of the three modes, and the flow from synthesis to a GDS with
pad ring, seal ring and fill. In run `s2` the bench, gate-level simulation,
equivalence, RTL comparison, structure, placement, routing, antennas, grid,
IR drop, LVS and the constraint checks pass, and so do the own checks (reset
with unknown start, scan shift of six chains, memory BIST on the final
netlist, current density, TopMetal2 spacing).

Open, each in `signoff/pending`: setup and hold misses, slew and capacitance
at a few macro pins, the ADC port registers' clock skew, DRC (fill widths and
grid, slits in the wide pad straps, n-well notches), and no ECO stage yet. The
RTL changes and flow fixes for the first three are in and await the next full
run.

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
