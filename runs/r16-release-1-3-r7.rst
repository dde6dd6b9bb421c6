Release 1.3 release run r7
==========================

The second attempt at release 1.3 (the first, run ``r5``, is in the run
record Release 1.3 runs). Between the two, the transplant learned to prove
every choice that it takes from random patterns, every stage after it keeps
release 1.2's cells where they are, and the last rounds repair setup and hold
with one corner loaded and end with a fix round whose route keeps the global
routes of the unchanged nets (Waikato-DHP release 1.3 ECO plan, Deriving the
gate-level change and Routing and repair).

How the run was made
--------------------

``r6`` is a clean clone of ``main`` at ``604101b`` beside the specification's
lock, with an empty build folder. ``make gds FLOW_THREADS=7`` rebuilt release
1.2's database there (the RTL, flow and scripts of ``ddcbae8``; the flow's
final report read +0.257 ns of setup at slow and +0.054 ns of hold at fast,
81,747 instances against run ``r4``'s 81,722, since the multithreaded router
repeats only nearly). Release 1.2's sign-off was not repeated on it; the ECO's
``frozen`` check takes it as the start.

In ``r6``, brought to ``9d2dbaa``, ``make eco`` ran the three syntheses, the
transplant, the placement of the new cells and the first route (``3_route``).
The stages after it were restarted four times as the repair script changed
(``7e59828``, ``548b86b``, ``4686050``, ``028e7a0``): the first restart
stopped in the shift round on global-route congestion (GRT-0232) after every
ECO cell had been given placement padding and 1,564 nets had lost their
wires, and the others followed the trials below. ``r6``'s last stages ran at
``028e7a0`` for the rounds from ``8_setup`` on, on databases that earlier
commits had made, so ``r6`` is a trial, not the release.

``r7`` is a clone of ``main`` at ``028e7a0`` holding a copy of ``r6``'s
build folder up to ``3_route`` (release 1.2's database, the syntheses, the
transplant, the placement and the first route, none of whose scripts changed
after ``9d2dbaa``). ``make eco`` ran every stage from ``4_shift`` on at that
commit. At ``69bc919`` the last route of that pass was renamed ``9_route``
(the same recipe), and the fix round (``9_setup``, ``9_hold``, ``9_eco``),
the flow's final stage and the GDS ran; the changes of ``69bc919`` to the
route script touch only the fix round's scope. Sign-off with
``signoff/dhp_eco.toml``, the own checks, the views, the routed SDF runs and
the power report then ran on ``r7``'s ``build/eco``. Seven flow threads
throughout.

Stage times in ``r7`` (``build/eco/logs/times.txt``; the first three are
``r6``'s):

.. code-block:: text

   1_netlist: 244 s   2_place: 3 s   3_route: 613 s
   4_shift: 56 s   5_func: 45 s   6_route: 582 s   7_setup: 17 s   8_route: 603 s
   8_setup: 52 s   8_hold: 31 s   9_route: 625 s
   9_setup: 29 s   9_hold: 34 s   9_eco: 694 s   9_final: 87 s   10_gds: 993 s

Transplant
----------

The transplant of ``r6`` (``build/eco/reports/transplant.txt``), which
``r7`` uses:

.. code-block:: text

   proofs: 6223 run, 6223 proved, 0 failed, 0 undecided (eco_proof_91x87_gg)
   registers: 6406 in release 1.2, 6429 patched, 183 changed (0 of them found by proof alone), 23 new, 0 gone
   proof round 1: 2 clock gate groups, 122 corrections, 94 reused nets, 241 new obligations
   proofs: 241 run, 240 proved, 1 failed, 0 undecided (eco_proof_4rqpbccv)
   unproved ('fix', 'u_core.u_link.stage_q[0]', 'hold_low', 2391)
   proof round 2: 2 clock gate groups, 122 corrections, 94 reused nets, 1 new obligations
   proofs: 1 run, 0 proved, 1 failed, 0 undecided (eco_proof__yahh1z5)
   unproved ('fix', 'u_core.u_link.stage_q[0]', 'hold_low', 2392)
   proof round 3: 2 clock gate groups, 121 corrections, 94 reused nets, 0 new obligations
   gate    2 copies take a new enable for 9 registers (u_core.u_link.fetch_left_q[0] ...)
   gate    2 copies take a new enable for 16 registers (u_core.u_link.u_crc.crc[0] ...)
   corrections: 22 and, 11 and_not, 1 hold_high, 64 hold_low, 9 or, 14 or_not
   check: 0 of 6429 registers differ from the patched netlist
   cells: 806 added (23 registers), 179 removed

Every register that the patterns found unchanged was proved unchanged, and
every correction, new enable and reused net in use was proved. The two
one-cell corrections for ``u_link.stage_q[0]`` that the patterns allowed were
refused by their proofs (SAT found a state where each is wrong), and the
register took its cone, as the fault of run ``r5`` required. The delay-mapped
copy of the patched netlist adds 806 cells where the area-mapped one of ``r5``
added 697 (the plan's estimate follows the trial). Sign-off's ``equiv`` and
``rtl`` passed on this transplant's database alone (``1_netlist``, in the
trial below) before any later stage ran.

Trials on the way
-----------------

``e6`` is a development clone that ran the stages on run ``r5``'s release 1.2
database. ``r6``'s stages and a copy of its last database served as the
second trial. Each line is a change that went into the scripts.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Change
   * - ``e6`` transplant, ``equiv`` and ``rtl`` on ``1_netlist``
     - both pass (6 of 6 items each); ``r5``'s ``rtl`` failure (144 link
       registers) came from the same wrong ``stage_q[0]``
     - none
   * - ``e6`` placement-estimated setup round
     - legalisation stopped (DPL-0033): an upsized start cell overlapped an
       ECO cell that was locked
     - only start cells are locked
   * - ``e6`` same round again
     - 2,991 cells took padding and 1,609 nets lost their wires
     - padding only for the round's new and resized cells
   * - ``e6`` last setup round, extracted wires
     - 16 upsized start cells overlapped and went back, setup +0.202 to
       -0.065 ns; a second pass with every start cell kept reached -0.026
     - returned cells stay at their old size and repair runs again with every
       other cell free, up to four passes: +0.132 ns; a cell reaching past its
       row's end counts as overlapping (DPL-0004 before)
   * - ``e6`` final, sign-off ``slack``
     - setup -0.295 ns at slow through an ``sg13g2_buf_1`` on a clock gate
       enable of eight gates (198 fF, 1.14 ns), put in by the last setup
       round, which saw the new net without wire; ``frozen`` passed (7 of 7)
     - the calibrated wire model estimates new and changed nets on extracted
       wires: the same round reached +0.304 ns
   * - ``r6`` final, sign-off ``slack``
     - setup -0.100 ns at slow (``u_frame.u_ring.port_a_sel_3`` to
       ``u_mbist.bist_fail_map[6]``, through a correction cell), hold
       -0.004 ns at fast (``u_link.divider_q`` to ``u_link.link_count_q[0]``),
       after the last round had read +0.302 and +0.080 ns; ``frozen`` passed
     - a fix round after the last full route
   * - ``r6`` fix round, route of the changed nets with every other wire kept
     - the router stopped on its own wires at the pins of macros and pads
       (DRT-1010, 30 nets on Metal2 at the row buffers, then on Metal3 at the
       link pads); with those nets' wires taken off too, about 390,000
       violations and a pin without access (DRT-1231)
     - no wire kept: the unchanged nets keep their global routes and every
       net is routed again in detail
   * - ``r6`` fix round with global routes kept
     - 0 violations after the route; sign-off ``slack`` +0.074 ns setup and
       +0.010 ns hold, ``frozen`` passed; the route lost 0.025 ns of setup
       and 0.070 ns of hold against the repairs' own figures
     - margins of 0.3 ns (setup) and 0.12 ns (hold) in the fix round

Repair rounds of ``r7``
-----------------------

From the stage logs (``eco repair`` lines, worst slack in the round's own
session):

.. code-block:: text

   4_shift  shift slow setup 2.588, fast hold 0.061; 41 cells added
   5_func   func slow setup -2.484 -> 0.106, fast hold 0.061 -> 0.089; 14 cells added
   7_setup  func slow setup 0.089 -> 0.328 (wire model); 4 cells added
   8_setup  func slow setup -0.572 -> 0.201, 7 start cells back, 0.304 after the second pass; 26 cells added
   8_hold   func fast hold -0.207 -> 0.080; 44 cells added
   9_setup  func slow setup -0.302 -> 0.302, 6 start cells back, 0.302 after the second pass; 8 cells added
   9_hold   func fast hold -0.002 -> 0.089; 84 cells added

The hold misses of about -0.2 ns at fast that the rounds with the fast corner
alone find were not seen by the rounds with three corners loaded (+0.061 ns
there).

Sign-off
--------

``make eco-signoff-run SIGNOFF_FLAGS=--record`` in ``r7`` (``signoff
1.6d``, seven cores, 27 minutes; the log's check lines):

.. code-block:: text

   PASS  lock  design  size  placement  structure  antenna  equiv (6 of 6)  bench (16 of 16)
   PASS  grid  frozen (7 of 7)  parasitics  electrical  corners  slack (57 of 57)  crossings
   PASS  exceptions  sdc  constrained  clocks  power  coverage  routing  ir  lvs  macros
   PASS  gatesim (24 of 24)  rtl (6 of 6)  mutants  drc (3 of 3)
   OPEN  goals        6 of 9 items passed
   SIGNOFF OPEN dhp_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Figures (``build/signoff/eco/report.json``): setup +0.039 ns at slow in func
and bist, +2.588 ns in shift; hold +0.020 ns at fast (shift), +0.021 ns
(func, bist); clock slew 86 ps; power 50.715 mW at the peak workload (typ),
17.72 mW of it in the clock tree; IR drop 0.32% (3.86 mV); ``cells_moved``
0, ``cells_added`` 1,027, ``cells_removed`` 178, ``cells_resized`` 28,
``nets_rerouted`` 27,507; cell area 786,856 um2, 37,837 placed cells, wire
3.32e6 um. ``gatesim`` runs every bench run of the patched bench, the new
cases included, on the synthesized and the final netlist from four start
states each. The three goals open are the pending rows: setup at slow in
func and in bist (+0.039 against +0.20 ns) and hold (+0.020 against
+0.05 ns). Sign-off's mutant draw (90% caught) keeps survivors 13
(``u_frame.u_ring.bist_a_wen_q`` inverted), 17 (``u_rx.u_alive_sync.meta``
never reset) and 29 (``u_link.next_valid_q`` never reset), all in release 1.2
logic; CI's run of the same draw at ``e5ede77`` printed the same three.

The worst setup path at slow runs from ``u_regs.link_reset`` through release
1.2's link control logic to ``u_link.word_q[13]``, whose last cell is a
correction multiplexer (``eco_cell_232``); the worst hold path at fast runs
from ``u_link.divider_q`` to ``u_link.link_count_q[0]``. ``lnk_data`` against
the forwarded clock reads +0.224 ns of hold at fast (OpenSTA on the final
database with sign-off's fast parasitics, one corner loaded).

The layout picture ``doc/images/layout_1_3.png`` is ``flow/picture.tcl`` on
``r7``'s ``build/eco/final.odb`` (with ``QT_QPA_PLATFORM=offscreen``).

Own checks, views, SDF runs and power report
--------------------------------------------

``make -k eco-own-checks``: all pass. Reset from an unknown state on the
patched RTL and on the final netlist; scan flush of the six chains
(``build/eco/scan_chains.json``, with the 23 new flops); memory BIST on the
final netlist; current density at 1.25 times the workload's power at most
21.9% of the LEF limit (Metal1 rails); TopMetal2 spacing 5.00 um at the
closest; port register skew; ``clk_core`` core tree skew 0.374 ns at slow,
0.260 at typ and 0.183 at fast; 625 clock gates as in the plan. Port traces
of the twelve locked runs: the patched RTL and the final netlist are each
identical to release 1.2's RTL (``ddcbae8``) in all twelve, with no predicted
difference, and identical to each other.

``make eco-views``: 13 views written and read back. ``make eco-check-sdf``:
the scan flush (1,066 to 1,082 shift cycles a chain, 0 mismatches in 1,100
random cycles) and the memory BIST (done 5,653 core cycles after ``bist_en``
at slow, 5,652 at fast, pass) pass on the final netlist with routed SDF.
``make eco-power-report``: 50.715 mW in all, equal to sign-off's; the link
takes 1.46 mW and the register file 0.19 mW. It copied the IR map over
release 1.2's picture in the ``r7`` clone; the committed one is
``doc/images/ir_map_1_3.png``, and the target now writes there.
