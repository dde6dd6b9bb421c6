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

The routed layout of run `r9`, release 2.0 (supply wiring hidden; seal
ring and fill are in the GDS only; the small squares in the open rows are the
spare-cell islands), made by `flow/picture.tcl`.

**Release 2.0, run `r9`: `SIGNOFF FAIL`, not signed off.** Sign-off passes 28 of the 29 checks that apply, `goals` with every release 2.0 timing, power and wire-length target among them. `electrical` fails on one net in shift mode: a hold cell that the shift round put on the scan enable pad's net drives 390.1 fF against its 300 fF limit at slow. Of the own checks, every one passes but the port-trace comparison, whose `bist` run differs from release 1.3's RTL on the final netlist (not on the synthesized one). Both misses stand in `signoff/pending` with their causes. A third run (`r10`) at the capacitance miss made it worse and its change was taken out, so main builds what `r9` built.

Release 2.0 is release 1.3's function in the RTL, built from synthesis in a
clean clone of commit `7cb3d1e` with an empty build folder at seven flow
threads: the flow without its fixed wire-length rule, 145 islands of spare
cells for metal-only ECOs, and the floorplan, clock gates and clock trees of
release 1.2. Release 1.2 (run `r4`) stays signed off, and release 1.3 (run
`r7`, an ECO on release 1.2) stays `SIGNOFF OPEN` on its own timing targets.

## Releases

| Release | Commit built | Records | Run | Result |
|---|---|---|---|---|
| 2.0 | `7cb3d1e` | the commits after it (documents and records, with `570cd70` taken out again by `a164717`) | `r9` | `SIGNOFF FAIL`: `electrical` (one net at 390.1 fF in shift), 28 checks pass, `goals` 9 of 9; own checks pass but `check-port-trace` (run `bist`) |
| 2.0, third run | `570cd70` | | `r10` | stopped in sign-off: `slack` (shift hold -0.043 ns) and `electrical` (301.5 fF); its change was taken out (`a164717`) |
| 2.0, first run | `804863f` | | `r8` | stopped in the first ECO round (EST-0104) |
| 1.3 | release 1.2 at `604101b` and the transplant, placement and first route at `9d2dbaa` in the clean clone `r6`; the repair rounds to the third route at `028e7a0`; the fix round, final stage and GDS at `69bc919` | `e5ede77` to `3f87062` | `r7` | `SIGNOFF OPEN`: 29 checks pass, `goals` open (setup +0.039 ns, hold +0.020 ns against the release's +0.20 and +0.05); own checks pass |
| 1.3, first run | `9eb9535` | `c3d6599` to `604101b` | `r5` | `SIGNOFF FAIL`: `equiv`, `frozen`, hold |
| 1.2 | `ddcbae8` | the commits after it (documents and records only) | `r4` | `SIGNOFF PASS`, own checks pass |
| 1.1 | `277eec4` | `d1e3684`, `8eafb41`, `5820186` | `s13` | `SIGNOFF PASS`, own checks pass |
| 1.0 | `9d17ca0` (RTL and flow of `4d8bf34`) | `48b8ede` | `s11` | `SIGNOFF PASS`, own checks pass |

Each release run is a clean clone beside the specification's lock with an
empty build folder. Releases 1.0 to 1.3 build from their commits (`git
checkout 69bc919` and `make eco-signoff` rebuild release 1.3, release 1.2's
database first); they were not rebuilt for release 2.0. The plan of release
2.0 is `doc/release_2_0.rst`, its review is in `doc/design_review.rst`
(Release 2.0 plan), and its runs are in `runs/r17-release-2-0.rst`.

## Release 2.0 against releases 1.3 and 1.2

Figures of run `r9` (`runs/signoff.csv`, `runs/r17-release-2-0.rst`).

| Item | Release 1.2 (`r4`) / 1.3 (`r7`) | Release 2.0 (`r9`) | Target |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` / `SIGNOFF OPEN` | `SIGNOFF FAIL`: 28 checks pass, `goals` 9 of 9, `electrical` fails on one net in shift (pending); own checks pass but the port traces (pending); one commit, clean clone | `SIGNOFF PASS` with `signoff/dhp.toml`, own checks pass, one commit, clean clone |
| Function | | port traces of the final netlist identical to release 1.3's RTL (`140bf16`) in eleven of the twelve runs of the locked bench, `bist` differs (`check-port-trace`); the four behaviours' cases pass on the RTL (`bench`) and on the netlists (`gatesim`, 24 of 24) | missed: the `bist` run differs (pending); the cases pass |
| Setup, slow, func and bist / shift | +0.257, +0.039 / +2.588 ns | +0.299 / +2.594 ns | met (at least +0.20 / +2.0) |
| Hold, fast, every mode; `lnk_data` against `lnk_clk` | +0.058, +0.020; +0.222, +0.224 ns | +0.095 ns (every mode); +0.221 ns | met (at least +0.05; +0.105) |
| `clk_core` skew (own check); clock slew, typ | 0.348, 0.374 ns; 86 ps | 0.337 ns slow, 0.218 typ, 0.140 fast; 108 ps | met (at most 0.5 ns; 125 ps) |
| Peak-workload power (typ) | 50.35, 50.715 mW | 50.30 mW | met (at most 50.9 mW) |
| Long-wire buffers (`wire*`); wire length | 3,757; 3.20e6, 3.32e6 um | 708; 3.11e6 um | met (at most 1,933; below 3.20e6 um) |
| Spare cells | none | 145 islands, 1,160 cells (21,310 um2); worst distance to a logic cell 169.1 um (flop) to 175.5 um (AND-OR) | met (every kind within 200 um, `check-spares`) |
| Die, pins, pad order | 7,677,029 um2 | 7,677,029 um2, the same pins and pad order | met |
| Utilization (own figure, floorplan) | 51.1% | 51.1% without spares, 51.6% with them (55.9% as placed, sign-off) | met (about 52%) |
| Placed cells and cell area (sign-off) | 36,923; 775,335 um2 (`r4`) | 35,739; 773,098 um2 | |
| Scan chains | six, every flop | six, every functional flop (6,429 flops, 1,070 to 1,071 shift cycles a chain), spare flops on none; flushed on the final netlist without delays and with routed SDF at slow and fast | met |
| Mutant survivors of sign-off's draw | 13, 17, 29 | 13 caught by the unit bench `dhp_mbist_tb` (planted ring fault), 17 and 29 proved equivalent (`make formal`); the draw still lists all three, since it runs only the top-level bench | met (none without a better test or a recorded proof) |
| IR drop, current density, TM2 spacing, DRC, LVS | met | 0.33% (3.92 mV, `VDD`), 19.9% of the LEF limit (Metal1 rails) at 1.25 x, 5.00 um, 0 markers, clean | met |

## What is closed and what is open

Closed: the specification and interface (release 1.3's behaviour, now in the
RTL), the review tables, the reference model, the RTL, the unit benches and
the top-level bench (the lock's release 1.3 bench, `signoff lock` passes),
coverage and mutants with the survivors answered, the constraints of the
three modes, the flow from synthesis to a GDS with pad ring, seal ring, fill
and spare cells, the hand-off views (`make views`), the power and IR report,
the integration notes and the scan and BIST simulations on the final netlist
with routed SDF at slow and fast, all on run `r9`'s build. Sign-off passes every check of `r9` but `electrical`, and every own check passes but the port-trace comparison; both are in `signoff/pending`.

Open, or noticed and left:

- `electrical`, capacitance in shift mode: `hold7087`, an `sg13g2_dlygate4sd3_1` that hold repair in the shift round put on `scan_en_core`, drives the scan enable tree with 390.1 fF at slow (349.1 typ, 308.1 fast) against 300. The ECO rounds in between see its net without wires, since only the last round routes, and func and bist hold `scan_en` at 0, so only shift mode checks it. Attempts: trial `t3` (a repair `sg13g2_buf_1` at 342.8 fF, fixed by keeping `sg13g2_buf_1` out of the rounds' `repair_design`), `r8` (an estimate ahead of the extraction, which stopped on EST-0104), `r10` (no hold cell on the test pads' nets, which left -0.043 ns of shift hold and another hold cell at 301.5 fF). Trial `t6`, a sixth round in shift mode with its own route on a copy of `r9`'s routed database, cleared the capacitance miss, but sign-off's `electrical` still failed one item there (a fanout of 9 against 8 in the timing reports), so the round is not in the flow yet (run record, Trial t6).
- Port traces, run `bist`: at each start of the BIST hold the final netlist's lanes go low one `lnk_clk` period after release 1.3's RTL's, and from about 300 ms on the lanes run one beat behind; the bench itself passes on the netlist (`gatesim`). The synthesized netlist gives traces identical to the RTL's in that run, so the layout's netlist is suspected, most likely its clock network in the zero-delay simulation where the divided link clock and the core flops change in one time step. Not settled: no simulation with delays was run of that bench run.
- Sign-off's mutant draw still lists survivors 13, 17 and 29. Mutant 13 is
  caught only by the unit bench, which the draw does not run (a checker bound
  into the top-level bench caught it, but sign-off's design check refuses a
  bench that reaches inside the design). The proofs of 17 and 29 start from
  all zeros, and 17's holds under the specification's clocks only, not in
  shift mode.
- The metal-only ECO method on the spare cells (`doc/floorplan.rst`, Spare
  cells) has not been exercised by a trial ECO, and `make check-spares` does
  not yet take a list of spares that an ECO has used.
- The RTL cures of the two largest long-wire classes (a narrow pedestal
  upload broadcast, the BIST compare by macro row) were costed and not taken
  (`doc/release_2_0.rst`); 708 long-wire buffers remain, 218 of them on the
  pedestal write data.
- The ECO rounds buffer weak drivers that the length rule's buffers used to
  drive (804 in trial `t3`, 268 in `r4`), so the total buffer count falls
  less than the long-wire count.
- Still lost without a count when the BIST hold starts: triggers waiting in
  the trigger queue, a fill in progress and the ring's frames (interface,
  Resets). `rst_n` falling during a pedestal macro access can corrupt that
  word. `BIST_REFUSALS` saturation and `BIST_FAIL` keep and clear are
  checked in the unit benches only.
- `test_mode` must change only while `rst_n` is low (integration notes); the
  locked testbench does not assert it.
- Sign-off's own `clock_skew_ns` counts the link clock divider, which is fed
  about 1 ns ahead of the core flops on purpose; the own check's figure is
  the core tree's.
- No ATPG patterns; the scan chains are flushed only, and a pattern generator
  must model the clock gates in capture. Dynamic IR drop and the pad supplies
  are not analysed.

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
(`make bench`), the flow through detailed placement with the spare stage and
its checks, the floorplan and scan chain check (`flow/check_floorplan.py`),
and `signoff run --early` on the placed database. It takes about 16 minutes.

- `make gds` builds the layout into `build/dhp/`, each stage from the database
  of the one before: synthesis with clock gates (`flow/synth.tcl`),
  floorplan, macros, scan, grid and pad straps, placement, chain stitching,
  the spare-cell islands (`flow/spares.tcl`), detailed placement, the clock
  tree and its repair, routing, five ECO rounds on the routed database
  (shift, func at every corner, func at typ, at fast and at slow alone, the
  last with a new detailed route), the final database and the GDS with fill
  and seal ring.
- `make signoff` builds it, runs the sign-off command on it and then every own
  check in `signoff/checks/` and `flow/check_clock_gates.py`, and fails if
  any of them fails. From an empty build folder the flow takes about
  60 minutes at seven threads and sign-off about 30 more, and the port trace
  comparison adds two Verilator builds. `SIGNOFF_FLAGS=--record` writes the
  run's figures to `runs/signoff.csv`.
- `make views` writes the hand-off views into `build/dhp/views/` and reads
  each back; `make power-report` splits the sign-off power by unit and draws
  the IR-drop map; `make -j 4 check-sdf` runs the scan and BIST simulations
  with routed SDF (about 25 minutes); `make wire-census` sorts the long-wire
  buffers of the final database by the net that they repair.
- `make eco-gds` runs the functional ECO stages on `build/dhp/final.odb` for
  the patches in `eco/` (none at present; release 1.3's are at its commit):
  the patched copy, three syntheses, the transplant with a SAT proof of every
  choice that it takes from random patterns, placement of the new cells with
  every start cell locked, the repair and route rounds, the flow's final
  stage and the GDS. A metal-only change on the spare cells follows the
  method in `doc/floorplan.rst` (Spare cells).
- Trials: `flow/power_estimate.tcl` estimates the peak power of a database
  after the tree stage, and `signoff/checks/port_trace.py` compares port
  traces of RTL and netlists (`--help`).
