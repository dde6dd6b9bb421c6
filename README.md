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

The routed layout of run `r16`, release 2.3 (supply wiring hidden; seal
ring and fill are in the GDS only; the small squares in the open rows are the
spare-cell islands), made by `flow/picture.tcl`.

**Release 2.3, run `r16`: `SIGNOFF OPEN`, not signed off.** The flow built commit `c6465aa` in a clean clone with an empty build folder at seven flow threads, and sign-off at `6a8fa0b`, whose flow inputs are `c6465aa`'s, passes 29 checks with `goals` open on wire length: 3.2250e6 um against the 3.20e6 that release 2.0 set, as in release 2.2 (pending). Both new fault entries pass, and every own check passes but the clock gate plan (one gate 42.8 um from its leaf buffer, 40 allowed) and the port traces, both pending as in release 2.2. A first sign-off of the same layout at `9896eab` failed `faults`, because both entries expected text that their tests did not print. Release 2.1 (run `r12`) is the last release that sign-off passed.

Release 2.3 is release 2.2 with two faults answered that passed every test,
and no RTL change. The pad strap stage had placed TopVia2 arrays inside the
twelve supply pads' bond pads and under the six VDD pads' TopMetal2 pins,
over the cells' own arrays (TV2.a, TV2.b). Sign-off's drc reads no cut inside
the kit's pad cells, so `flow/pad_straps.tcl` now keeps only vias between the
flow's own shapes, and `make check-pad-ring-drc` runs the kit's main and
extra rules on the pad ring cut out of the GDS. STATUS.rx_in_reset with `&&`
for `||` (rtl/dhp_core.sv, line 437) passed the locked bench, which expects 0
wherever it reads the bit; the unit bench `dhp_status_tb` reads STATUS bits 5
and 6 back over the links at the chip's ports. Each has a `[[fault]]` entry
in `signoff/dhp.toml` that plants it and must see its test fail. The runs are
in the run record Release 2.3 runs (`runs/`).

## Releases

| Release | Commit built | Records | Run | Result |
|---|---|---|---|---|
| 2.3 | `c6465aa` (flow), sign-off at `6a8fa0b` | the commits after it (the fault entries' expected text, the check's time-out, documents and records) | `r16` | `SIGNOFF OPEN`: 29 checks pass, `goals` open (wire length 3.2250e6 um, pending); own checks pass but `check-clock-gates` and the port traces (pending); the first sign-off at `9896eab` failed `faults` on the entries' expected text |
| 2.2 | `0e07ecd` | the commits after it (the link mutant's formal harness, documents and records) | `r15` | `SIGNOFF FAIL`: `goals` (wire length 3.2248e6 um against 3.2e6), 28 checks pass; own checks pass but `check-clock-gates` (one leaf buffer 42.8 um from its gate) and the port traces (pending) |
| 2.2, second build | `81bb0ec` | | `r14` | stopped in the GDS stage: trial `t10` of the same RTL had failed `goals` on wire length (3.2317e6 um), and `0e07ecd` holds the SRAM wrappers' address and data instead of clearing them |
| 2.2, first build | `97ce161` | | `r13` | stopped in the electrical stage (DPL-0033 on a cell that sizing enlarged); `81bb0ec` legalizes such cells and starts the incremental route before the first change |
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
empty build folder. Releases 1.0 to 2.1 build from their commits (`git
checkout 69bc919` and `make eco-signoff` rebuild release 1.3, release 1.2's
database first). Release 2.1 was rebuilt for release 2.2 as trial `t9`, to
run the new clear check on its layout, and the others were not. Each
release's run record in `runs/` says what it answered.

## Release 2.3 against release 2.2

Figures of run `r16` (`runs/signoff.csv`, run record Release 2.3 runs) at
commit `c6465aa`, signed off at `6a8fa0b`, against run `r15`.

| Item | Release 2.2 (`r15`) | Release 2.3 (`r16`) | Target |
|---|---|---|---|
| Sign-off | `SIGNOFF FAIL`: 28 checks pass, `goals` 8 of 9 (wire length); own checks pass but `check-clock-gates` and the port traces (pending); one commit, clean clone | `SIGNOFF OPEN`: 29 checks pass, `goals` 8 of 9 (wire length, pending); own checks pass but `check-clock-gates` and the port traces (pending); flow of one commit in a clean clone, sign-off after a fast-forward that changed no flow input | `SIGNOFF PASS` with `signoff/dhp.toml` and the locked limits and bench; own checks pass; one commit, clean clone |
| TopVia2 inside the pad cells (`check-pad-ring-drc`, own check) | not checked; TopVia2 arrays over the cells' own in 12 bond pads and 6 VDD pad pins (on its grid stage, trial `t11`: 39,156 markers, TV2.a and TV2.b among them) | no marker counted, main and extra rules; fails on `tests/faults/bond_pad_vias.py` | no marker that the ring cells alone do not give |
| STATUS bits 5 and 6 at the pins (`dhp_status_tb`) | not tested: the locked bench expects 0 wherever it reads them | pass; fails on the line 437 fault (4 errors) and on the same change in line 438 (1 error) | each bit read back as 1 and as 0 where the interface says |
| Paths through asynchronous clears (`check-async-clear`, own check) | no endpoint left to time; the clear settles 27.6 ns before H+5 at slow; hold at H +1.368 ns at fast; lanes' margin 15.1 ns | no endpoint left to time; 27.9 ns before H+5; hold at H +1.356 ns; lanes' margin 15.1 ns | every path still timed meets setup at slow and hold at fast, and the clear settles before the first capture that relies on it |
| Port traces, zero delay | 11 of 12 runs identical to the RTL; `bist` differs from 42,282,549 ps (missed, pending) | 11 of 12 runs identical to the RTL; `bist` differs from 42,282,549 ps, as in release 2.2 (missed, pending) | 12 of 12 |
| Setup, slow, func and bist / shift | +0.402 / +2.591 ns | +0.275 / +2.592 ns | at least +0.20 / +2.0 ns |
| Hold, fast, every mode; `lnk_data` against `lnk_clk` | +0.085 (func, bist), +0.062 (shift); +0.208 ns | +0.096 (func, bist), +0.093 (shift); +0.207 ns | at least +0.05; at least +0.105 ns |
| `clk_core` skew (own check); clock slew | 0.333 ns slow, 0.224 typ, 0.156 fast; 85.9 ps | 0.329 ns slow, 0.222 typ, 0.154 fast; 82.7 ps | at most 0.5 ns; at most 125 ps |
| Peak-workload power, typ | 50.81 mW | 50.82 mW | at most 50.9 mW |
| Long-wire buffers (`wire*`); wire length | 748; 3.2248e6 um (missed) | 748; 3.2250e6 um (missed, pending) | at most 1,933; below 3.20e6 um |
| Spare cells | 145 islands, 1,160 cells; worst distance 168.2 um (flop) to 176.2 um (inverter) | 145 islands, 1,160 cells; worst distance 168.2 um (flop) to 176.2 um (inverter) | every kind within 200 um (`check-spares`) |
| Utilization; placed cells and cell area (sign-off) | 51.1% / 51.7% (56.1% as placed); 35,805; 782,210 um2 | 51.1% / 51.7% (56.1% as placed); 35,805; 782,384 um2 | about 52% |
| `electrical`, every mode and corner | 28 of 28 items | 28 of 28 items | no item over its limit |
| Mutant survivors of sign-off's draw | 27 of 30 caught; 13 caught by `dhp_mbist_tb`, 16 and 28 proved equivalent (`make formal`) | the same | none without a better test or a recorded proof |
| IR drop, current density, TM2 spacing, DRC, LVS | 0.32% (3.85 mV), 22.4% (Metal1 rail), 5.00 um, 0 markers, clean | 0.32% (3.85 mV), 22.4% (Metal1 rail), 5.00 um, 0 markers with the extra rules, clean | met |

## What is closed and what is open

Closed: the specification and interface, the review tables, the reference
model, the RTL, the unit benches and the top-level bench (the lock's release
1.3 bench, `signoff lock` passes), coverage and mutants with the survivors
answered, the constraints of the three modes, the flow from synthesis to a
GDS with pad ring, seal ring, fill, spare cells and the scan enable tree, the
hand-off views, the power and IR report, the integration notes, the scan and
BIST simulations on the final netlist with routed SDF at slow and fast, the
timing of every path through an asynchronous clear that clocked logic
asserts, and the kit's rules on the pad ring, all on run `r16`'s build.
Sign-off returns `SIGNOFF OPEN` on `r16`: every check passes and `goals` is
open on the wire length; every own check passes but the clock gate plan and
the port traces. The three misses and sign-off's gap at the pad cells are in
`signoff/pending`.

Open, or noticed and left:

- Sign-off's drc reads no cut inside the kit's pad cells (pending row
  `pad_ring_drc`, a `tool:` row; tried again with signoff 1.6d on trial
  `t13`, where it passed a bond pad with 1,225 TopVia2 cuts planted over it),
  so `make check-pad-ring-drc` stands in for the pad ring. It counts no marker that the ring cells alone give: Pad.kR
  (TopVia2 under the bond pad's opening, 9,648), Pad.fR (metal exit length
  at the bond pad's edge, 807 over six layers) and Pad.d1R (opening to
  Activ, 91) are the kit's bond pad and I/O cells as the flow abuts them and
  are listed, not counted; whether to change the bond pad for them is not
  settled. Markers within 10 um beyond the ring cells, where the cut ends
  shapes, are listed and left to sign-off's drc of the whole die. KLayout
  crashed once on exit and hung once in the extra rules during these runs;
  the check runs such a run once more and fails if it is still incomplete.
- Setup at slow is +0.275 ns against release 2.2's +0.402 ns on the same RTL
  and a change that only removes vias inside the pad cells; not traced
  beyond the flow's known lack of repeatability (below).
- Port traces (`check-port-trace`, `check-port-trace-sdf`, pending row
  `port_trace`), unchanged from release 2.1. At zero delay the final netlist
  of `r16`, as of `r15`, takes `bist_en` one core edge later than the RTL where the bench
  changes it in the time step of a core edge (`bist`, from 42,282,549 ps),
  and the target stops there, so its comparison of the RTL with release
  2.0's ran by hand on `r15` (12 of 12 as predicted; the RTL is unchanged
  since). On `r15` with routed SDF to 200 us both
  runs differ at slow from 579,213 ps, the lanes' first change after `rst_n`
  seen one core edge later at the core_clk edges where the comparison samples
  them (the receiver samples with `lnk_clk`, which the comparison does not),
  and at fast `bist` from 39,582,333 ps and `linkreset` from 76,218,597 ps,
  for causes not traced; `make check-port-trace-sdf` was not run on `r16`.
- Wire length misses release 2.0's goal by 0.8% (pending row
  `dhp:goals:wire_length_um`), and one clock gate stands 42.8 um from its
  leaf buffer against the floorplan's 40 um (pending row `clock_gates`);
  `runs/r19-release-2-2.rst` gives both causes.
- The clears into the receiver's ADC side (from the BIST hold and
  `CONTROL.rx_reset`) land at any phase of `adc_clk`, so `check-async-clear`
  leaves their `clk_adc` endpoints untimed. Every ADC-side register but the
  FIFO's storage is on that clear, and the storage is read only behind the
  pointers that it resets. The lanes' outputs after `hold_q` are judged by a
  mask of three core periods taken from the RTL, not by a proof.
- `units_reset_window` holds in every zero-delay run; with delays it can fire
  when `rst_n` rises close to a core edge, and `dhp_hold_clear_tb` turns
  assertions off while it holds the clear back (specification, Registers that
  the hold does not clear).
- The last ECO round still routes the whole design again, and that route
  moves func setup at slow by about -0.27 ns and hold into `clk_link` by
  about -0.25 ns; the electrical stage repairs it afterwards. The flow is not
  repeatable across CPU sets here: trial `t10` and run `r13` built the same
  RTL and flow at seven threads on different cores and came out of the last
  ECO round with setup +0.322 / +0.306 ns.
- Unit cases for the BIST hold's frame-cut boundary (H = T+28 to T+31) and
  for `rst_n` released after `bist_en` has fallen are missing (design review,
  Release 2.1, low findings).
- Sign-off's mutant draw lists survivors that the project answers with a unit
  bench and two proofs (test results, Mutant survivors). The proofs start
  from all zeros, and one holds under the specification's clocks only, not
  in shift mode.
- The metal-only ECO method on the spare cells has not been exercised by a
  trial ECO, and `make check-spares` does not take a list of spares that an
  ECO has used.
- The RTL cures of the two largest long-wire classes were costed and not taken (`doc/release_2_0.rst`).
- Still lost without a count when the BIST hold starts: triggers waiting in
  the trigger queue, a fill in progress, the ring's frames, and the
  receiver's open row and frame (interface, Resets). `rst_n` falling during a
  pedestal macro access can corrupt that word. `BIST_REFUSALS` saturation and
  `BIST_FAIL` keep and clear are checked in the unit benches only.
- `test_mode` must change only while `rst_n` is low (integration notes); the
  locked testbench does not assert it.
- Sign-off's own `clock_skew_ns` counts the link clock divider, which is fed
  about 1 ns ahead of the core flops on purpose; the own check's figure is
  the core tree's.
- No ATPG patterns; the scan chains are flushed only. Dynamic IR drop and the
  pad supplies are not analysed.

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
  check in `signoff/checks/` and `flow/check_clock_gates.py`, among them
  `make check-async-clear` and `make check-pad-ring-drc` (the kit's main and
  extra rules on the pad ring, where sign-off's drc reads no cut inside the
  pad cells; about 15 minutes at eight threads), and fails if any of them
  fails. From an empty
  build folder the flow took 47 minutes at seven threads on this
  machine in run `r15` and 80 in run `r16`, which shared the machine with
  other runs; sign-off with the extra rules and the two faults takes about
  51 minutes, and the own checks about 50 more, the port trace comparison
  with its three Verilator builds the longest. `SIGNOFF_FLAGS=--record`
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
