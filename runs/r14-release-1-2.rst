Release 1.2 runs
================

Release 1.2 gates the core clock and balances the link clock against the
core tree (``doc/power.rst``, Clock gating, and ``doc/floorplan.rst``, Core
clock tree and Link clock). The RTL is release 1.1's. Trials ``g1`` to ``g5``
are the flow of the working tree from synthesis to global route
(``ROUTE_STOP=global``), each later one copying the database of the one
before up to detailed placement and rebuilding from the tree stage. The
``r`` runs are ``make signoff`` in clean clones of ``main`` with empty build
folders.

Trials at the tree stage and global route
-----------------------------------------

``g1`` lets each gate copy drive up to four sinks. ``g2`` puts a first stage
(the gate copy or an ``sg13g2_buf_1``) and an ``sg13g2_buf_8`` in every
leaf. ``g3`` adds the link plan as first written (divider fed from the
root's second buffer, the tree builder's link tree) and ``g4`` our own link
tree with the divider fed from the end of the link arm over two buffers.
``g5`` feeds it over one. Figures at the slow corner with the flow's wire
model, against release 1.1's own database (run ``s13``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s13``
     - ``g1``
     - ``g2``
     - ``g5``
   * - ``clk_core`` spread at the tree stage (ns, ``clock_skew.py --estimate``)
     - 0.182
     - 0.394
     - 0.234
     - 0.255
   * - gated minus free sinks, mean (ns)
     - \-
     - +0.083
     - \-
     - \-
   * - link flops minus core flops, mean (ns, slow / fast)
     - \-
     - \-
     - \-
     - +0.08 / +0.03
   * - hold cells at the tree stage
     - 841
     - 935
     - 918
     - 921
   * - global-route wire length (um)
     - 4,493,016
     - 4,102,588
     - 4,071,074
     - 4,070,095
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - setup WNS after the route stage's repair (ns)
     - +0.24
     - +0.01
     - +0.24
     - +0.18
   * - peak power estimate (mW, ``flow/power_estimate.tcl``)
     - 74.7
     - \-
     - 56.9
     - 56.7

The tree-stage spread of ``g1`` came from the gate copies driving the sinks'
wire: gated sinks arrived 0.083 ns after free ones on average and spread
0.343 ns among themselves. The two-stage leaf of ``g2`` took the spread back
to 0.234 ns, 0.05 ns over release 1.1's tree with one stage more.
``flow/check_clock_gates.py`` fails on ``g1`` (1,040 gates drive sinks
without a leaf buffer) and passes on ``g2`` and ``g5``.

In ``g3`` the link flops arrived 0.57 ns after the core flops at slow and
0.17 ns at fast. From the divider's clock pin to the link flops the tree
builder's tree took 2.15 ns at slow (four levels over 830 um behind a mux
that drove its root over a long net). Our own three-level tree in ``g4`` took
1.13 ns, and the divider fed over two buffers from the link arm put the link
flops 0.20 ns late at slow and 0.08 ns at fast. One feed buffer (``g5``)
leaves them 0.08 and 0.03 ns late. In the ``shift`` mode the link flops of
``g5`` arrive 2.697 ns at slow against the core flops' 2.708.

The power estimate reads the ports' and registers' activity of run ``s13``'s
sign-off and the gate census's enable duties, and times the tree stage's
database at the typical corner. It reads release 1.1's database at 74.7 mW,
where sign-off read 69.76 mW, mostly because it gives the macros no
activity, so only its differences count.

First release candidate
-----------------------

Run ``r1`` was ``make signoff`` at ``79ec275`` in a clean clone. Sign-off
failed on three checks, and one own check failed on its own fault:

- ``structure``: the ``[[allow]]`` entry for latches named ``clock_gate_*``
  matched no finding, since sign-off does not count an integrated clock gate
  as a latch. The entry went.
- ``electrical``: 55 pins over the Liberty's 2.507 ns slew limit at slow
  (``clock_gate_3/SCE`` at 2.880 ns) and four drivers over the 300 fF limit
  (``fanout9439/X`` at 454 fF). The gate copies of one gate had been hung on
  that gate's test enable net, which synthesis had given one load, so each
  such net spread over the core with up to seven copies, and its route
  picked up 30 antenna diodes behind a fanout buffer of drive 1. The copies
  now take their test enable from the scan enable net of their own flops.
- ``slack``: five gating checks missed setup at slow, the worst by
  0.153 ns (``u_cm.fev_kind`` to ``clock_gate_290/GATE``). All five sat on
  one enable net behind an ``sg13g2_buf_1`` that repair had put in for
  fanout, which drove 143 fF at 0.91 ns of slew after the last route (the
  route stage had read +0.335 ns before it). Buffers of drive 1 and 2 into
  gate pins are now made ``sg13g2_buf_4`` after each repair, 450 of them at
  the tree stage.
- ``check-clock-gates`` read 294 copies as off ``scan_en``, because it
  followed only buffers down the scan enable tree and the ECO had put hold
  delay cells there. It now follows those too.

Everything else passed, the own checks included: core clock skew 0.367 ns at
slow, port traces of the final netlist equal to release 1.1's RTL in all
twelve runs, scan shift, BIST and reset from an unknown state. Its figures:
50.39 mW at the peak workload, hold +0.048 ns at fast (shift) and +0.051 ns
(func), ``lnk_data`` hold at fast +0.234 ns, 970 hold cells, cell area
770,347 um2. The clock slew at typ was still 137 ps, now at
``u_link.fail_q``: the link's reset synchronizers and BIST status flops
stand 350 um south of the serializers and shared a leaf with one of them.
Run ``r3`` breaks link leaves at 150 um from their first sink.

Second and third candidates
---------------------------

Run ``r2`` (``37c2d0a``) carried those fixes and passed sign-off (29 checks).
The repairs turned 450 fanout buffers into gate pins into ``sg13g2_buf_4``
at the tree stage and 204 more in the ``shift`` ECO round, and no gating
check came within 0.2 ns of failing. Two figures still missed: setup at slow
was +0.198 ns, on a path inside the common-mode unit's hit stage, against
release 1.1's +0.215 ns, and the clock slew at typ was 134 ps. One own check
failed on its own fault: in the ``linkreset`` run the bench raises
``test_mode``, and the final netlist then drives the scan chains' last flops
on ``lnk_data``, which the RTL does not have, so 1,617 lines differed, every
one with ``test_mode`` high. ``port_trace.py`` now leaves ``lnk_data`` out
of those lines and says how many (1,700 in each trace of that run).

Run ``r3`` (``2cf4ef6``) also broke the link tree's leaves at 150 um from
their first sink, after run ``r1`` had shown ``u_link.fail_q`` at 137 ps of
slew at typ on a leaf shared with a serializer 350 um away. It passed
sign-off with a clock slew of 86 ps at typ, and setup at slow came to
+0.257 ns. Its own checks ran with the port trace script of ``2cf4ef6`` and
failed the same way as ``r2``'s (1,617 lines of ``linkreset``, all with
``test_mode`` high); every other own check passed. Run ``r4`` is the same flow at ``ddcbae8``, whose only change is
the port trace comparison, built again from a clean clone as the release.

Release run
-----------

Run ``r4``: ``make signoff`` in a clean clone of main at ``ddcbae8`` beside
the lock, empty build folder, seven flow threads, ``SIGNOFF_FLAGS=--record``.
``SIGNOFF PASS`` (29 checks), every own check passing. ``make views``,
``make power-report`` and ``make -j 4 check-sdf`` ran on the same build.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (``s13``)
     - Release 1.2 (``r4``)
     - Target
   * - sign-off
     - ``SIGNOFF PASS``, own checks pass
     - ``SIGNOFF PASS``, own checks pass
     - the same
   * - port traces, twelve bench runs
     -
     - identical to release 1.1's RTL (final netlist)
     - identical
   * - die outline
     - 7,677,029 um2
     - 7,677,029 um2
     - unchanged
   * - peak-workload power (typ)
     - 69.76 mW
     - 50.35 mW
     - at most 59.3 mW
   * - clock tree / flops (mW)
     - 21.77 / 29.33
     - 17.58 / 15.06
     - reported
   * - registers behind a gate
     - 0
     - 3,665 of 6,406
     - the plan's count
   * - ``clk_core`` skew, own check, slow / typ / fast (ns)
     - 0.335 / 0.230 / 0.161
     - 0.348 / 0.215 / 0.137
     - at most 0.5
   * - setup, slow, func and bist / shift (ns)
     - +0.215 / +2.582
     - +0.257 / +2.588
     - no worse
   * - hold, fast, every mode (ns)
     - +0.011
     - +0.058
     - at least +0.028
   * - ``lnk_data`` hold against ``lnk_clk``, fast (ns)
     - +0.011
     - +0.222
     - at least +0.105
   * - hold cells (``hold*``) in the final database
     - 1,285
     - 970
     - fewer
   * - clock slew, typ
     - 138 ps
     - 86 ps
     - at most 125 ps
   * - cell area (sign-off)
     - 812,632 um2
     - 775,335 um2
     - lower
   * - long-wire buffers (``wire*``)
     - 4,116
     - 3,757
     - reported
   * - wire length (sign-off)
     - 3.54e6 um
     - 3.20e6 um
     - reported
   * - IR drop / current density
     - 0.45% / 30.8%
     - 0.32% / 21.7%
     - met
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - met

Lines from the run's reports::

    setup/func/slow_1p08V_125C 0.25655 ns (at least 0), u_core.u_cm.u_hits.read_level[20]$_DFF_PN0_/Q to u_core.u_cm.u_hits.s1_word_hits[2]$_DFFE_PN0P_/D
    slew/func/typ_1p20V_25C 86.307 ps (at most 150), u_core.u_rx.lead_cap[9]$_DFF_NN0_/CLK; 0 of 6413 pins over
    output_hold/func/fast_1p32V_m40C 0.22156 ns (at least 0), u_core.u_link.g_lane[3].u_lane.shift_q[9]$_DFF_PN0_/Q to lnk_data[3]
    hold/func/fast_1p32V_m40C 0.057879 ns (at least 0), u_core.u_cm.queue[102]$_DFFE_PN0P_/Q to u_core.u_cm.queue[24]$_DFFE_PN0P_/SCD
    power total 50.35 mW on the run test=peak, mode func, corner typ_1p20V_25C
    PASS: clk_core core tree skew 0.348 ns (at most 0.500) in func at slow_1p08V_125C

Not checked or left open: the sustained-rate power (the ``peak`` run is about
half idle after its six frames), mutants of more than one gate of each kind,
and ``test_mode`` changing under a running clock, which the integration notes
forbid and the locked bench does not assert.
