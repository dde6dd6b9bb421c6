Release 1.1 runs
================

Release 1.1 keeps the RTL of release 1.0 but for one change with its reason
below, and re-derives the order of the upper macros and the core clock tree
from the data flow (``doc/floorplan.rst``). Trial runs ``q1`` and ``q2``
copied run ``s11``'s synthesized netlist and floorplan into a build folder
of their own and ran the flow to global route (``ROUTE_STOP=global``); the
``p`` and ``s`` runs are ``make signoff`` in clean clones of ``main`` with
empty build folders.

Trials at global route
----------------------

``q1`` is the planned order (FIFO 0, FIFO 1, ring 0, ring 1 from west to
east) with the new core tree, at ``d924602``'s flow before the route stage
timed propagated clocks. ``q2`` is the same with the pairs interleaved
(``TOP_ROW_ORDER="fifo0 ring0 fifo1 ring1"``). Figures after the route
stage's repair on global-route parasitics, against ``s11``'s route stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s11``
     - ``q1``
     - ``q2``
   * - global-route wire length (um)
     - 4,350,931
     - 4,369,442
     - 4,655,383
   * - overflow
     - 0
     - 0
     - 0
   * - unit-to-macro data path (um, ``flow/bus_lengths.py``, placement)
     - 7,588
     - 4,836
     - not compared
   * - long-wire buffers (``wire*``)
     - 3,654 at placement
     - 3,750 at placement, 3,939 after global route
     - 4,373 after global route
   * - clock net HPWL at the tree stage (um)
     - 200,844
     - 151,027
     - 152,822
   * - ``clk_core`` skew at the tree stage, slow, flow's wire model (ns)
     - 1.657 routed, sign-off's parasitics
     - 0.184
     - 0.191
   * - hold cells at the tree stage
     - 289
     - 849
     - 871
   * - setup WNS after the route stage's repair (ns, ideal clocks)
     - +0.29
     - -0.54
     - -0.58

The interleaved order lost 0.29 m of wire and 430 long-wire buffers against
the grouped one, so the plan's grouped order stays.

The new order shortened the mean path from each unit to the macro pins it
uses by 36%, but it did not reduce the long-wire buffers. Counted by the
cells at their ends in ``q1``'s placement, 1,268 of the 3,750 run between
unnamed logic cells across the middle of the core, 672 carry the pedestal
write data from one register set in bank 3's wrapper (synthesis merged the
four banks' equal ``wdata_q`` registers) to all four banks across the core,
and 618 lie in the fan-in of the BIST fail map. The macro order decides
none of these.

The hold cells tripled because the macros are now clocked with the flops.
Release 1.0's tree clocked them about 0.8 ns early, which met most of
their 0.85 to 1.05 ns input hold at slow for free.

The floorplan check (``flow/check_floorplan.py``), held to the new order,
fails four items on ``s11``'s placed database::

    FAIL row buffer centred at 3131.6 um over the pedestal channel at 2119.8 um
    FAIL top row west to east: FIFO 0, FIFO 1, ring 0, ring 1
    FAIL ring flush with the east core edge
    FAIL FIFO centred at 3148.8 um under the lane pads (1120.0 to 2400.0 um)

and passes on ``q1``'s. The own clock-skew check (``clock_skew.py``) fails on
``s11``'s routed database in every mode at every corner::

    FAIL: clk_core core tree skew 1.657 ns (at most 0.500) in func at slow_1p08V_125C
    FAIL: clk_core core tree skew 1.210 ns (at most 0.500) in func at typ_1p20V_25C
    FAIL: clk_core core tree skew 0.935 ns (at most 0.500) in func at fast_1p32V_m40C

``p7``: the new floorplan and tree, RTL of release 1.0
------------------------------------------------------

``make signoff`` at ``d924602``, which also made the route stage time
propagated clocks. At global route, after its repair, setup read -0.85 ns
on the BIST compare (``u_mbist.check_expect[3]`` through 22 long-wire
buffers to the compare of pedestal bank 1 and back to
``bist_fail_map[1]``). Sign-off ended ``SIGNOFF FAIL`` with 27 checks
passed::

    fail hold/func/typ_1p20V_25C: -0.001615 ns (at least 0), u_core.u_link.g_lane[2].u_lane.symbol_q[9]$_DFFE_PN0P_/Q to u_core.u_link.g_lane[2].u_lane.shift_q[9]$_DFF_PN0_/D; 1 of 14043 endpoints miss
    fail rule/NW.b 1 of '5.1.NW.b : Min. NWell space or notch (same net) ...' at (1217.76, 903.42) in dhp_chip
    fail power_mw: 69.771, recorded as 79.674 (within 1.59)
    fail setup_slack_ns 0.002768, recorded as 0.17049 (within 0.167)

The record check compares with release 1.0's figures and fails on any large
change, better or worse; a release run writes the new record. The hold miss
is a link-clock capture at the typical corner, which no ECO round repaired:
the rounds with several corners leave those paths out, and the last round
times the slow corner alone. The ECO now repairs func at the typical and
the fast corner alone before the last round (``3d230af``). The notch came
from the notch fill itself: the fill that closed a notch on the upper edge
of row 145 brought the row's end within 0.96 um of a cell on its lower edge,
which had been passed already. The passes now repeat until one adds nothing
(``bc15119``), and on ``p7``'s ECO database the missing cell comes in the
second of three passes. Every own check passed, the core skew at
0.358 ns (slow), 0.236 (typ) and 0.157 (fast).

``p8``: the BIST controller's last check stage once per macro
-------------------------------------------------------------

The RTL change of ``9174673``, with ``q1``'s BIST path as its reason: the
expect and enable bits of the last check stage are kept once per macro, so
that each compare and its fail-map bit can sit at the macro's read data.
The fail map is unchanged cycle for cycle (``dhp_mbist_tb``: 5,648 cycles
and the same maps; bench, coverage and mutants pass with survivors 12, 16
and 29 as before). At global route setup read +0.23 ns where ``p7`` read
-0.85. The long-wire buffers in the fail map's fan-in did not fall (631 at
the tree stage, against 618 in ``p7``), so the change helps timing but not
the buffer count.

Sign-off ended ``SIGNOFF FAIL`` with 29 checks passed, the one failure being
the record of release 1.0 (power 69.74 mW against 79.67, wire 3.53 m against
3.42). Every own check passed, the core skew at 0.364 ns at slow. Against
``s11``, setup at slow in func and bist was +0.176 ns (+0.170), but hold at
fast was +0.021 ns (+0.028) and shift-mode setup at slow +1.215 ns (+1.573).
The shift figure is the ``bist_en`` pad's path into its synchronizer under
its 6 ns bound, which the placer had put 2 mm from the pad behind seven
long-wire buffers. Placement now puts both stages next to the pad
(``8b426dd``), and the fast-corner ECO round of ``3d230af`` covers the hold.

.. list-table:: ``p7`` and ``p8`` against ``s11`` (sign-off figures)
   :header-rows: 1

   * - Figure
     - ``s11``
     - ``p7``
     - ``p8``
   * - setup, func slow (ns)
     - +0.170
     - +0.003
     - +0.176
   * - hold, fast (ns)
     - +0.028
     - +0.028
     - +0.021
   * - power at the peak workload (mW)
     - 79.67
     - 69.77
     - 69.74
   * - of which clock (mW, sign-off's ``clock_power_mw``)
     - 31.76
     - 21.84
     - 21.76
   * - own core skew, slow (ns)
     - 1.657
     - 0.358
     - 0.364
   * - sign-off's ``clock_skew_ns``
     - 2.07
     - 0.98
     - 0.99
   * - placed cells (sign-off's count)
     - 42,838
     - 42,844
     - 42,963
   * - cell area (um2, sign-off)
     - 825,004
     - 808,974
     - 810,794
   * - wire length (m, sign-off)
     - 3.422
     - 3.414
     - 3.532
   * - long-wire buffers (``wire*``)
     - 3,866
     - 3,946
     - 4,108

``s12``: release candidate of ``8b426dd``
-----------------------------------------

``make signoff`` in a clean clone at ``8b426dd``, with the ECO rounds at the
typical and the fast corner, the repeated notch fill and the ``bist_en``
synchronizer at its pad. The typical round found the link clock's captures
1.687 ns short of hold at typ and added 336 hold cells; the fast round found
two endpoints under its margin and added none. Sign-off ended
``SIGNOFF FAIL`` with 28 checks passed::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_cm.u_rowbuf.u_macro_1/A_BIST_DIN[0] 0.5965 ns (at most 0.5952)

The pin is driven by an ``sg13g2_buf_1`` that placement repair had put in for
fanout, with six macro pins on 318 um of wire. The ECO's repair with 20%
margin had passed it on the global routes, and the last detailed route
detoured it. 197 buffers of drive 1 and 2 drive macro inputs, and the ECO
now makes them ``sg13g2_buf_4`` before its repairs (``277eec4``).

The rest held: no NW.b notch, shift-mode setup at slow +2.582 ns (the
``bist_en`` synchronizer at its pad), setup at slow +0.148 ns in func and
bist, hold +0.009 ns at fast, core skew 0.36 ns at slow, power 69.74 mW.
The worst hold is that of ``lnk_data[0]`` at its pin against the forwarded
``lnk_clk``, as in ``s13``. The hand-off views (13, each read back), the power report and
the routed-SDF simulations (all four passed) ran on this build as a
rehearsal for the release run.

``s13``: release 1.1
--------------------

``make signoff`` in a clean clone of ``main`` at ``277eec4`` beside the
specification's lock, with an empty build folder, seven flow threads and
``SIGNOFF_FLAGS=--record``. The ECO made 197 buffers into macro inputs
``sg13g2_buf_4``. The flow took 48 minutes (routing 12, the ECO rounds 13,
the GDS 14), sign-off 18 and the own checks 2::

    SIGNOFF PASS dhp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS: clk_core core tree skew 0.335 ns (at most 0.500) in func at slow_1p08V_125C
    PASS: clk_core core tree skew 0.230 ns (at most 0.500) in func at typ_1p20V_25C
    PASS: clk_core core tree skew 0.161 ns (at most 0.500) in func at fast_1p32V_m40C

Every own check passed. On the same build ``make views`` wrote and read
back the 13 hand-off views, ``make power-report`` split the power by unit
and drew the IR map, and ``make -j 4 check-sdf`` ran the scan and BIST
simulations with routed SDF at slow and fast (``doc/test_results.rst``).

.. list-table:: Release 1.1 (run ``s13``) against release 1.0 (run ``s11``)
   :header-rows: 1

   * - Figure
     - ``s11``
     - ``s13``
     - Target of release 1.1
   * - sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - the same, met
   * - long-wire buffers (``wire*``)
     - 3,866
     - 4,116
     - at most half, missed
   * - standard cells (no fill, diodes, pads)
     - 40,890
     - 41,037
     - lower, missed
   * - cell area (sign-off, um2)
     - 825,004
     - 812,632
     - lower, met
   * - wire length (sign-off, um)
     - 3,422,464
     - 3,537,134
     - lower, missed
   * - ``clk_core`` skew, own check, slow (ns)
     - 1.657
     - 0.335
     - at most 0.5, met
   * - sign-off's ``clock_skew_ns``
     - 2.07
     - 0.98
     - (not the plan's measure)
   * - setup, func and bist, slow (ns)
     - +0.170
     - +0.215
     - no worse, met
   * - setup, shift, slow (ns)
     - +1.573
     - +2.582
     - no worse, met
   * - hold, fast (ns)
     - +0.028
     - +0.011
     - no worse, missed
   * - hold, typ (ns)
     - +0.130
     - +0.135
     - no worse, met
   * - hold, slow (ns)
     - +0.254
     - +0.230
     - no worse, missed
   * - power at the peak workload (mW)
     - 79.67
     - 69.76
     - lower, met
   * - of which the clock tree (mW, share)
     - 31.76 (39.9%)
     - 21.77 (31.2%)
     - reported
   * - static IR drop, ``VDD`` (at peak power)
     - 0.60%
     - 0.45%
     - 1.6%, met
   * - current density, worst
     - 41.2%
     - 30.8%
     - under 70%, met
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - met

The hold figures at fast and slow are 17 and 24 ps under release 1.0's. The
worst at fast is the hold of ``lnk_data[0]`` at its pin against the
forwarded ``lnk_clk``, which the link tree and the clock's path to its pad
set between them, and only the ECO's single-corner rounds were tried
against it.
