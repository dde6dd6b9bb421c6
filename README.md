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

The routed layout of run `r4`, release 1.2 (supply wiring hidden; seal ring
and fill are in the GDS only), made by `flow/picture.tcl`. Release 1.3's
database of run `r7` looks the same at this scale
(`doc/images/layout_1_3.png`).

**Signed off: release 1.2, run `r4`.** `SIGNOFF PASS` for `dhp` in every
mode at every corner, from a clean clone with an empty build folder, with
every own check passing.

**Release 1.3, run `r7`: `SIGNOFF OPEN`, not signed off.** Sign-off of the
ECO's database with `signoff/dhp_eco.toml` passes all 29 checks that apply,
among them `equiv` and `rtl` against the patched RTL, `frozen` (no start cell
moved), `gatesim` (every bench run, the new cases included, on the final
netlist), `slack`, `power`, `ir`, `drc` and `lvs`, and every own check
passes. Only `goals` is open: the release's own targets of +0.20 ns of setup
at slow (+0.039 ns) and +0.05 ns of hold at fast (+0.020 ns) are missed and
stand in `signoff/pending` with their causes. The first release run, `r5`,
failed `equiv` on one link register; the transplant now proves every choice
that it takes from random patterns.

## Releases

| Release | Commit built | Records | Run | Result |
|---|---|---|---|---|
| 1.3 | release 1.2 at `604101b` and the transplant, placement and first route at `9d2dbaa` in the clean clone `r6`; the repair rounds to the third route at `028e7a0`; the fix round, final stage and GDS at `69bc919` (run record Release 1.3 release run r7) | the commits after `69bc919` | `r7` | `SIGNOFF OPEN`: 29 checks pass, `goals` open (setup +0.039 ns, hold +0.020 ns against the release's +0.20 and +0.05); own checks pass |
| 1.3, first run | `9eb9535` | `c3d6599` to `604101b` | `r5` | `SIGNOFF FAIL`: `equiv`, `frozen`, hold (run record Release 1.3 runs) |
| 1.2 | `ddcbae8` | the commits after it (documents and records only) | `r4` | `SIGNOFF PASS`, own checks pass |
| 1.1 | `277eec4` | `d1e3684`, `8eafb41`, `5820186` | `s13` | `SIGNOFF PASS`, own checks pass |
| 1.0 | `9d17ca0` (RTL and flow of `4d8bf34`) | `48b8ede` | `s11` | `SIGNOFF PASS`, own checks pass |

Release 1.3 changes four reset behaviours of release 1.2 that broke the
requirements' reset rule or could waste the one memory test of each `rst_n`:
packets taken for units that the BIST hold keeps in reset, frames and
read-backs cut by a link reset without a count, a frame start with no comma
after a reset, and a short `bist_en` pulse that used up the test. The new
rules are in the specification and interface (Resets, Registers, Link frames,
Memory BIST), the host and board changes in `doc/integration.rst`, and the
ECO plan, its tests and its review in `doc/eco.rst` and
`doc/design_review.rst`. It is a functional ECO on release 1.2's routed
database: the committed RTL, flow and locked bench stay release 1.2's, the
RTL, bench and model changes are the patches in `eco/`, and `make eco`
applies the matching gate-level change to release 1.2's final database
(`eco/transplant.py`, then placement of the new cells with every start cell
locked, routing, repair, the flow's final stage and the GDS). `make
eco-signoff` signs it off with `signoff/dhp_eco.toml`, which keeps the
specification's limits and adds a `[frozen]` table on release 1.2's database
and the release's own targets. Runs: `runs/r16-release-1-3-r7.rst` (the
release run) and `runs/r15-release-1-3.rst` (the first run).

Each release run is `make signoff` in a clean clone of main beside the
specification's lock, with an empty build folder and seven flow threads.
Releases 1.0 and 1.1 stay buildable from their commits (`git checkout
277eec4` and `make signoff` rebuild release 1.1). Release 1.2 keeps release
1.1's RTL unchanged and gates the core clock: synthesis puts one clock gate
(`sg13g2_slgcp_1`) in front of every set of eight or more core flops that
share an enable, 138 gates over 3,665 of the 6,406 flops, and the clock tree
stage copies each gate in front of every leaf of its flops (625 copies). The
link clock is planned with the core tree: the divider is fed from the link
arm, the link tree is our own, the forwarded clock has a line of its own and
each lane two delay cells before its pad. The plan is in `doc/power.rst`
(Clock gating) and `doc/floorplan.rst` (Core clock tree, Link clock), the
specification says which registers are gated (`doc/spec.rst`, Clock gating),
and `doc/design_review.rst` holds the review of the changed plan. The runs
that led to it are in `runs/r14-release-1-2.rst`.

## Targets and results

Figures of release 1.2, run `r4` (`runs/signoff.csv`, `runs/r14-release-1-2.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row slot | at most 76 core cycles | 76 (`bench_row_cycles`, ADC at 19.75 ns) | bench `rate`, `r4` |
| Common-mode latency | median within 48 cycles of the row's last word | 38 cycles, asserted on every row | every bench run |
| Peak workload | no miss, no overrun | 0 misses, 0 overruns | bench `peak` |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0 in every mode | +0.257 ns (func, bist), +2.588 ns (shift); TNS 0 | `r4` |
| Hold, every corner, 50 ps | slack >= 0 in every mode | +0.058 ns (fast), +0.123 ns (typ), +0.238 ns (slow) | `r4` |
| Receiver crossing | 6 ns | met (in the setup figure) | `r4` |
| ADC, command and link port budgets | 4 ns, 12 ns, 7.5 ns | met; `sdc`, `clocks` and the own port-skew check pass | `r4` |
| Clock slew | 150 ps | at most 86 ps (typ) | `r4` |
| Outline | die at most 7,677,100 um2 | 7,677,029 um2 (4240.00 x 1810.62 um) | `r4` |
| Utilization | 52% at RTL freeze | 51.1% on the floorplan with scan flops and gates, 55.9% as routed | `r4` |
| Power at the peak workload | (reported) | 50.35 mW (typ), 17.58 mW of it in the clock tree | `r4`, `doc/power.rst` |
| Static IR drop | 2% per rail at 1.25 x peak power | 0.32% (`VDD`), 0.31% (`VSS`) at peak power, against 1.6% there | `r4`, `doc/power.rst` |
| Current density | under 70% of the LEF limit at 1.25 x peak power | at most 21.7% (Metal1 rails) | `r4`, own check |
| Size | about 31,000 cells | 22,448 logic cells synthesized, 34,918 standard cells placed | `r4` |
| DRC, LVS | clean | DRC 0 markers, LVS clean | `r4` |

## Release 1.3 against release 1.2

Figures of the release run `r7` (`runs/r16-release-1-3-r7.rst`,
`runs/signoff.csv`), sign-off with `signoff/dhp_eco.toml` and the own checks
on `build/eco`.

| Item | Release 1.2 (`r4`) | Release 1.3 (`r7`) | Target |
|---|---|---|---|
| Sign-off of the ECO database | | `SIGNOFF OPEN`: 29 checks pass (`frozen`, `equiv`, `rtl`, `bench`, `gatesim`, `slack`, `power`, `ir`, `drc`, `lvs` among them), `goals` open; own checks pass | missed (`goals`) |
| The four behaviours | as listed | every new case fails on release 1.2's RTL (run record Release 1.3 runs) and passes on the patched RTL (`bench`) and on the synthesized and final netlists from four start states (`gatesim`, 24 of 24) | met |
| Port behaviour, twelve existing runs | | identical to release 1.2's RTL in all twelve, patched RTL and final netlist (`eco-check-port-trace`); no predicted difference occurs, since the locked runs do not reach the changed cases | met |
| Start cells moved; cells added and removed | | 0 moved (`cells_moved`); 1,027 added (806 by the transplant, 23 of them registers, the rest repair), 178 removed, 28 resized; `nets_rerouted` 27,507 | met (plan: about 800 and 180 from the transplant) |
| Die, pins, pad order | 7,677,029 um2 | unchanged (`frozen` ports, pins, pin order and outline pass) | met |
| Setup, slow, func and bist / shift | +0.257 / +2.588 ns | +0.039 / +2.588 ns | missed / met (at least +0.20 / +2.0) |
| Hold, fast, every mode; `lnk_data` against `lnk_clk` | +0.058; +0.222 ns | +0.020 (shift), +0.021 (func, bist); +0.224 ns | missed; met (at least +0.05; +0.105) |
| `clk_core` skew (own check); clock slew, typ | 0.348 ns slow; 86 ps | 0.374 ns slow, 0.260 typ, 0.183 fast; 86 ps | met (at most 0.5 ns; 125 ps) |
| Peak-workload power (typ) | 50.35 mW | 50.715 mW (clock tree 17.72 mW) | met (at most 50.9 mW) |
| Scan chains | six, every flop | six, every flop with the 23 new ones, flushed without delays and with routed SDF at slow and fast (1,066 to 1,082 shift cycles) | met |
| Memory BIST on the final netlist | done, pass | done in 5,652 / 5,653 core cycles (fast / slow SDF), pass | met |
| IR drop, current density, TM2 spacing, DRC, LVS | met | 0.32% (3.86 mV, worst rail), 21.9% of the LEF limit (Metal1 rails) at 1.25 x, 5.00 um, 0 markers, clean | met |

The setup and hold targets were missed after three runs with different
changes (`r5`: +0.021 / -0.0001 ns; `r6` with the fix round as a trial:
+0.074 / +0.010 ns; `r7`: +0.039 / +0.020 ns). Setup: the correction cells sit
on release 1.2 paths that had about 0.3 ns (worst: `u_regs.link_reset` to
`u_link.word_q[13]` through a hold multiplexer), start cells that would need
a larger size overlap kept neighbours and keep their size, and each route
after repair takes back 0.03 to 0.4 ns. Hold: the path from the link's clock
divider to its beat counter (`u_link.divider_q` to `u_link.link_count_q[0]`)
reads +0.08 to +0.09 ns in every hold round and loses 0.06 to 0.08 ns in the
route after it.

## Release 1.2 against release 1.1

| Item | Release 1.1 (`s13`) | Release 1.2 (`r4`) | Target |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` (29 checks), own checks pass, clean clone | met |
| Port behaviour | | identical to release 1.1's RTL in all twelve bench runs, final netlist (`check-port-trace`) | met |
| Die outline | 7,677,029 um2 | 7,677,029 um2 | met |
| Peak-workload power (typ, `power_mw`) | 69.76 mW | 50.35 mW (-27.8%); clock tree 17.58 mW (34.9%), flops 15.06 mW (29.9%) | met (at most 59.3 mW) |
| Registers behind a gate | 0 of 6,406 | 3,665 of 6,406 (the plan's count, by unit in `doc/power.rst`) | met |
| `clk_core` skew over all sinks (own check), every mode and corner | 0.335 ns slow | 0.348 ns slow, 0.215 typ, 0.137 fast, gated branches included | met (at most 0.5 ns) |
| Setup, slow, func and bist / shift | +0.215 / +2.582 ns | +0.257 / +2.588 ns; gating checks met | met (no worse) |
| Hold, fast, every mode | +0.011 ns | +0.058 ns | met (at least +0.028) |
| Hold of `lnk_data` against `lnk_clk`, fast | +0.011 ns | +0.222 ns | met (at least +0.105) |
| Hold cells in the final database (`hold*`) | 1,285 | 970 | met (fewer) |
| Clock slew, typ | 138 ps | 86 ps | met (at most 125 ps) |
| Cell area (sign-off) | 812,632 um2 | 775,335 um2 | met (lower) |
| Scan chains | six, flushed at slow and fast | six, every flop on a chain, flushed on the final netlist at slow and fast with routed SDF | met |
| IR drop, current density, TM2 spacing, DRC, LVS | met | 0.32% `VDD`, 21.7% (Metal1 rails), 5.00 um, 0, clean | met |

Release 1.2 also lowers what release 1.1 missed: 3,757 long-wire buffers
(`wire*`, 4,116), 3.20e6 um of wire (3.54e6) and 34,918 placed standard
cells (41,037). The gates took 3,665 enable multiplexers out of the logic.
The link flops now arrive 0.056 ns after the mean core flop at slow and
0.020 ns at fast (3.20 and 1.17 ns in release 1.1), so the core-to-link
captures need no hold cells.

Sign-off's own `clock_skew_ns` reads 1.74 ns (0.98 ns in release 1.1). It
counts the link clock divider, which is now fed about 1 ns ahead of the core
flops on purpose (`doc/floorplan.rst`, Link clock). The plan's figure, the
spread of the arrivals at the core tree's sinks, is the own check's.

## What is closed and what is open

Closed: the specification and interface (`doc/`, now with the clock gates),
the review tables, the reference model, the RTL (release 1.1's, unchanged),
the unit benches and the top-level bench (in the specification's lock,
`signoff lock` passes), coverage and mutants, the constraints of the three
modes, the flow from synthesis to a GDS with pad ring, seal ring and fill,
the hand-off views (`make views`), the power and IR report
(`doc/power.rst`), the integration notes (`doc/integration.rst`) and the
scan and BIST simulations on the final netlist with routed SDF at slow and
fast (`doc/test_results.rst`), all on run `r4`'s build. Sign-off passes all
29 checks that apply, and the own checks pass: reset from an unknown state on
RTL and netlist, scan shift of the six chains, memory BIST on the final
netlist, current density, TopMetal2 spacing, utilization, port skew, core
clock skew, the clock gates against the plan (`flow/check_clock_gates.py`)
and the port traces of the final netlist against release 1.1's RTL.
`signoff/pending` has no row for `dhp`.

Closed for release 1.3: the specification, interface and integration notes
of the four behaviours, the RTL, unit bench, top-level bench and model
patches in `eco/` (every new case fails on release 1.2's RTL and passes on
the patched RTL; 21 of 22 mutants of the new logic caught, one equivalent),
the ECO plan and its review, the ECO stages from transplant to GDS, and CI
on the patched copy. On run `r7`'s ECO database every sign-off check but
`goals` passes, and so do the own checks: reset from an unknown state on the
patched RTL and the final netlist, scan flush of the six chains with the 23
new flops, memory BIST, current density, TopMetal2 spacing, port skew, core
clock skew, the clock gates (625, as in release 1.2) and the port traces.
The hand-off views (`make eco-views`, 13 views read back), the routed SDF
runs (`make eco-check-sdf`) and the power report (`make eco-power-report`,
`doc/images/ir_map_1_3.png`) were taken from it.

Open, or noticed and left:

- Release 1.3's own setup and hold targets are missed (+0.039 ns at slow
  against +0.20, +0.020 ns at fast against +0.05; causes above), so its
  sign-off reads `SIGNOFF OPEN` and `signoff/pending` lists the three goal
  rows. The specification's limits (slack of at least 0) are met.
- The ECO's stages of run `r7` ran at three commits on one build (release
  1.2 and the transplant in the clean clone `r6`, the later rounds in `r7`);
  a rebuild from the last commit redoes every ECO stage, and since the
  multithreaded router repeats only nearly, its figures will differ a little.
  Every stage's script is unchanged since the stage ran, except the route
  script, whose later change adds the fix round's scope only, and the power
  report's target, which wrote the ECO's IR map over release 1.2's in the
  `r7` clone before it got its own file name.
- Sign-off's mutant draw on the patched RTL (90% caught) leaves survivors
  13 (`u_frame.u_ring.bist_a_wen_q` inverted; by reasoning, not simulated:
  the BIST then writes where it reads, with the data that the march expects
  there), 17 (the receiver's
  `u_alive_sync.meta` without reset) and 29 (`u_link.next_valid_q` without
  reset), all in release 1.2 logic and the latter two as in release 1.2's
  own draw; no better test has been written for them in this release.

- With gates the power follows the activity. The locked `peak` run streams
  six frames and then drains the links with the ADC idle, so its enable
  duties are averages over a run about half idle; at a sustained full rate
  the saving would be about 1.3 mW smaller (estimate, not run).
  OpenSTA, and so sign-off, gives an idle flop's clock pin about twice what
  the Liberty's clock-pin energies give; the figures here are sign-off's.
- One gate's enable (the link's 64-bit word register, whose enable is the
  framer's halt) is high 99.9% of the time, so its eight copies save nothing
  and cost about 20 uW.
- Mutants of the gate enables (`runs/r05-mutants.rst`, Clock gate enables):
  every kind held low is caught; five of fourteen held high survive and are
  argued equivalent at the ports, since the values loaded outside the enable
  are never read. Only one gate of each kind was mutated. Sign-off's own
  mutant draw: 27 of 30 caught, survivors 12, 16 and 29 as before.
- `test_mode` must change only while `rst_n` is low (integration notes); the
  locked testbench does not assert it.
- The four reset behaviours that release 1.2 wrote down as the RTL behaved
  (commands taken while the BIST hold kept their units in reset, frames and
  read-backs cut by a link reset without a count, a frame start with no comma
  after a reset, a short `bist_en` pulse that used up the test) are fixed in
  release 1.3 (its sign-off is open on its own timing targets, above). Still
  lost without a count when the BIST hold starts:
  triggers waiting in the trigger queue, a fill in progress and the ring's
  frames, since the hold clears them (interface, Resets).
- `rst_n` falling during a pedestal macro access can corrupt that word,
  although the specification says the macros keep their contents (release
  1.2 behaviour, found in the review of release 1.3, not changed).
- `BIST_REFUSALS` saturation is checked in the unit bench only (65,535
  refusals are out of reach of the top-level bench), and `BIST_FAIL`
  keeping the faults of a stopped test and clearing at the next start is
  checked in the unit bench only, since the pins cannot inject a macro fault.
- The long-wire buffers (3,757) stay above release 1.1's target of half of
  release 1.0's 3,866; their cause is unchanged (pedestal write data from
  one merged register set to all four banks, the BIST fail map's fan-in).
- The flow's final report, with two corners loaded, is not used to judge a
  run; sign-off times one corner at a time.
- No ATPG patterns; the scan chains are flushed only, and a pattern
  generator must model the gates in capture. Dynamic IR drop and the pad
  supplies are not analysed. Pad currents are split by pad for run `s3`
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
floorplan and scan chain check (`flow/check_floorplan.py`),
`signoff run --early` on the placed database, and for release 1.3 the
patched copy's model tests and unit benches and
`signoff run signoff/dhp_eco.toml --only lock,design,bench,coverage,mutants`
(`make eco-model-test eco-unit eco-bench`). It takes about 16 minutes.

- `make gds` builds the layout into `build/dhp/`, each stage from the database
  of the one before: synthesis with clock gates (`flow/synth.tcl`),
  floorplan, macros, scan, grid and pad straps,
  placement, chain stitching, detailed placement, the clock tree and its
  repair, routing, five ECO rounds on the routed database (shift, func at
  every corner, func at typ, at fast and at slow alone, the last with a new
  detailed route), the final database and the GDS with fill and seal ring.
- `make signoff` builds it, runs the sign-off command on it and then every own
  check in `signoff/checks/` and `flow/check_clock_gates.py`, and fails if
  any of them fails. From an empty build folder the flow and sign-off take
  about 70 minutes at seven threads, and the port trace comparison adds two
  Verilator builds. `SIGNOFF_FLAGS=--record` writes the run's figures to
  `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/dhp/views/` and reads
  each back; `make power-report` splits the sign-off power by unit and draws
  the IR-drop map, with the flops gated and free; `make -j 4 check-sdf` runs
  the scan and BIST simulations with routed SDF (about 25 minutes).
- `make eco` builds release 1.3 into `build/eco/` from release 1.2's
  `build/dhp/final.odb`: the patched copy (`build/eco/src`), three syntheses,
  the transplant with a SAT proof (Yosys) of every choice that it takes from
  random patterns, placement of the new cells, a route, repair in shift and
  func, a setup round on the wire model, a second route, setup at slow and
  hold at fast each with its corner alone, a third route, a fix round (setup,
  hold, and a route that keeps the unchanged nets' global routes), the flow's
  final stage and the GDS. Every stage after the transplant keeps release
  1.2's cells in place. From release 1.2's database it takes about 85 minutes
  at seven threads, the GDS included. `make eco-signoff` runs the
  sign-off command with `signoff/dhp_eco.toml` and the own checks on it
  (`eco-check-*`, the port traces against release 1.2 with
  `signoff/checks/release_1_3_predicted_differences.json`), and
  `make eco-views eco-check-sdf eco-power-report` run release 1.2's targets
  on the ECO's build.
- Trials: `flow/power_estimate.tcl` estimates the peak power of a database
  after the tree stage, and `signoff/checks/port_trace.py` compares port
  traces of RTL and netlists, ties a gate's enable for a mutant and writes
  the gates' enable duties (`--help`).
