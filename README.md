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

The routed layout of run `r12`, release 2.1 (supply wiring hidden; seal
ring and fill are in the GDS only; the small squares in the open rows are the
spare-cell islands), made by `flow/picture.tcl`.

**Release 2.1, run `r12`: `SIGNOFF PASS`.** Sign-off passes all 29 checks that apply, `goals` with every release 2.1 target among them, on a clean clone of commit `823b8ea` with an empty build folder at seven flow threads. Of the own checks, every one passes but the port-trace comparison: at zero delay the final netlist is identical to the RTL in eleven of the twelve runs, and `bist` differs where the bench changes `bist_en` in the time step of a core edge; the runs with routed SDF differ too (at slow from the first symbol after `rst_n`, at fast after the first BIST hold), for causes not yet settled. That item stands in `signoff/pending`, and release 2.1's port-trace targets are not met.

Release 2.1 is release 2.0 with its two misses answered. Timed simulations of
release 2.0's final netlist with routed SDF showed that the link's reset
release and the BIST status crossed from `clk_core` to `clk_link` at core
edges that also make a `clk_link` edge, so the zero-delay RTL ran one beat
ahead of the layout after every reset, and that the lanes stopped at a BIST
hold through an asynchronous clear whose arrival depended on the corner. The
RTL now launches every crossing at a core edge that no link edge follows and
stops the lanes at a stated `lnk_clk` edge (specification, Crossings between
clk_core and clk_link). The scan enable distribution is a designed buffer
tree with its shift-mode hold delay ahead of the root, the ECO rounds time
every net with wire, and a last stage on the routed database checks and
repairs slew, capacitance, fanout, hold and setup in every mode and corner. Release 1.2
(run `r4`) was the last release signed off before it.

## Releases

| Release | Commit built | Records | Run | Result |
|---|---|---|---|---|
| 2.1 | `823b8ea` | the commits after it (documents and records only) | `r12` | `SIGNOFF PASS`: 29 checks pass, `goals` 9 of 9; own checks pass but `check-port-trace` (`bist` at zero delay) and `check-port-trace-sdf` (pending) |
| 2.1, second build | `e8448fd` | | `r11` | `SIGNOFF FAIL`: `slack` and `goals` (hold -0.118 ns at slow into `clk_link`, setup +0.058 ns), which the last full route took; `823b8ea` repairs them in the electrical stage |
| 2.1, first build | `687d6a0` | | `r11` (first attempt) | stopped in placement: setup repair aborted in OpenSTA (`e8448fd` keeps buffer removal out of the flow's setup repairs) |
| 2.0 | `7cb3d1e` | `e60be28`, `68e424c` | `r9` | `SIGNOFF FAIL`: `electrical` (one net at 390.1 fF in shift), 28 checks pass, `goals` 9 of 9; own checks pass but `check-port-trace` (run `bist`). Both answered in release 2.1 (below) |
| 2.0, third run | `570cd70` | | `r10` | stopped in sign-off: `slack` (shift hold -0.043 ns) and `electrical` (301.5 fF); its change was taken out (`a164717`) |
| 2.0, first run | `804863f` | | `r8` | stopped in the first ECO round (EST-0104) |
| 1.3 | release 1.2 at `604101b` and the transplant, placement and first route at `9d2dbaa` in the clean clone `r6`; the repair rounds to the third route at `028e7a0`; the fix round, final stage and GDS at `69bc919` | `e5ede77` to `3f87062` | `r7` | `SIGNOFF OPEN`: 29 checks pass, `goals` open (setup +0.039 ns, hold +0.020 ns against the release's +0.20 and +0.05); own checks pass |
| 1.3, first run | `9eb9535` | `c3d6599` to `604101b` | `r5` | `SIGNOFF FAIL`: `equiv`, `frozen`, hold |
| 1.2 | `ddcbae8` | the commits after it (documents and records only) | `r4` | `SIGNOFF PASS`, own checks pass |
| 1.1 | `277eec4` | `d1e3684`, `8eafb41`, `5820186` | `s13` | `SIGNOFF PASS`, own checks pass |
| 1.0 | `9d17ca0` (RTL and flow of `4d8bf34`) | `48b8ede` | `s11` | `SIGNOFF PASS`, own checks pass |

Each release run is a clean clone beside the specification's lock with an
empty build folder. Releases 1.0 to 2.0 build from their commits (`git
checkout 69bc919` and `make eco-signoff` rebuild release 1.3, release 1.2's
database first); they were not rebuilt for release 2.1. Release 2.0's two
misses were answered as follows. The capacitance miss in shift mode came from
a hold cell that the shift round put on the undesigned scan enable net and
that later rounds saw without wires; the tree of `flow/stitch.tcl` and
`flow/scan_enable.tcl` keeps hold cells off it, the rounds now time such nets
on their global-route estimate, and `9_6_electrical` checks every mode on
extracted wires. The `bist` port-trace difference came from two `clk_core` to `clk_link`
crossings that launched at a core edge with a link edge and from the lanes'
asynchronous stop, where neither zero-delay simulation behaved as the layout
does with its delays; the RTL change removes them, and
`make check-port-trace-sdf` compares the RTL with the final netlist under
routed SDF. Release 2.1's port traces still differ in other places (below). The runs are in `runs/r18-release-2-1.rst`, the review in
`doc/design_review.rst` (Release 2.1).

## Release 2.1 against release 2.0

Figures of run `r12` (`runs/signoff.csv`, `runs/r18-release-2-1.rst`) at
commit `823b8ea`, against run `r9`.

| Item | Release 2.0 (`r9`) | Release 2.1 (`r12`) | Target |
|---|---|---|---|
| Sign-off | `SIGNOFF FAIL` (`electrical`, shift); own checks pass but the port traces | `SIGNOFF PASS`: 29 checks pass, `goals` 9 of 9; own checks pass but the port traces (pending); one commit, clean clone | `SIGNOFF PASS` with `signoff/dhp.toml` and the locked limits and bench; own checks pass; one commit, clean clone |
| Port traces, zero delay | 11 of 12 runs identical to the RTL (`bist` differs) | 11 of 12 runs identical to the RTL; `bist` differs from 42,282,549 ps, where the bench changes `bist_en` in the time step of a core edge and the zero-delay netlist takes it one edge later (missed, pending) | 12 of 12 (a zero-delay artefact of the layout netlist judged with routed SDF) |
| Port traces, routed SDF | not run | `bist` and `linkreset` to 200 us, 0 SDF errors: `bist` differs at slow from 579,213 ps (the lanes' first change after `rst_n` seen one core edge later at core_clk edges) and at fast from 39,582,333 ps, after the first BIST hold; `linkreset` differs at slow from 579,213 ps and at fast from 76,218,597 ps (missed, pending) | `bist` and one functional run identical to the RTL at slow and fast |
| Differences against release 2.0's RTL (`140bf16`) |  | all twelve runs differ only in the predicted classes (`tests/cases/port_trace_release_2_0.json`, 12 of 12 as predicted): the restart one beat later after `rst_n` and link resets, the stop two or three core cycles after the reset is taken, the frame-cut boundary, and in `bist` the bench's reaction to the later status | only the listed cycles, each with its reason |
| `electrical`, every mode and corner | one net at 390.1 fF (shift) | 28 of 28 items, no slew, capacitance or fanout miss (the last stage's own check agrees in 9 mode and corner pairs) | no item over its limit |
| Setup, slow, func and bist / shift | +0.299 / +2.594 ns | +0.247 / +2.586 ns | at least +0.20 / +2.0 ns |
| Hold, fast, every mode; `lnk_data` against `lnk_clk` | +0.095; +0.221 ns | +0.091 (func, bist), +0.086 (shift); +0.221 ns | at least +0.05; at least +0.105 ns |
| `clk_core` skew (own check); clock slew | 0.337 ns; 108 ps | 0.327 ns slow, 0.217 typ, 0.146 fast; 89.6 ps | at most 0.5 ns; at most 125 ps |
| Peak-workload power, typ | 50.30 mW | 50.22 mW | at most 50.9 mW |
| Long-wire buffers (`wire*`); wire length | 708; 3.11e6 um | 738 (249 on the pedestal write data); 3.18e6 um | at most 1,933; below 3.20e6 um |
| Spare cells | 145 islands, worst 175.5 um | 145 islands, 1,160 cells; worst distance 167.6 um (flop) to 172.2 um (AND-OR) | every kind within 200 um (`check-spares`) |
| Die, pins, pad order; utilization | 7,677,029 um2; 51.1% / 51.6% | 7,677,029 um2, the same pins and pad order; 51.1% without spares, 51.7% with them (56.0% as placed, sign-off) | unchanged; about 52% |
| Placed cells and cell area (sign-off) | 35,739; 773,098 um2 | 35,574; 778,624 um2 |  |
| Scan enable tree | none (repair buffers, a hold cell at its root) | 939 `sg13g2_buf_4` leaves of at most 8 pins, 118 `sg13g2_buf_8`, 17 `sg13g2_buf_16` and a root, three delay cells ahead of it; no ECO cell on it | designed, kept out of repair, hold met ahead of the root or at the leaves |
| Scan chains | six, flushed with routed SDF | six chains of 1,071 or 1,072 shift cycles, every functional flop, spare flops on none; flushed without delays and with routed SDF at slow and fast (0 mismatches); BIST done 5,652 core cycles after `bist_en` without delays and at fast, 5,653 at slow | six, every functional flop, flushed at slow and fast with routed SDF |
| Mutant survivors of sign-off's draw | 13, 17, 29 | 27 of 30 caught; 13 caught by the unit bench `dhp_mbist_tb`, 16 (17 before) and 29 proved equivalent (`make formal`) | none without a better test or a recorded proof |
| IR drop, current density, TM2 spacing, DRC, LVS | met | 0.32% (3.89 mV, `VDD`), 22.2% of the LEF limit (Metal1 rail) at 1.25 x, 5.00 um, 0 markers, clean | met |

## What is closed and what is open

Closed: the specification and interface (release 1.3's behaviour, with
release 2.1's crossing rules and the lanes' stop and restart edges), the
review tables, the reference model, the RTL, the unit benches and the
top-level bench (the lock's release 1.3 bench, `signoff lock` passes),
coverage and mutants with the survivors answered, the constraints of the
three modes, the flow from synthesis to a GDS with pad ring, seal ring, fill,
spare cells and the scan enable tree, the hand-off views (`make views`, 13
views read back), the power and IR report, the integration notes, and the
scan and BIST simulations on the final netlist with routed SDF at slow and
fast, all on run `r12`'s build. Sign-off passes every check of `r12`.
Every own check passes but the port traces, which are in `signoff/pending`.

Open, or noticed and left:

- Port traces (`check-port-trace`, `check-port-trace-sdf`, pending row `port_trace`). At zero delay the final netlist of `r12` is identical to the RTL in eleven of the twelve runs; in `bist` it takes `bist_en` one core edge later than the RTL at the hold starts where the bench changes `bist_en` in the time step of a core edge (first difference at 42,282,549 ps), and the target stopped there, so its comparison of the RTL with release 2.0's ran by hand in the release clone (12 of 12 as predicted). With routed SDF, `bist` differs at slow from 579,213 ps, the lanes' first change after `rst_n`, seen one core edge later at the core_clk edges where the comparison samples them (the lanes' clock-to-pin delay at slow is suspected to exceed a core period; the receiver samples them with `lnk_clk`, which the comparison does not), and at fast from 39,582,333 ps, after the first BIST hold, for a cause not traced; `linkreset` differs at slow from 579,213 ps and at fast from 76,218,597 ps, after a link reset. The runs were ended at 200 us of about 1.8 ms, and the replay is open-loop, so a run is exact only up to its first difference.
- The last ECO round still routes the whole design again, and that route moved func setup at slow by -0.27 to -0.29 ns and hold into `clk_link` by -0.23 to -0.27 ns in `r11` and `r12`; the electrical stage repairs it afterwards (sizing and delay cells). Routing only the changed nets in a session of their own, as the electrical stage does, would avoid the loss and was not tried in the ECO rounds.
- Unit cases for the BIST hold's frame-cut boundary (H = T+28 to T+31) and for `rst_n` released after `bist_en` has fallen are missing (design review, Release 2.1, low findings).
- Sign-off's mutant draw lists survivors 13, 16 and 29 (16 was 17 before release 2.1). Mutant 13 is caught only by the unit bench, which the draw does not run; the proofs of 16 and 29 start from all zeros, and 16's holds under the specification's clocks only, not in shift mode. An equivalence proof of the queue mutant of `dhp_cm`, which survived one intermediate RTL, was written and passed outside the repository and not kept, since the release's draw catches that mutant.
- Run `r9`'s folder lost its synthesis log (`logs/0_synth.log` was overwritten by a dry run of `make -n` during the timed-simulation work); its databases, netlists and reports are unchanged.
- The metal-only ECO method on the spare cells has not been exercised by a trial ECO, and `make check-spares` does not take a list of spares that an ECO has used.
- The RTL cures of the two largest long-wire classes were costed and not taken (`doc/release_2_0.rst`).
- Still lost without a count when the BIST hold starts: triggers waiting in the trigger queue, a fill in progress and the ring's frames (interface, Resets). `rst_n` falling during a pedestal macro access can corrupt that word. `BIST_REFUSALS` saturation and `BIST_FAIL` keep and clear are checked in the unit benches only.
- `test_mode` must change only while `rst_n` is low (integration notes); the locked testbench does not assert it.
- Sign-off's own `clock_skew_ns` counts the link clock divider, which is fed about 1 ns ahead of the core flops on purpose; the own check's figure is the core tree's.
- No ATPG patterns; the scan chains are flushed only. Dynamic IR drop and the pad supplies are not analysed.

## Tools and commands

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
SymbiYosys with ABC, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the unit benches (`make unit`), the two equivalence proofs of
sign-off's surviving mutants (`make formal`),
`signoff run signoff/dhp.toml --only lock,design,bench,coverage,mutants`
(`make bench`), the flow through detailed placement with the scan enable tree
and the spare stage and its checks, the floorplan and scan chain check
(`flow/check_floorplan.py`), and `signoff run --early` on the placed database.
It takes about 12 minutes.

- `make gds` builds the layout into `build/dhp/`, each stage from the database
  of the one before: synthesis with clock gates (`flow/synth.tcl`),
  floorplan, macros, scan, grid and pad straps, placement, chain stitching
  with the scan enable tree, the spare-cell islands (`flow/spares.tcl`),
  detailed placement, the clock tree, the scan enable tree's hold delay
  (`flow/scan_enable.tcl`) and the tree's repair, routing, six ECO rounds on
  the routed database (shift, func at every corner, func at typ and at fast
  alone, shift again, and func at slow with a new detailed route), the
  electrical stage (`flow/electrical.tcl`: slew, capacitance and fanout in
  every mode at every corner on extracted wires), the final database and the
  GDS with fill and seal ring.
- `make signoff` builds it, runs the sign-off command on it and then every own
  check in `signoff/checks/` and `flow/check_clock_gates.py`, and fails if
  any of them fails. From an empty build folder the flow takes about
  52 minutes at seven threads and sign-off about 25 more, and
  the port trace comparison adds three Verilator builds. `SIGNOFF_FLAGS=--record`
  writes the run's figures to `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/dhp/views/` and reads
  each back; `make power-report` splits the sign-off power by unit and draws
  the IR-drop map; `make -j 4 check-sdf` runs the scan and BIST simulations
  with routed SDF (about 25 minutes); `make -j 4 check-port-trace-sdf`
  replays the `bist` and `linkreset` runs into the final netlist with routed
  SDF at slow and fast (about 1.5 hours whole, `PORT_TRACE_SDF_FLAGS="--until-us 200"`
  ends each run at 200 us); `make wire-census` sorts the long-wire buffers of
  the final database by the net that they repair.
- `make eco-gds` runs the functional ECO stages on `build/dhp/final.odb` for
  the patches in `eco/` (none at present; release 1.3's are at its commit).
  A metal-only change on the spare cells follows the method in
  `doc/floorplan.rst` (Spare cells).
- Trials: `flow/power_estimate.tcl` estimates the peak power of a database
  after the tree stage, and `signoff/checks/port_trace.py` and
  `port_trace_sdf.py` compare port traces of RTL and netlists (`--help`).
