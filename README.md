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

The routed layout of run `s13` (supply wiring hidden; seal ring and fill are
in the GDS only), made by `flow/picture.tcl`.

**Signed off in run `s13` (release 1.1):** `SIGNOFF PASS` for `dhp` in every mode at every corner, from a clean clone of main with an empty build folder, with every own check passing.

## Releases

| Release | Commit built | Records | Run | Result |
|---|---|---|---|---|
| 1.1 | `277eec4` | `the commits after it (documents and records only)` | `s13` | `SIGNOFF PASS`, own checks pass |
| 1.0 | `9d17ca0` (RTL and flow of `4d8bf34`) | `48b8ede` | `s11` | `SIGNOFF PASS`, own checks pass |

Release 1.0 stays buildable from its commit. Each release run is `make signoff` in a clean clone of main beside the
specification's lock, with an empty build folder and seven flow threads
(`git checkout 9d17ca0` and `make signoff` rebuild release 1.0). Release 1.1
keeps the frozen RTL of `f73e42e` with five changes, each with its reason in
the commit message: the four of release 1.0 and the BIST controller's last
check stage kept once per macro (`9174673`). Its floorplan puts the upper
macros in data-flow order, and the core clock tree is our own: one H-tree
line in each logic band, 64 taps, then clusters and leaves of eight
(`doc/floorplan.rst`, reviewed in `doc/design_review.rst`). The runs that
led to it are in `runs/r13-release-1-1.rst`.

## Targets and results

Figures of release 1.1, run `s13` (`runs/signoff.csv`, `runs/r13-release-1-1.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row slot | at most 76 core cycles | 76 (`bench_row_cycles`, ADC at 19.75 ns) | bench `rate`, `s13` |
| Common-mode latency | median within 48 cycles of the row's last word | 38 cycles, asserted on every row | every bench run |
| Peak workload | no miss, no overrun | 0 misses, 0 overruns | bench `peak` |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0 in every mode | +0.215 ns (func, bist), +2.582 ns (shift); TNS 0 | `s13` |
| Hold, every corner, 50 ps | slack >= 0 in every mode | +0.011 ns (fast), +0.135 ns (typ), +0.230 ns (slow) | `s13` |
| Receiver crossing | 6 ns | met (in the setup figure) | `s13` |
| ADC, command and link port budgets | 4 ns, 12 ns, 7.5 ns | met; `sdc`, `clocks` and the own port-skew check pass | `s13` |
| Clock slew | 150 ps | at most 138 ps (typ) | `s13` |
| Outline | die at most 7,677,100 um2 | 7,677,029 um2 (4240.00 x 1810.62 um) | `s13` |
| Utilization | 52% at RTL freeze | 52.3% on the floorplan with scan flops, 56.9% as routed | `s13` |
| Power at the peak workload | (reported) | 69.76 mW (typ), 21.77 mW of it in the clocks | `s13`, `doc/power.rst` |
| Static IR drop | 2% per rail at 1.25 x peak power | 0.45% (`VDD`), 0.41% (`VSS`) at peak power, against 1.6% there | `s13`, `doc/power.rst` |
| Current density | under 70% of the LEF limit at 1.25 x peak power | at most 30.8 (Metal1 rails)% | `s13`, own check |
| Size | about 31,000 cells | 28,467 logic cells synthesized, 41,037 standard cells placed | `s13` |
| DRC, LVS | clean | DRC 0 markers, LVS clean | `s13` |

## Release 1.1 against release 1.0

| Item | Release 1.0 (`s11`) | Release 1.1 (`s13`) | Target |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` (29 checks), own checks pass, clean clone | met |
| RTL | `f73e42e` and four changes with reasons | the same and one more with its reason (`9174673`) | met |
| Die outline | 7,677,029 um2 | 7,677,029 um2 | met |
| Long-wire buffers (`wire*`, final database) | 3,866 (3,763 in run `p4`) | 4,116 | **missed** (at most half) |
| Placed standard cells (no fill, diodes, pads) | 40,890 | 41,037 | **missed** (lower) |
| Cell area (sign-off) | 825,004 um2 | 812,632 um2 | met (lower) |
| Total wire length (sign-off) | 3.42e6 um | 3.54e6 um | **missed** (lower) |
| `clk_core` skew, all sinks, slow, func (own check) | 1.657 ns | 0.335 ns | met (at most 0.5 ns) |
| sign-off's `clock_skew_ns` | 2.07 ns | 0.98 ns | over 0.5 ns (see below) |
| Setup, func and bist, slow | +0.170 ns | +0.215 ns | met |
| Setup, shift, slow | +1.573 ns | +2.582 ns | met |
| Hold, fast | +0.028 ns | +0.011 ns | **missed** (no worse) |
| Hold, typ | +0.130 ns | +0.135 ns | met |
| Hold, slow | +0.254 ns | +0.230 ns | **missed** (no worse) |
| Peak-workload power (typ) | 79.67 mW, clock tree 31.76 mW | 69.76 mW, clock tree 21.77 mW (31.2%) | met (lower) |
| IR drop, current density, TM2 spacing, DRC, LVS | met | met (0.45% `VDD`, 30.8%, 5.00 um, 0, clean) | met |

The misses, each with its cause and what was tried:

- Long-wire buffers, wire length and cell count. The new order cut the path
  from each unit to its macros by 37% (`flow/bus_lengths.py`), but most
  long-wire buffers sit on nets the macro order does not decide: in trial
  `q1`, 672 of 3,750 carried the pedestal write data from one merged register
  set to all four banks across the core, 618 lay in the BIST fail map's
  fan-in and 1,268 ran between unnamed logic cells. Three attempts were
  made: the data-flow order (`q1`, `p7`), the interleaved ring and FIFO
  (`q2`, worse by 0.29 m of wire) and the BIST check stage per macro (`p8`,
  which fixed the worst setup path but not the count). Cell area fell by
  1.5%, while the count rose by 147 cells, with about 200 more hold cells now
  that the macros are clocked with the flops instead of 0.8 ns early.
- Hold at fast and at slow is 17 ps and 24 ps under release 1.0's, though
  positive. The worst, at fast, is the hold of `lnk_data[0]` at its pin
  against the forwarded `lnk_clk` (+0.105 ns in release 1.0), set by the
  link tree and the clock's path to its pad, which leaves the receiving end
  almost no hold margin. The clock slew also rose, to 138 ps at typ against
  the 150 ps limit (84 ps in release 1.0). The ECO's single-corner rounds at typ and fast (added after run
  `p7` missed hold at typ) were the one attempt.
- Sign-off's own `clock_skew_ns` fell from 2.07 to 0.98 ns. That figure is
  defined by sign-off, not by the plan, which bounds the spread of the
  arrivals at the sinks; the own check of that spread reads 0.335 ns.

## What is closed and what is open

Closed: the specification and interface (`doc/`, now with each reset alone,
its minimum length and the first access after it, and the outcome where
requests meet), the review tables, the reference model, the RTL, the unit
benches and the top-level bench (in the specification's lock since release
1.1, `signoff lock` passes), coverage and mutants, the constraints of the
three modes, the flow from synthesis to a GDS with pad ring, seal ring and
fill, the hand-off views (`make views`, 13 views read back), the power and
IR report (`doc/power.rst`), the integration notes (`doc/integration.rst`)
and the scan and BIST simulations on the final netlist with routed SDF at
slow and fast (`doc/test_results.rst`), all on run `s13`'s build. Sign-off
passes all 29 checks that apply, and the own checks pass: reset from an
unknown state on RTL and netlist, scan shift of the six chains, memory BIST
on the final netlist, current density, TopMetal2 spacing, utilization, port
skew and core clock skew. `signoff/pending` is empty.

Open, or noticed and left:

- The release 1.1 targets missed above.
- Found while writing the reset and collision sections of the specification,
  and written there as the RTL behaves: with `bist_en` high the command lane
  still takes trigger, read and pedestal packets for units held in reset,
  which are lost without a count (the requirements want no port to accept a
  transfer while the logic behind it is in reset); the first beat after a
  link reset can be a frame start with no comma before it; a link reset in
  the last beats of a frame cuts its CRC without counting the frame, and it
  drops queued read-backs without a count; a `bist_en` pulse of one cycle
  uses up the one BIST run of each `rst_n`. None is changed, since each needs
  an RTL change with a new bench case, and the top-level bench is locked.
- Margins stay small (hold +0.011 ns at fast). The last ECO round repairs
  setup to +0.3 ns and then routes the whole design again. The flow's final
  report, with two corners loaded, read -0.156 ns at slow in run `s13`, where
  sign-off, one corner at a time, reads +0.215 ns, so that report is not
  used to judge a run.
- Mutants: 27 of 30 caught; survivors 12 (killed by the unit bench
  `dhp_mbist_tb` only), 16 and 29 (argued equivalent in
  `runs/r05-mutants.rst`).
- No ATPG patterns; the scan chains are flushed only. Dynamic IR drop and the
  pad supplies are not analysed. Pad currents are split by pad for run `s3`
  only.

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
  repair, routing, five ECO rounds on the routed database (shift, func at
  every corner, func at typ, at fast and at slow alone, the last with a new
  detailed route), the final database and the GDS with fill and seal ring.
- `make signoff` builds it, runs the sign-off command on it and then every own
  check in `signoff/checks/`, and fails if any of them fails. From an empty
  build folder it took 67 minutes at seven threads in run `s13` (flow 48,
  of which routing 12, the ECO rounds 13 and the GDS 14; sign-off 18; own
  checks 2). `SIGNOFF_FLAGS=--record` writes the run's figures to
  `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/dhp/views/` and reads
  each back; `make power-report` splits the sign-off power by unit and draws
  the IR-drop map; `make -j 4 check-sdf` runs the scan and BIST simulations
  with routed SDF (about 25 minutes).
