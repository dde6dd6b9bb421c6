# Waikato-DHP

Waikato-DHP is the data handling chip of a pixel-detector module in IHP
SG13G2. It reads one ADC companion chip over a 32-bit DDR bus, subtracts a
pedestal from every pixel, removes each row's common mode, keeps the hits above
threshold in a ring of about two frames, and sends triggered frames over six
8b/10b links. Configuration, pedestal uploads and triggers arrive on one
command lane. The core runs at 120 MHz with ten SRAM macros, inside its own
pad ring with seal ring and fill (die 4240 x 1810.62 um, core 3529.44 x
1099.98 um).

![layout](doc/images/layout.png)

The routed layout of run `s11` (supply wiring hidden; seal ring and fill are
in the GDS only), made by `flow/picture.tcl`.

**Signed off in run `s11`:** `SIGNOFF PASS` for `dhp` in every mode at every
corner, from a clean clone of main with an empty build folder, with every own
check passing.

## Release 1.0

Release 1.0 is run `s11`: `make signoff` in a clean clone of main at
`9d17ca0` (RTL and flow as at `4d8bf34`; the commits after it change only
documents and records) with an empty build folder, seven flow threads
(`runs/r12-release.rst`, `runs/runs.rst`, figures in `runs/signoff.csv`).
The run before it, `s10`, passed the same sign-off on the build of `s9` with
the ECO of `4d8bf34`; `doc/power.rst`, `doc/test_results.rst` (routed-SDF
simulations) and `doc/integration.rst` give `s10`'s figures, which differ from
`s11`'s by at most 17 ps of slack and 0.01 mW. The RTL is frozen
at `f73e42e`; four changes since then each name their report in the commit
message, the last being the receiver's data register (`38caf01`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row slot | at most 76 core cycles | 76 (`bench_row_cycles`, ADC at 19.75 ns) | bench `rate`, `s11` |
| Common-mode latency | median within 48 cycles of the row's last word | 38 cycles, asserted on every row | every bench run |
| Peak workload | no miss, no overrun | 0 misses, 0 overruns | bench `peak` |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0 in every mode | +0.170 ns (func, bist), +1.573 ns (shift); TNS 0 | `s11` |
| Hold, every corner, 50 ps | slack >= 0 in every mode | +0.028 ns (fast), +0.130 ns (typ), +0.254 ns (slow) | `s11` |
| Receiver crossing | 6 ns | met (in the setup figure) | `s11` |
| ADC, command and link port budgets | 4 ns, 12 ns, 7.5 ns | met; `sdc`, `clocks` and the own port-skew check pass | `s11` |
| Clock slew | 150 ps | at most 84 ps (typ) | `s11` |
| Outline | die at most 7,677,100 um2 | 7,677,029 um2 (4240.00 x 1810.62 um) | `s11` |
| Utilization | 52% at RTL freeze | 52.3% on the floorplan with scan flops, 57.2% as routed | `s11` |
| Power at the peak workload | (reported) | 79.67 mW (typ); 61 mW of it in the clock tree and the flops (`s10`) | `s11`, `doc/power.rst` |
| Static IR drop | 2% per rail at 1.25 x peak power | 0.60% (`VDD`, 7.20 mV), 0.53% (`VSS`) at peak power, against 1.6% there | `s11`, `doc/power.rst` |
| Current density | under 70% of the LEF limit at 1.25 x peak power | at most 41.2% (Metal1 rails) | `s11`, `doc/power.rst` |
| Size | about 31,000 cells | 28,467 logic cells and 6,402 flops synthesized (37,215 cells with buffers and ties), 42,838 placed | `s11` |
| DRC, LVS | clean | DRC 0 markers, LVS clean | `s11` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
reference model, the RTL, the unit benches and the bench with its runs,
coverage and mutants, the constraints of the three modes, the flow from
synthesis to a GDS with pad ring, seal ring and fill, the hand-off views
(`make views`, read back), the power and IR report (`doc/power.rst`), the
integration notes (`doc/integration.rst`) and the test simulations on the
final netlist (`doc/test_results.rst`, with routed SDF at the slow and fast
corners). In runs `s10` and `s11` sign-off passes all 29 checks that apply, and the own
checks pass: reset from an unknown state on RTL and netlist, scan shift of the
six chains, memory BIST on the final netlist, current density, TopMetal2
spacing, utilization and port skew. `signoff/pending` is empty.

Open, or noticed and left:

- Margins are small: setup +0.170 ns at slow, hold +0.028 ns at fast. The
  last ECO round's full detailed route moves setup by up to 0.2 ns (run
  records `s8` and `s9`), and routing only the changed nets stops on the
  router's own kept wires (`DRT-1010`), so every ECO round ends in a full
  route.
- The core clock tree has 2.07 ns of skew between its earliest and latest
  registers at slow (macros early, the east end late); timing closes with it,
  but the tree builder's branch placement was not reworked.
- Mutants: 27 of 30 caught; survivors 12 (a BIST write enable, killed by the
  unit bench `dhp_mbist_tb` only), 16 and 29 (argued equivalent in
  `runs/r05-mutants.rst`).
- No ATPG patterns; the scan chains are flushed only. Dynamic IR drop and the
  pad supplies are not analysed. Pad currents are split by pad for run `s3`
  only.
- The floorplan keeps the macro order of the plan: 64-bit data crosses the
  core between the receiver band, the row buffer at the east end and the hit
  ring at the west end, at a cost of about 3,800 long-wire buffers
  (51,500 um2, run `p4`). With the calibrated wire model they no longer set
  the worst paths, and moving the macros into data-flow order, with its own
  design review, was not done (`runs/r11-closure-pass.rst`).

## Tools and commands

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the unit benches (`make unit`),
`signoff run signoff/dhp.toml --only lock,design,bench,coverage,mutants`
(`make bench`), the flow through detailed placement with its checks, the
floorplan and scan chain check (`flow/check_floorplan.py`) and
`signoff run --early` on the placed database.

- `make gds` builds the layout into `build/dhp/`, each stage from the database
  of the one before: synthesis, floorplan, macros, scan, grid and pad straps,
  placement, chain stitching, detailed placement, the clock tree and its
  repair, routing, three ECO rounds on the routed database (shift, func at
  every corner, func at slow with a new detailed route), the final database
  and the GDS with fill and seal ring.
- `make signoff` builds it, runs the sign-off command on it and then every own
  check in `signoff/checks/`, and fails if any of them fails. From an empty
  build folder it took about 70 minutes at seven threads in run `s9` (flow
  45, of which routing 13, the ECO rounds 12 and the GDS 13; sign-off 20; own
  checks 5). `SIGNOFF_FLAGS=--record` writes the run's figures to
  `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/dhp/views/` and reads
  each back; `make power-report` splits the sign-off power by unit and draws
  the IR-drop map; `make -j 4 check-sdf` runs the scan and BIST simulations
  with routed SDF (about 25 minutes).
