Release 2.1 runs
================

Release 2.1 answers release 2.0's two misses. The port traces of release
2.0's ``bist`` run differed between the RTL and the final netlist, and
``electrical`` failed in shift mode on a hold cell at the root of the scan
enable net. The timed simulations and trials below found the causes, and the
release run ``r11`` is ``make signoff`` in a clean clone of one commit.

Timed port traces of release 2.0
--------------------------------

The locked bench does not compile in Icarus, so the RTL run of
``port_trace.py`` now records every input change of ``dhp_chip``, and
``port_trace_sdf.py`` replays it at the pins of a final netlist with routed
SDF. The replay of ``bist`` into the RTL without delays gave a trace identical
to Verilator's over the first 50 us (8,500 lines), and no run reported an
SDF error. On release 2.0's final netlist (run ``r9``) the ``bist`` run was
cut at 320 us:

.. list-table::
   :header-rows: 1

   * - Timed trace
     - against release 2.0's RTL
     - against ``r9``'s zero-delay netlist
   * - slow (max delays)
     - differs, 14,842 of 54,395 lines, first at 412,533 ps
     - differs, 13,673 lines, first at 412,533 ps
   * - fast (min delays)
     - differs, 17,532 of 54,395 lines, first at 412,533 ps
     - differs, 16,368 lines, first at 412,533 ps

So neither zero-delay simulation was the layout's behaviour. The first
difference comes after the first ``rst_n``: at core edge 220,851 ps
``divider_q`` is low, so ``clk_link`` rises from the same edge, and
``u_link.hold_q`` falls. With delays the ``clk_link`` edge reaches
``u_rst_link.meta`` 0.41 ns (fast) and 1.02 ns (slow) before the release
reaches its ``RESET_B``, so ``meta`` rises one link edge later and the first
symbol is loaded one beat (20 core cycles) later than in the RTL. Static
timing assumes exactly this, since it checks removal at the coincident edge.
The same slip followed all four resets of the run and every release of a
link reset in ``linkreset``.

At four of the seven BIST hold starts the lanes went low through an
asynchronous chain (``bist_active``, ``u_rst_func``, ``hold_q``,
``u_rst_link``, the serializers' clear), 4.97 ns after the core edge at fast
and 12.8 to 13.5 ns at slow. The next core edge saw them low at fast and not
at slow, so the stop itself depended on the corner. That was the difference
that ``check-port-trace`` had reported on the zero-delay netlist. OpenSTA on
``r9``'s synthesized netlist listed every path between the two clocks. Only
``hold_q`` and the three BIST status sources could launch at a core edge
with a link edge, and the RTL change of ``0afe523`` moves them (Waikato-DHP
specification, Crossings between clk_core and clk_link).

``make check-port-trace-slow`` on ``r9``'s netlist, ``bist`` cut at 50 us,
took 12 minutes and failed as it must::

  run bist         DIFFERS, ... first at 412533 ps core_clk: lnk_data 3f / 00 (A / B)

Loading and annotating the SDF takes 10 to 16 minutes a run, and the
simulation 1.3 to 2.4 s per simulated microsecond, so a whole ``bist`` run
takes 1 to 1.5 hours a corner.

Scan enable tree (se1, se2)
---------------------------

Two trials built the tree of ``flow/stitch.tcl`` and ``flow/scan_enable.tcl``
on ``r9``'s placement (``5_place.odb`` copied, seven threads) through the
GDS. The stage sized the hold delay at fast::

  scan enable before delay: fast hold  -0.385 ns at u_core.u_cm.u_hits.entry_hits[214]$_DFFE_PN0P_/SCE
  scan enable: last delay cell is sg13g2_dlygate4sd1_1, worst hold from scan_en 0.204 ns
  scan enable level 1      939 cells (sg13g2_buf_4 939), fanout 8, load 142.3 fF, slew 0.238 ns at slow
  scan enable level root     1 cells (sg13g2_buf_16 1), fanout 2, load 462.0 fF, slew 0.480 ns at slow

No ECO round added a cell to the tree in either trial, and the open net ahead
of the root was never used. ``se1`` ended at +0.120 ns of func setup at slow
on ``u_cm.px_data_q[7]`` to ``u_hist.cum_count[62]``, which had read +0.39 ns
before the last round: that round's full route took 0.27 ns from it, and its
repair had read +0.301 ns against its margin of 0.3 and done nothing. ``se2``,
which also repaired ``test_mode``'s fan-out at stitching, ended with sign-off's
``slack`` 57 of 57 (func +0.331 ns, shift +2.589 ns, hold +0.0986 ns at fast in
every mode) and no slew, capacitance or fanout miss. Its ``electrical`` check
failed only on the pending row that the miss had left.

ECO rounds with estimated nets (eco a, eco b)
---------------------------------------------

Both trials ran the ECO stages on ``r9``'s ``8_route.odb`` at four threads,
with each round's nets without wires taken from a global-route estimate. In
the func round all 2,838 nets that the shift round had changed carried their
estimate, 145.1 pF against the 149.3 pF that ``r9``'s extraction found after
the last route (``hold7087``'s output net 410.9 fF estimated, 385.8 fF
extracted). The func round then buffered ``hold7087`` itself
(``weak_driver_buffer7149``), so the miss of release 2.0 never reached the last
stage.

.. list-table::
   :header-rows: 1

   * - Round, hold at slow / typ / fast at its start
     - ``r9`` (nets without wire)
     - eco a (estimates)
   * - 9_2 func
     - -0.081 / -0.060 / -0.042 ns, 55 cells
     - +0.271 / +0.133 / +0.063 ns, 5 cells
   * - 9_3 typ
     - +0.051 ns, 0 cells
     - +0.133 ns, 0 cells
   * - 9_4 fast
     - +0.031 ns, 40 cells
     - +0.046 ns, 6 cells

With fewer hold cells from the func rounds, ``eco a`` ended with shift hold at
-0.013 ns at fast (the receiver's scan inputs into ``trail_cap``), so ``eco b``
added a second shift round after the fast round: hold +0.094 ns (func) and
+0.084 ns (shift), ``slack`` 57 of 57. Both trials lost 0.15 to 0.18 ns of
func setup in the last round's full route (+0.162 and +0.137 ns at the end),
on the same histogram paths as ``se1``. The flow now keeps 0.5 ns of setup in
that round.

The last stage (``9_6_electrical``) found no miss after either trial. Run on
a copy of ``r9``'s ``9_eco.odb``, it found the three misses of release 2.0
(``hold7087/X`` at 390.1, 349.1 and 308.1 fF), put in one
``sg13g2_dlygate4sd3_1`` (``hold7087/X`` then 148.7 fF, the new cell 94.7
fF), routed the two touched nets and a neighbour with no DRC or antenna
violation, and changed no setup or hold figure.

Trial ``t6`` of release 2.0, compared with ``r9``'s ``9_eco.odb``, had added
72 cells (57 ``weak_driver_buffer`` and 3 fanout ``sg13g2_buf_4``, 5 fanout
``sg13g2_buf_2``, one ``sg13g2_dlygate4sd3_1`` and six antenna diodes),
resized ``hold7087`` to an ``sg13g2_buf_2`` and routed the whole design
again. The one ``electrical`` item that it still failed was the pending row:
``fanout4512/X`` drives eight cells and one antenna diode, and sign-off does
not count the diode.

Merged flow (t7)
----------------

The flow of ``4b11f49`` (tree, estimates, second shift round, 0.5 ns in the
last round, electrical stage) ran on ``r9``'s placement with release 2.0's
RTL, seven threads. The last stage read, with no miss in any mode or
corner::

  electrical: func  slow setup   0.304 ns  hold   0.295 ns  0 misses
  electrical: func  fast setup   3.167 ns  hold   0.087 ns  0 misses
  electrical: shift slow setup   2.589 ns  hold   0.261 ns  0 misses
  electrical: shift fast setup   3.431 ns  hold   0.087 ns  0 misses
  electrical: no slew, capacitance or fanout miss in 3 modes at 3 corners, 0 repairs

Sign-off's ``timing`` and ``electrical`` on ``t7`` (``--only``, no GDS) passed
``slack`` 57 of 57 (setup +0.304 ns, hold +0.087 ns) and found no slew,
capacitance or fanout miss. Its ``electrical`` check failed only on the
pending row of release 2.0, which ``687d6a0`` removed.

First release build (r11)
-------------------------

Release 2.1's RTL (``0afe523``) first ran at ``687d6a0`` in a clean clone
with an empty build folder. Placement's setup repair aborted inside OpenSTA
at its first pass, at seven threads and at one::

  [INFO RSZ-0099] Repairing 316 out of 316 (100.00%) violating endpoints...
  ... Assertion '__n < this->size()' failed.
  7# sta::RequiredVisitor::visitFromToPath(...)
  14# rsz::RepairSetup::repairSetup_Legacy(...)

Six variants of the repair on the same database showed that only the
buffer-removal move triggers it: with ``-skip_buffer_removal`` the repair
ended at +0.059 ns, and with any other move left out it aborted as before.
``e8448fd`` leaves buffer removal out of every setup repair of the flow.

The clean clone at ``e8448fd`` then built the GDS in 43 minutes at seven
threads. The scan enable tree came out as in the trials (939 leaves, delay
cells sized to +0.208 ns of hold at fast), and no ECO round touched it.
Sign-off ended in ``SIGNOFF FAIL`` on ``slack`` and ``goals``, with
``electrical`` 28 of 28, ``gatesim`` 24 of 24, ``equiv``, ``lvs``, ``drc``
and ``mutants`` passing::

  fail hold/func/slow_1p08V_125C: -0.11824 ns (at least 0), u_core.u_link.done_core_q$_DFFE_PN0P_/Q to u_core.u_link.done_q$_DFF_PN0_/D; 4 of 14745 endpoints miss
  fail setup_slack_func_slow_1p08V_125C_ns: 0.058225 (at least 0.2)

The last ECO round had started at +0.323 ns of setup and +0.108 ns of hold at
slow, and its full route took both away: the status and serializer paths
into ``clk_link`` (the link's clock arrives 3 ns after the core's at slow)
and the link's word register paths. Only the own check of the port traces
was run on this build, since its stages are not those of the release.

Timing repair after the last route (t8)
---------------------------------------

The electrical stage of ``823b8ea`` also repairs timing: a delay cell ahead
of every endpoint under 0.06 ns of hold in any mode and corner, and sizing
alone for func setup under 0.22 ns at slow. On a copy of ``r11``'s
``9_eco.odb`` it converged in two repairs, each routed incrementally without
a DRC violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - func setup, slow
     - hold, slow / typ / fast
     - Repair
   * - 0
     - +0.058 ns
     - -0.118 / -0.048 / +0.028 ns
     - sizing (+0.058 to +0.294 ns in the session), six ``sg13g2_dlygate4sd1_1`` (``done_q``, ``fail_q``, ``active_q``, a lane's ``shift_q[9]``, ``u_rst_link``)
   * - 1
     - +0.289 ns
     - +0.272 / +0.117 / +0.026 ns
     - one ``sg13g2_dlygate4sd1_1`` at ``u_frame.fifo_done[9]/SCD``, which a sized cell had sped up
   * - 2
     - +0.289 ns
     - +0.269 / +0.143 / +0.071 ns
     - none

Release run (r12)
-----------------

``r12`` is ``make signoff`` in a clean clone of ``823b8ea`` beside the lock,
with an empty build folder and seven flow threads, no stage copied. The flow
took 52 minutes to the GDS (route 670 s, the six ECO rounds 882 s, the
electrical stage 437 s, GDS 834 s). The scan enable tree came out as in
``r11``, and no ECO round put a cell on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - func setup, slow
     - hold at the round's start, slow / typ / fast
   * - 9_1 shift
     - 856
     - (shift +2.586 ns)
     - -0.077 / -0.047 / -0.042 ns
   * - 9_2 func
     - 7
     - +0.013 ns
     - +0.270 / +0.126 / +0.051 ns
   * - 9_3 func, typ alone
     - 258
     - 
     - typ -1.236 ns (the paths into ``clk_link``, left out of the multi-corner rounds)
   * - 9_4 func, fast alone
     - 8
     - 
     - fast +0.063 ns
   * - 9_5 shift
     - 2
     - 
     - +0.129 / -0.005 / -0.056 ns
   * - 9_eco func, slow, full route
     - 0 (75 nets changed by sizing)
     - +0.331 ns at its start
     - slow +0.112 ns at its start
   * - 9_6 electrical, after the route
     - 7 delay cells, cells sized
     - +0.042 ns, then +0.247 ns
     - -0.158 / -0.054 / +0.023 ns, then +0.305 / +0.171 / +0.086 ns

The electrical stage's log::

  electrical: setup at slow 0.042 ns before sizing
  electrical: setup at slow 0.247 ns after sizing
  electrical: u_core.u_link.g_lane[0].u_lane.shift_q[9]$_DFF_PN0_/D short of 0.218 ns, sg13g2_dlygate4sd3_1 ahead of it
  electrical: u_core.u_link.done_q$_DFF_PN0_/D short of 0.185 ns, sg13g2_dlygate4sd1_1 ahead of it
  electrical: u_core.u_frame.fifo_done[9]$_DFFE_PN0P_/SCD short of 0.033 ns, sg13g2_dlygate4sd1_1 ahead of it
  electrical: no slew, capacitance or fanout miss, hold of 0.06 ns and setup of 0.22 ns in 3 modes at 3 corners, 2 repairs

Sign-off::

  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS dhp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.247 ns (func and bist) and +2.586 ns (shift) at slow, hold
+0.091 ns (func and bist) and +0.086 ns (shift) at fast, power 50.22 mW,
wire 3.178e6 um, IR drop 0.32%, 0 DRC markers, LVS clean, ``gatesim`` 24 of
24 and the mutant draw 27 of 30 (survivors 13, 16 and 29).

Own checks and the runs after sign-off, on ``r12``'s build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset (RTL and netlist), scan flush, BIST, current density, TM2 spacing, utilization, port skew, clock skew, clock gates, spare cells
     - PASS (core tree skew 0.327 ns slow, 0.217 typ, 0.146 fast; Metal1 rail 22.2% of the LEF limit; utilization 51.1% and 51.7% with spares; spares 167.6 to 172.2 um)
   * - ``check-sdf`` (scan flush and BIST, routed SDF at slow and fast)
     - PASS: 0 mismatches in 1,100 cycles; BIST done after 5,653 (slow) and 5,652 (fast) core cycles
   * - ``check-port-trace``
     - FAIL: 11 of 12 runs identical to the RTL; ``bist`` differs from 42,282,549 ps (``lnk_data 00 / 2d``), where the bench changes ``bist_en`` in the time step of a core edge and the zero-delay netlist takes it one edge later. The target stopped there; its last step, the RTL against release 2.0's RTL, ran by hand in the clone: 12 of 12 runs as predicted
   * - ``check-port-trace-sdf``, ``bist`` and ``linkreset`` to 200 us
     - FAIL: at slow both differ from 579,213 ps (``lnk_data 3f / 00``: the lanes' first change after ``rst_n`` seen one core edge later); at fast ``bist`` differs from 39,582,333 ps (``3b / 04``), after the first BIST hold; ``linkreset`` at fast differs from 76,218,597 ps (``13 / 23``), after a link reset; 0 SDF errors; about 1,370 to 1,510 s a run
   * - views, power report, wire census
     - 13 views read back; 50.222 mW (clock tree 17.55 mW, pads 12.03 mW, grid load 38.19 mW); 738 long-wire buffers on 484 nets, 249 of them on the pedestal write data

The IR-drop map of the run is ``doc/images/ir_map_2_1.png``.

The timed differences are not settled. At slow the comparison samples
``lnk_data`` at core_clk edges at the pins, and the lanes' clock-to-pin path
(link clock latency 4.38 ns, the output select with the new stop term, the
pad) is suspected to be longer than a core period there, while the receiver
samples the lanes with ``lnk_clk``, which the comparison does not use. At
fast the first difference comes after the first BIST hold, which was not
traced to a register.
