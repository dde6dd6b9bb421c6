# Waikato-DHP

Waikato-DHP is the data handling chip of a pixel-detector module in IHP
SG13G2. It reads one ADC companion chip over a 32-bit DDR bus, subtracts a
pedestal from every pixel, removes each row's common mode, keeps the hits above
threshold in a ring of about two frames, and sends triggered frames over six
8b/10b links. Configuration, pedestal uploads and triggers arrive on one
command lane. The core runs at 120 MHz, with ten SRAM macros, inside its own
pad ring (die 4240 x 1822 um).

![placement](doc/images/placement.png)

The picture is the placed design of the run named below it in `runs/runs.rst`.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Row slot | at most 76 core cycles | 76 (`bench_row_cycles`, ADC at 19.75 ns) | bench `rate` | `64a1791` |
| Common-mode latency | median within 48 cycles of the row's last word | 38 cycles, asserted on every row | every bench run | `64a1791` |
| Peak workload | no miss, no overrun | 0 misses, 0 overruns, 6 frames | bench `peak` | `64a1791` |
| Setup, slow corner, 5% OCV, 250 ps | WNS >= 0 | after placement, ideal clocks: see `runs/runs.rst` | flow | |
| Hold, slow and fast corners, 50 ps | WHS >= 0 | open | | |
| Utilization | 52% at RTL freeze | 49.4% at the floorplan, 54.5% as placed | `signoff/checks/utilization.py` | `f990aef` |
| Static IR drop | 2% per rail at 1.25 x peak power | open | | |
| Current density | under 70% of the LEF limit at 1.25 x peak power | open | | |
| Size | about 31,000 cells | see `runs/r01-first-synthesis.rst` | flow | `eeef66d` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`,
`doc/floorplan.rst`), the review table (`doc/design_review.rst`), the reference
model (`model/`), the full RTL (`rtl/`), the top-level bench with twelve runs,
coverage and mutants in sign-off, the constraints of the three modes, and the
flow through placement on the designed floorplan.

Open: the clock tree, routing and GDS, the sign-off of timing, layout, IR drop
and the decks, and the own checks on the final layout. The design is not signed
off.

## Tools and commands

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `signoff run signoff/dhp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the floorplan check
(`flow/check_floorplan.py`) and `signoff run --early` on the placed database.
`make dplace` builds the flow up to detailed placement into `build/dhp/`.
