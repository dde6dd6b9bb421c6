Release 2.0 runs
================

Release 2.0 builds release 1.3's RTL from synthesis (Waikato-DHP release 2.0
plan). The trials below decided the flow's changes, and the release run
``r8`` is ``make signoff`` in a clean clone of one commit.

Long wires at global route (t0, t1, t2)
---------------------------------------

Three builds of ``140bf16`` (release 1.3's RTL in ``rtl/``) ran to global
route (``ROUTE_STOP=global make route``), with four or three flow threads:
``t1`` and ``t2`` in clean clones, ``t0`` in the working checkout, whose
changes at the time touched only the check targets and sign-off goals. ``t0`` is the flow as it was, ``t1`` has no
wire-length limit in ``flow/place.tcl`` and ``flow/stitch.tcl``, and ``t2``
a limit of 1000 um. Placement repair in ``t0`` printed::

  [WARNING RSZ-0065] max wire length less than 3397u increases wire delays.
  [INFO RSZ-0037] Found 1148 long wires.
  [INFO RSZ-0038] Inserted 6317 buffers in 1533 nets.

and in ``t1``::

  [INFO RSZ-0034] Found 342 slew violations.
  [INFO RSZ-0035] Found 461 fanout violations.
  [INFO RSZ-0038] Inserted 3202 buffers in 771 nets.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``t0`` (300 um)
     - ``t1`` (none)
     - ``t2`` (1000 um)
   * - long-wire buffers (``wire*``)
     - 3,788
     - 701
     - 862
   * - buffers and delay cells, area
     - 10,857, 150,421 um2
     - 7,770, 110,958 um2
     - 7,951, 114,870 um2
   * - standard cells
     - 36,205
     - 33,118
     - 33,299
   * - global-route wire (GRT-0018)
     - 4,020,818 um
     - 3,854,059 um
     - 3,878,215 um
   * - worst ``clk_core`` setup after the route stage's repair
     - +0.28 ns
     - +0.29 ns
     - +0.21 ns

The worst path of every trial after repair is a scan hop into the link
(``scan_lockup_1_2`` to ``u_link.active_q``, +0.07 ns in ``t1``), which the
flow times in func because it leaves ``scan_en`` free, and which sign-off
times only in shift. ``t1`` was taken (``7210540``): the census by class is
in the plan.

Trial t3: the flow without the length rule to sign-off
------------------------------------------------------

A clean clone of ``7210540`` (``make gds FLOW_THREADS=6``, then ``make
signoff`` with nine sign-off cores), with the fast hold round at 0.1 ns of
margin and no spare cells. Route 716 s, GDS 936 s.

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
   FAIL  record       14 of 17 items passed
   figures: ... cell_area_um2=7.5154e+05 wire_length_um=3.0919e+06 power_mw=50.273
            setup_slack_ns=0.27135 hold_slack_ns=0.051701
   SIGNOFF FAIL dhp (not signed off): 28 passed; failed: electrical, record
   FAIL: 1 port groups with a register off its clock's mean arrival by more than the bar

Every other check passed, ``goals`` (9 of 9) included, and so did every own
check but the port skew and the port traces. The port traces of the ``bist``
run differed from release 1.3's RTL, which was missed when the results were
first read (see Release run r9). ``record`` compares with the figures recorded for release 1.2, which
the release run records anew. The misses that were read and their fixes
(``9d59f96``):

* ``electrical``: ``wire6765/X 342.8 fF (at most 300)`` at slow, 307.5 fF at
  typ, an ``sg13g2_buf_1`` that repair in the shift round put on a net of the
  common-mode band. The rounds after it saw the net without wires, since only
  the last round routes, and read it as unloaded. Each round now estimates
  such nets on the calibrated wire model before the extraction replaces the
  estimate on the routed ones, as the release 1.3 ECO's repair does.
* Port skew: ``clk_adc adc_data adc_strobe ... worst off 0.509 (bar 0.395)
  OVER at u_core.u_rx.lead_cap[25]``. The placer had put the ADC clock mux
  220 um further north than in release 1.2, and the falling-edge branch's
  ``sg13g2_inv_8`` beside it gave its outer group buffers 0.61 to 0.88 ns of
  input slew (0.34 to 0.56 ns in ``r4``). On ``t3``'s placement, with the
  clock tree stages rerun in a scratch build:

  .. list-table::
     :header-rows: 1

     * - Falling-edge branch
       - Worst offset, slow
       - Worst clock slew at the flops, typ
     * - ``sg13g2_inv_8`` at the mux (``t3``)
       - 0.509 ns
       - 107 ps
     * - ``sg13g2_inv_16`` and ``sg13g2_buf_16`` group buffers at the mux
       - 0.454 ns
       -
     * - group buffers beside the inverter, long leaves
       - 0.199 ns
       - 710 ps
     * - ``sg13g2_inv_8`` level with the flops
       - 0.338 ns
       - 95 ps
     * - ``sg13g2_inv_16`` level with the flops (taken)
       - 0.247 ns
       - 95 ps

* Hold: +0.052 ns at fast in shift, on the receiver FIFO's paths to its read
  register (``u_rx.fifo_mem[7][22]`` to ``u_rx.rx_data[14]``), which only
  the shift round repairs, with 0.05 ns of margin. It now keeps 0.1 ns, as
  the fast func round does (+0.087 ns in func at fast in ``t3``).

``t3`` had 703 long-wire buffers in its final database (215 of them on the
pedestal write data) and 34,551 placed cells against ``r4``'s 36,923. The
last ECO rounds buffered 804 weak drivers (268 in ``r4``), which the length
rule's buffers had driven before.

Release run r8 and trial t4: EST-0104
-------------------------------------

``r8`` was the first release run, ``make gds FLOW_THREADS=7`` in a clean
clone of ``804863f`` with an empty build folder, and ``t4`` a trial of
``9d59f96`` (``t3``'s databases to ``6_dplace``, four threads). Both stopped
in the first ECO round, after the route (645 s in ``r8``)::

  eco: 321 buffers into macro inputs made sg13g2_buf_4
  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 142 EST-0104

The wire-model estimate that ``9d59f96`` put ahead of the extraction left the
parasitics in a state that the first inserted buffer could not update. The
same round ran on ``t3``'s routed database after the estimate was taken out
again, with the capacitance miss answered instead by keeping
``sg13g2_buf_1`` out of the rounds' ``repair_design`` (``7cb3d1e``)::

  [INFO RSZ-0038] Inserted 311 buffers in 338 nets.
  [INFO RSZ-0032] Inserted 148 hold buffers.
  eco: shift, 1263 cells added, 1728 nets lost their wires

The long-wire buffers that the round added were one ``sg13g2_buf_8`` and one
``sg13g2_buf_2``, where ``t3``'s shift round had added two ``sg13g2_buf_1``.
``r8``'s database up to the route (``7_cts``) passed the port skew check
(worst 0.248 ns against 0.395) and the spare check (worst 171.3 um).

Trial t5: CI's flow with the spare stage
----------------------------------------

A clean clone of ``804863f`` holding ``t3``'s databases up to ``5_stitch``
ran ``make ci-flow``: the spare stage, detailed placement, the report stage,
the floorplan check and the early sign-off. All passed::

  spares: 140 islands on the grid, 45 of them moved off macros, halos and blockages
  spares: 10031 free row sites taken as logic cells
  spares: 77 logic cells out of reach of the grid's islands
  spares: 145 islands (5 added for coverage), 1160 cells, 21310 um2, 37638 logic cells within 190 um
  ok   utilization 52.8% within 49.0..55.0% (52.3% without the spare cells)
  ok   6429 of 6429 scan flops on a chain
  ok   0 of 145 spare flops on a chain

Spare-cell check
----------------

``make check-spares`` was developed on release 1.2's stitched database
(``r4``'s ``5_stitch.odb``) carried through the spare stage and the flow to
its final stage, where it passed (worst 171.7 um for the flop, 178.0 um for
the AND-OR). It was seen to fail on three bad databases:

.. code-block:: text

   r4 final.odb (no spares):     FAIL 0 spare islands found
   7_cts, island 00_00 removed:  FAIL 15 logic cells farther than 200 um from a spare flop
                                 (293.2 um, macro_out_buffer6348 at (367.7, 478.2)), 6 failed
   7_cts, island 03_00 moved 150.24 um west:
                                 FAIL 42 logic cells farther than 200 um from a spare flop
                                 (234.9 um, u_core.u_rx.trail_cap[23]), 6 failed

A move off the site grid failed the placement item as well (``FAIL 1152 of
1160 spare cells placed on a row and its sites``). Removing island 10_04
still passed, since the moved islands around it overlap there.

Release run r9
--------------

``r9`` is release 2.0's run: a clean clone of ``7cb3d1e`` beside the
specification's lock with an empty build folder, ``make gds
FLOW_THREADS=7``, ``make signoff-run SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record``, and after it, side by side, ``make -k
own-checks``, ``make views``, ``make power-report``, ``make wire-census``
and ``make -j 4 check-sdf``. No stage was copied from another clone or made
at another commit. The flow took 46 minutes (route 652 s, the last ECO round
727 s), sign-off 22 minutes.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
   capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold7087/X 390.1 fF (at most 300)
   PASS  goals        9 of 9 items passed
   figures: bench_row_cycles=76 synth_cells=24056 cell_area_um2=7.731e+05 wire_length_um=3.1089e+06
            power_mw=50.303 setup_slack_ns=0.29884 hold_slack_ns=0.094598
   SIGNOFF FAIL dhp (not signed off): 28 passed; failed: electrical

``hold7087`` is an ``sg13g2_dlygate4sd3_1`` that hold repair in the shift
round put on ``scan_en_core``, the scan enable pad's net, so that it drives
the whole scan enable tree. The rounds after it see its net without wires,
since only the last round routes, and func and bist hold ``scan_en`` at 0,
so only shift mode checks it.

The own checks:

.. code-block:: text

   PASS: RESET_XCHECK (RTL and final netlist)
   PASS: SCAN_SHIFT   six chains of 1,070 and 1,071 shift cycles, 4 x 2,174 cycles, 0 mismatches
   PASS: MBIST        done 5,650 core cycles after bist_en rose
   PASS: current density   Metal1 rails 19.9% of the LEF limit at 1.25 x
   PASS: TopMetal2 spacing  closest 5.00 um
   PASS: utilization  51.1% without spares, 51.6% with them
   PASS: port register skew   clk_adc worst 0.248 ns (bar 0.395)
   PASS: core clock skew       0.337 ns slow, 0.218 typ, 0.140 fast
   PASS: clock gates           645 gates, 3,681 of 6,429 flops, 145 spare flops not clocked
   PASS: spare cells           145 islands, worst 169.1 um (flop) to 175.5 um (AND-OR)
   FAIL: compare did not pass  (port traces)
   run bist  DIFFERS, 247415 of 308829 lines, first at 42269315 ps adc_clk: lnk_data 00 / 2d (A / B)
   compare: 11 of 12 runs identical

In the ``bist`` run the final netlist's lanes go low one core cycle after
the RTL's at four BIST hold starts, and from about 300 us on they run one
beat behind (first written here as one ``lnk_clk`` period and 300 ms; the
timed simulations of release 2.1, runs/r18-release-2-1.rst, measured it). The bench passes on the netlist (``gatesim``, 24 of
24). ``port_trace.py`` on ``r9``'s synthesized netlist (``--runs bist``) gave
a trace identical to the RTL's, so the difference comes with the layout, most
likely from the zero-delay simulation of its clock network, where the divided
link clock and the core flops change in one time step. ``t3`` showed the same
difference, which was missed when its results were read. No simulation with
delays of that run was made, so the cause is not settled.

The views (13, each read back), the power report (50.303 mW, grid load
38.26 mW, clock tree 17.79 mW) and the routed SDF runs (scan flush at slow
and fast with 0 mismatches, BIST done after 5,653 and 5,652 core cycles)
passed. The wire census of the final database counts 708 long-wire buffers,
218 of them on the pedestal write data. Both misses are in
``signoff/pending``.

Run r10: the test pads' nets kept out of repair
-----------------------------------------------

``r10`` built ``570cd70`` the same way at six threads. That commit kept the
nets of the ``scan_en`` and ``test_mode`` pads out of the rounds' repairs.
The shift round then put its hold cells further down the tree, and sign-off
found::

  FAIL  electrical   27 of 28 items passed
  shift/slow_1p08V_125C: hold7118/X 301.5 fF (at most 300)
  FAIL  slack        56 of 57 items passed
  shift fast_1p32V_m40C hold: -0.0429 scan_en u_core.u_link.g_lane[5].u_lane.symbol_q[5]

The run was stopped during the DRC deck and the change taken out again
(``a164717``), so main builds what ``r9`` built. The capacitance miss needs a
fix round on the routed database that buffers such drivers and routes again,
which was not written in this release.

Release 2.0 against releases 1.3 and 1.2
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (``r4``) / 1.3 (``r7``)
     - Release 2.0 (``r9``)
     - Target
   * - Sign-off
     - ``SIGNOFF PASS`` / ``SIGNOFF OPEN``
     - ``SIGNOFF FAIL``: 28 checks pass, ``electrical`` fails (one net in shift); own checks pass but the port traces
     - missed
   * - Function
     -
     - port traces identical to release 1.3's RTL in 11 of 12 runs (``bist`` differs); ``gatesim`` 24 of 24
     - missed
   * - Setup, slow, func and bist / shift
     - +0.257, +0.039 / +2.588 ns
     - +0.299 / +2.594 ns
     - met (+0.20 / +2.0)
   * - Hold, fast, every mode; ``lnk_data`` against ``lnk_clk``
     - +0.058, +0.020; +0.222, +0.224 ns
     - +0.095; +0.221 ns
     - met (+0.05; +0.105)
   * - ``clk_core`` skew; clock slew, typ
     - 0.348, 0.374 ns; 86 ps
     - 0.337 ns; 108 ps
     - met (0.5 ns; 125 ps)
   * - Peak-workload power, typ
     - 50.35, 50.715 mW
     - 50.30 mW
     - met (50.9 mW)
   * - Long-wire buffers; wire length
     - 3,757; 3.20e6, 3.32e6 um
     - 708; 3.11e6 um
     - met (1,933; below 3.20e6)
   * - Spare cells
     - none
     - 145 islands, 1,160 cells, worst 175.5 um
     - met (200 um)
   * - Die, pins, pad order
     - 7,677,029 um2
     - unchanged
     - met
   * - Utilization, floorplan
     - 51.1%
     - 51.1% without spares, 51.6% with them
     - met (about 52%)
   * - Scan chains
     - six, every flop
     - six, every functional flop, flushed with routed SDF at slow and fast
     - met
   * - Mutant survivors
     - 13, 17, 29
     - 13 caught by a unit bench, 17 and 29 proved equivalent
     - met
   * - IR drop, current density, TM2 spacing, DRC, LVS
     - met
     - 0.33%, 19.9%, 5.00 um, 0, clean
     - met

Trial t6: a shift round with its own route on r9's database
-----------------------------------------------------------

After the release run, ``flow/eco.tcl`` ran once more on a copy of ``r9``'s
routed ``9_eco.odb`` as a sixth round in shift mode (slow and fast loaded,
``ECO_ROUTE=1``), followed by the flow's final stage, the GDS and
``make signoff-run``, in a build folder of its own. The round saw the
routed net::

  hold7087/X                              0.30    0.39   -0.09 (VIOLATED)
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0039] Resized 1 instances.
  eco: shift, 66 cells added, 64 nets lost their wires

and after its route no capacitance or slew report of sign-off shows a pin
over its limit in any mode or corner. Sign-off's ``electrical`` check still
failed one item (``28 of 29 items passed``); its report had not been written
when this record was made, and the timing reports show ``fanout4512/X``
driving 9 loads against 8 in every mode. ``slack`` (57 of 57), ``ir``,
``lvs``, ``rtl`` and ``mutants`` passed; DRC had not finished. ``t6`` is a
trial on another run's database, so the round is not in the flow.
