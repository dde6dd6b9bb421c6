Release 2.3 runs
================

Release 2.3 answers two faults that passed every test: TopVia2 arrays that
the flow placed inside the kit's pad cells, where sign-off's drc reads no
cut, and a change of one operator in the STATUS register's ``rx_in_reset``
that the locked bench cannot see. The RTL is release 2.2's.

TopVia2 in the pad cells (t11, t12)
-----------------------------------

``flow/pad_straps.tcl`` joins the pad straps to the ring with
``add_pdn_connect -layers {TopMetal1 TopMetal2}`` on the existing grid, and
``pdngen`` then also placed arrays wherever a TopMetal1 and a TopMetal2 shape
of the supply nets overlapped inside a cell: 35 x 35 cuts at a 1.96 um pitch
in each of the twelve supply pads' bond pads, over ``bondpad_70x70``'s own
144 cuts, and 33 x 7 cuts under each of the six VDD pads' TopMetal2 pin,
over the pad's own array. ``c6465aa`` removes every TopMetal1 via that is
not inside both a TopMetal1 and a TopMetal2 shape of the flow's own; on the
grid it removes 18 arrays and keeps the eight VSS patch vias, and the log's
four PDN-0110 warnings are unchanged::

    pad straps: 18 TopVia2 arrays on cell shapes removed

Trials ``t11`` (``687db15``) and ``t12`` (``c6465aa``) are the grid stage of
each commit, written to DEF and streamed with ``flow/gds.py`` and the kit's
seal ring script, which is as far as the change reaches. ``make
check-pad-ring-drc`` on them:

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - ``t11``
     - FAIL: 39,156 markers counted, TV2.a 4,584, TV2.b 19,824, Pad.kR 13,068, Pad.gR 1,680; among them TV2.a at (75.15, 363.15), (408.19, 1514.55) and (3944.55, 361.19) um and TV2.b at (75.15, 364.09), (411.45, 1514.55) and (3947.53, 363.26) um, the places where the fault was reported
   * - ``t12``
     - PASS
   * - ``t12`` with ``tests/faults/bond_pad_vias.py``
     - FAIL: 2,039 markers counted, TV2.a 200, TV2.b 610, Pad.kR 1,089, Pad.gR 140

The main deck and the extra rules both hold TV2.a and TV2.b, so a place can
count once in each. The first version of the check judged markers by the
cell that the report puts them in. On ``t11`` the decks reported 500 TV2.b
markers inside ``sg13g2_IOPadVdd`` itself, since all six VDD pads had the same
arrays over them, so a cell of the kit is no proof that its content alone
breaks a rule. The check therefore runs the decks a second time on the cut
with the ring cells alone and counts every marker on a ring cell that this
second run does not give. One clean run crashed in KLayout on exit after the
extra rules (signal 11 in ``DeepShapeStore``'s destructor), and one hung in
the extra rules for over an hour in one thread; the check now runs an
incomplete or timed-out run once more, with a time-out of 1,800 s that ends
all of KLayout's processes.

STATUS bench
------------

``dhp_status_tb`` reads STATUS back over the links at the chip's ports
(Test simulations on the final netlist, Faults that sign-off does not show).
On the RTL it passes; with ``tests/faults/rx_in_reset_seen.patch`` it ends in
``BENCH FAIL: 4 errors``, and with the same change on line 438
(``link_in_reset_seen``), applied by hand to a copy, in one error.

Release run (r16)
-----------------

``r16`` is ``make gds`` in a clean clone of ``c6465aa`` beside the lock, with
an empty build folder and seven flow threads on cores 0 to 6, then ``make
signoff`` with ``SIGNOFF_FLAGS=--record`` after a fast-forward to ``9896eab``,
which changes no input of the flow. The flow took 80 minutes to the GDS
(route 1,078 s, the six ECO rounds 1,363 s, the electrical stage 353 s, GDS
1,725 s, the last slowed by the trials' DRC runs on the other cores) and
sign-off 52 minutes, its drc with the extra rules included.

The ECO rounds added 865 cells (shift), 6 (func), 367 (func, typ), 10 (func,
fast) and 5 (shift), and the electrical stage made one repair::

    electrical: no slew, capacitance or fanout miss, hold of 0.06 ns and setup of 0.22 ns in 3 modes at 3 corners, 1 repairs

Sign-off::

    PASS  drc          3 of 3 items passed, 2737 s
            note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    OPEN  goals        8 of 9 items passed, 0 s
            fail wire_length_um: 3.225e+06 (at most 3.2e+06) [open: ...]
    FAIL  faults       0 of 2 items passed, 433 s
            fail rx_in_reset_seen: the command exited with 2 and did not print 'register 04 reads 0002, expected 0022'
            error bond_pad_topvia2: the command prints 'TV2.a' without the fault too
    SIGNOFF FAIL dhp (not signed off): 28 passed; failed: faults; open: goals; not applicable: frozen, rebuilt, levels, record

Both faults were caught, and both entries were wrong about what the catch
prints: make shows only the last 20 lines of a failing unit bench, which held
none of its errors, and the pad ring check printed TV2.a on the clean layout
among the markers beyond the ring cells. ``9f6325d`` puts the first error in
the bench's last line and prints counted rules as ``counted: RULE``.
``signoff run --only faults`` at ``9f6325d`` then passed both entries (2 of
2, 1,273 s). A second whole sign-off of the same layout at ``6a8fa0b``, which
adds the check's time-out, with its own output folder::

    PASS  faults       2 of 2 items passed, 905 s
    SIGNOFF OPEN dhp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Its figures equal the first run's, and ``runs/signoff.csv`` holds them.

Every other check passes: setup +0.275 ns (func, bist) and +2.592 ns (shift)
at slow, hold +0.096 ns (func, bist) and +0.093 ns (shift) at fast,
``lnk_data`` hold +0.207 ns, clock slew 82.7 ps, power 50.82 mW, IR 0.32%
(3.85 mV), DRC 0 with the extra rules, LVS clean, gatesim 24 of 24, mutants
27 of 30 (survivors 13, 16 and 28, as in release 2.2). The wire length is
3.2250e6 um against release 2.2's 3.2248e6; the pending row stands. Setup at
slow is 0.127 ns below release 2.2's +0.402 ns on the same RTL; the change
of this release removes only vias inside the pad cells, and the flow is
known not to repeat across CPU sets (README, What is closed and what is
open), which was not traced further.

Own checks::

    PASS: pad ring DRC, main and extra rules
    PASS: timing through the asynchronous clears
    FAIL 1 gates with leaf buffer over 40 um from its gate, first clock_gate_310
    run bist         DIFFERS, 248770 of 309892 lines, first at 42282549 ps core_clk: lnk_data 00 / 2d (A / B)
    FAIL: compare did not pass

``check-pad-ring-drc`` counts no marker; the ring cells alone give Pad.kR
(9,648), Pad.fR (807 over six layers) and Pad.d1R (91), which it lists.
``check-async-clear`` passes (no endpoint left to time under the case, the
hold's clear settled 27.9 ns before H+5 at slow, hold at H +1.356 ns at
fast, the lanes' margin +15.1 ns). ``clock_gate_310``'s leaf buffer
``clock_leaf_464`` stands 16.3 um right of and 26.5 um below it (42.8 um), as
in release 2.2 (pending row ``clock_gates``). The other own checks pass: reset
four-state on RTL and netlist, scan shift, BIST (done 5,652 cycles after
``bist_en``), current density (22.4%, Metal1 rail), TopMetal2 spacing,
utilization (51.1%, 51.7% with the spares), port skew, core clock skew
(0.329 ns slow, 0.222 typ, 0.154 fast). The spare
cells pass (145 islands, worst distance 168.2 um for a flop to 176.2 um for
an inverter). The port traces are as in release 2.2: at zero delay 11 of 12
runs are identical to the RTL, and ``bist`` differs from 42,282,549 ps
(``lnk_data`` 00 against 2d), which ends the target; the comparison with
release 2.0's RTL and ``make check-port-trace-sdf`` were not run on ``r16``.

After sign-off ``make check-sdf`` passed (scan flush at slow and fast with 0
SDF errors, BIST done 5,652 core cycles after ``bist_en`` at fast and 5,653
at slow), ``make views`` wrote and read back all 13 views, and ``make
power-report`` matched sign-off's 50.821 mW (grid load 38.789 mW); its IR map
was not committed.

CI (``.ci/run`` with an empty home) passed on clean clones of ``6a8fa0b`` and
``1f9d1f1``; ``make unit`` runs ``dhp_status_tb`` in it.

Sign-off's drc at the pad cells, again (t13)
--------------------------------------------

Trial ``t13`` is ``make gds`` of ``43a2914``, whose flow inputs are those of
``c6465aa``, in the main checkout with an empty build folder and seven flow
threads (GDS 1,142 s). ``tests/faults/bond_pad_vias.py`` drew its 1,225
TopVia2 cuts over the lowest bond pad of the west edge on a copy of the GDS,
and ``signoff run --only drc`` of signoff 1.6d, with the copy and the trial's
database as its layout, passed it::

    PASS  drc          3 of 3 items passed, 2136 s
            note: black boxes, not checked inside: ..., bondpad_70x70, ..., sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
    figures: drc_violations=0

So sign-off's drc still reads no cut inside the kit's pad cells, and the
pending row ``pad_ring_drc`` stands, with ``make check-pad-ring-drc`` in its
place, which fails on the same fault (2,039 markers counted on ``t12``).

