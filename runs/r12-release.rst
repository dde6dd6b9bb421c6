Release runs
============

These runs led to release 1.0. Each ``s`` run began from a clean clone of
``main`` beside the specification's lock, with an empty build folder outside
the clone, unless its section says otherwise; ``p`` runs are flow runs in the
working build folder.

``s4``: release candidate of ``51435eb``
-----------------------------------------

``make signoff`` in a clean clone, with the flow at seven threads. The ECO
stage of the clone first ran the incremental detailed route, which crashed,
so the clone was updated to ``51435eb`` (the whole design routed again in
the last ECO round) and ``make`` redid the ECO stages from ``8_route.odb``.
Sign-off ended ``SIGNOFF FAIL`` with 23 checks passed. The clone did not sit
beside the specification's lock, so the lock comparison was not applicable.
The misses::

    fail setup/func/slow_1p08V_125C: -0.54976 ns, u_core.u_rx.rd_bin[1]$_DFFE_PN0P_/Q to u_core.u_rx.row_bad$_DFFE_PN0P_/D; 5 of 14062 endpoints
    fail removal/func/slow_1p08V_125C: -0.78039 ns, u_core.u_link.hold_q$_DFF_PN1_/Q_N to u_core.u_link.u_rst_link.held$_DFF_PN0_/RESET_B; 2 of 5061 endpoints
    fail die_area_um2: 7.7091e+06 (at most 7.6771e+06)
    fail rule/TM2.b: 4 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (345.20, 1278.66) ...
    fail slew/func/typ_1p20V_25C: 778.13 ps (at most 150), u_core.u_ped.u_bank_3.bist_data_q$_DFF_P_/CLK; 5 of 6409 pins over

Hold passed in every mode at every corner, and electrical checks passed but
two ``A_BIST_DIN`` pins of the ring's first macro (0.622 ns against 0.595).
The causes:

* The row_bad path ran through 36 rebuffer cells in a row (3.8 ns), which
  setup repair had strung on it before it gave up.
* The link domain's reset synchronizer: the flow leaves every path that
  ``clk_link`` captures out of hold repair when several corners are loaded,
  so its removal check was never repaired.
* The floorplan sized the core for 52% of the current netlist, which had
  grown after the freeze, and the die grew by two rows to 1818.18 um.
* The clock pins of ``u_ped.u_bank_3``'s BIST input flops hang on a trunk
  net of the core tree, 2 mm from its buffer at (1144.8, 699.3): the flop
  was placed in the channel between banks 2 and 3.

``p5``: candidate of ``67a1279``
--------------------------------

Removing the rebuffer chains inside the incremental global route of the
route stage crashed the next ``repair_timing`` (signal 11). The run stopped
there. The removal moved into the ECO stage, ahead of its incremental route.

``s5``: the ``s4`` build with the ECO of ``ae5692b``
-----------------------------------------------------

The ``s4`` clone was updated to ``ae5692b``, and ``make gds`` redid the ECO
stages, now with the chain removal and a third round that repairs the link
paths at the slow corner alone, where OpenSTA's link clock latency is right.
``make signoff-run`` then ran from a clean clone of the same commit beside
the lock, on that build folder. Sign-off ended ``SIGNOFF FAIL`` with 24 checks
passed::

    fail setup/func/slow_1p08V_125C: -0.20617 ns, u_core.u_rx.fifo_mem[5][0]$_DFFE_PP_/Q to u_core.u_rx.rx_data[38]$_DFFE_PN0P_/D; 4 of 14062 endpoints miss, by 0.3365 ns in all
    fail die_area_um2: 7.7091e+06 (at most 7.6771e+06)
    fail rule/TM2.b: 4 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.'
    fail slew/func/typ_1p20V_25C: 778 ps (at most 150), u_core.u_ped.u_bank_3.bist_data_q$_DFF_P_/CLK; 5 of 6409 pins over

The removal miss and the electrical misses were gone, and hold passed at
every corner (worst 0.037 ns at fast). The remaining setup misses are the
receiver's FIFO words into ``rx_data`` under the 6 ns bound of the
``clk_adc`` to ``clk_core`` crossing.

.. list-table:: Run s5 against s4
   :header-rows: 1

   * - Figure
     - s4
     - s5
   * - worst setup, slow (ns)
     - -0.550
     - -0.206
   * - worst removal, slow (ns)
     - -0.780
     - met
   * - worst hold (ns)
     - met
     - 0.037
   * - pins over slew or capacitance
     - 2
     - 0
   * - die area (um2)
     - 7,709,083
     - 7,709,083


``s6``: release candidate of ``4b48c93``
-----------------------------------------

``make signoff`` in a clean clone, with the flow at seven threads. The flow
ended at the slow corner with setup -0.162 ns and hold 0.283 ns, at the fast
corner with 2.845 and 0.049 ns. The machine stopped during sign-off, after
the slack and electrical checks had failed and before the clock, DRC and LVS
checks had ended, so the run has no verdict. Its build folder was lost.

``s7``: ``s6`` again
--------------------

The same clone and commit from an empty build folder. The flow repeated
``s6`` to the picosecond (final report at slow: setup -0.162, hold 0.283 ns).
Sign-off ended ``SIGNOFF FAIL`` with 25 checks passed::

    fail setup/func/slow_1p08V_125C: -0.16241 ns (at least 0), u_core.u_rx.fifo_mem[4][2]$_DFFE_PP_/Q to u_core.u_rx.rx_data[39]$_DFFE_PN0P_/D; 2 of 14062 endpoints miss, by 0.1949 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_ped.u_bank_0.u_macro/A_DOUT[19] 69.45 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 660.58 ps (at most 150), u_core.u_ped.u_bank_3.bist_data_q$_DFF_P_/CLK; 2 of 6409 pins over

The same misses stand in bist mode, and the last two in shift mode. The DRC
check failed only on the pending list: nothing failed under the rows of
``M2Fil.h``, ``M3Fil.h``, ``NW.b``, ``Slt.c`` and ``TM1.b``, and ``TM2.b``,
which ``s4`` and ``s5`` had with the taller die, was gone too. Hold passed at
every corner (worst 0.035 ns), the die met its outline goal (7,677,100 um2),
and LVS, IR drop, power, the bench and the gate-level simulation passed.

The causes, read from the database:

* ``rx_data``: the path runs from the FIFO head's flag bits through the
  framing logic (``emit``) to the load enables of the 64 ``rx_data`` flops,
  which sit along the ADC pads over 2 mm. At the tree stage it carried a chain
  of five ``rebuffer`` cells (0.55 ns), and the enable tree took 2.2 ns.
* ``A_DOUT[19]``: the bank's read register stood 232 um from the pin, and the
  flow's wire model read the net at 43 fF.
* Clock slew: ``clknet_7_86_0`` ran from its buffer at (1000, 699) to five
  leaf buffers 2.1 mm east, and the BIST input flop of bank 3 hung on that
  branch net directly.

``p6``: flow of ``8a9b481``
---------------------------

The flow with three changes, in the working build folder from the ``s7``
netlist: a leaf buffer for each sink more than 150 um from its driver, a
buffer at each macro output whose loads stand more than 60 um away (82 pins),
and the rebuffer chains removed after the tree stage's setup repair (74
cells, 27 in a row on the ``row_bad`` crossing). The tree stage read setup
+0.07 ns against -0.08 in ``s7``. The final report read -0.660 ns at slow,
and sign-off of slack, clocks and electrical only (``--only``) found::

    fail setup/func/slow_1p08V_125C: -0.65992 ns (at least 0), u_core.u_rx.rd_bin[1]$_DFFE_PN0P_/Q to u_core.u_rx.rx_data[2]$_DFFE_PN0P_/D; 38 of 14062 endpoints miss, by 8.286 ns in all
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.6108 ns (at most 1.2), u_core.u_rx.lead_cap[1]$_DFF_NN0_/CLK at 4.443, mean 2.832; 700 of 6402 port registers over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_cm.u_rowbuf.u_macro_1/A_BIST_DIN[0] 0.607 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout2912/X 326.8 fF (at most 300), _38604_/Y 303.1 fF (at most 300)

The clock slew and ``A_DOUT`` misses were gone. The new misses had three
causes:

* The far-sink repair also moved the ADC clock mux, a sink of the core tree,
  onto a level-7 register leaf, 1.6 ns deeper, so in shift mode every ADC
  capture flop lagged the core clock's mean.
* The ``rx_data`` paths now missed from both clocks: from ``rd_bin`` through
  the 8-to-1 head select, the flag logic and the enable tree (11.1 ns of
  arrival), and from the FIFO words under the 6 ns bound. The flag logic
  drives the enables of all 64 flops, whatever the flow does.
* The shift-mode ECO round came last and put a hold chain of 3.5 ns at slow
  on ``adc_strobe``; func setup of ``trail_cap[32]`` then read -0.021 ns, and
  no later round saw it.

The fixes went into ``38caf01`` and ``502533e``: ``rx_data`` takes the head
word whenever one is present (its enables no longer depend on the flags), the
ECO rounds run shift, func at every corner and then func at slow with the
route, setup is repaired with 0.1 ns to spare and slew and capacitance with
20%, and only registers and macros on branch nets get far-sink leaves (11
sinks).

``s8``: release candidate of ``502533e``
-----------------------------------------

``make signoff`` in a clean clone of ``502533e`` (the ``rx_data`` load enable
of ``38caf01``, the ECO order and margins, far-sink leaves on branch nets
only). Before sign-off began, the clone was moved on to ``b80605a``, which
only empties the pending list; no flow input changed. The flow at slow:

.. list-table:: Setup and hold at slow through the flow, run s8 against s7
   :header-rows: 1

   * - Stage
     - s7 setup (ns)
     - s8 setup (ns)
   * - tree, after repair
     - -0.08
     - +0.06
   * - global route, after repair
     - -0.93
     - +0.29
   * - detailed route, extracted
     - -1.018
     - -0.392 (after the shift round)
   * - last ECO round, before its route
     - +0.057
     - +0.166
   * - final report
     - -0.162
     - -0.043

Sign-off ended ``SIGNOFF FAIL`` with 26 checks passed, DRC, LVS, electrical
and clocks among them::

    fail setup/func/slow_1p08V_125C: -0.042529 ns (at least 0), u_core.u_cm.u_rowbuf.select_a[7]$_SDFFE_PP1P_/Q to u_core.u_cm.u_median.increment_q[38]$_DFFE_PN0P_/D; 2 of 14062 endpoints miss, by 0.08027 ns in all
    fail pins: 166 supply pins are on no net of their kind (global_connect ties cells that were added late): macro_out_buffer7421/VDD, macro_out_buffer7421/VSS, ...
    error run: the current of macro_out_buffer7421, macro_out_buffer7420, macro_out_buffer7419 and 80 more cannot be counted, since their supply pins are on no supply net

The receiver's paths were gone. The two setup misses (the other ends at
``u_mbist.bist_fail_map[7]``, -0.038 ns) run through ``sg13g2_o21ai_1``
gates driving 55 to 88 fF with up to 1.3 ns of slew: the last ECO round
began at +0.166 ns and its new detailed route took the paths below zero.
``global_connect`` passes over the 83 buffers at the macro outputs, which are
kept from repair, so they had no supply net; IR drop could not run, and the
own current-density check failed for want of its input. The other own checks
passed. Fixes: setup repaired with 0.3 ns to spare in the ECO (``ffa00e7``),
and the final stage joins every open supply pin (``c72b196``).

``s9``: release candidate of ``ffa00e7``
-----------------------------------------

``make signoff`` in a clean clone of ``ffa00e7`` (setup repaired with 0.3 ns
to spare in the ECO). While the flow ran the route stage, the clone was moved
on to ``c72b196``, whose final stage joins the open supply pins; no stage
before it changed. The last ECO round began at +0.322 ns and the final
report read +0.120 ns at slow. Sign-off ended ``SIGNOFF FAIL`` with 28 checks
passed, setup, hold, clocks, DRC, LVS, IR drop and the grid among them, and
one miss::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_ped.u_bank_3.wdata_q[13]$_DFF_PN0_/D 2.528 ns (at most 2.507), _40111_/Y 2.527 ns (at most 2.507)

The same stands in shift and bist mode. The net ``u_ped.bank_wdata[13]``
runs 219 um from an ``sg13g2_o21ai_1`` to its flop, but the last round's
detailed route gave it 167 fF of wire, past every repair before it. Every own
check passed. An ECO stage after the last route that repairs the net and
routes only the changed nets stopped at once on the kept wires near the macro
pins (``DRT-1010``, non-orthogonal wires on Metal2 read back from the
router's own output), as the incremental route had before, so it was not
kept.

``s10``: the ``s9`` build with the ECO of ``4d8bf34``
------------------------------------------------------

The ECO rounds now put an ``sg13g2_buf_4`` behind every cell of drive 1 whose
output slew reads over 0.8 ns at slow (253 in the first round). The run took
the ``s9`` build folder up to the routed database, in a clone of ``4d8bf34``
whose flow before the ECO differs from ``s9``'s only in ``place.tcl``
(``487c8d0``: the macro output buffers get their supply pins at insertion;
that stage rerun on ``s9``'s inputs gives the same instances, masters and
places, and only ``VDD`` and ``VSS`` differ), and ``make signoff`` redid the
stages from the first ECO round. It is therefore not a run from an empty build
folder. The func round began at +0.217 ns at slow against -0.392 in ``s9``,
the last round at +0.335, and the final report read +0.183 ns (hold 0.248 ns
at slow, 0.045 at fast).

Sign-off ended ``SIGNOFF PASS`` with 29 checks passed (``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable), and every
own check passed: reset from an unknown state on RTL and netlist, scan shift
of the six chains, memory BIST on the final netlist, current density,
TopMetal2 spacing, utilization and port skew. ``make -j 4 check-sdf`` passed
the scan flush and the BIST with routed SDF at the slow and fast corners.

.. list-table:: Worst slack of run s10 by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - 0.183
     - 2.305
     - 2.898
     - 0.248
     - 0.127
     - 0.045
   * - shift
     - 1.583
     - 2.508
     - 3.051
     - 0.248
     - 0.127
     - 0.045
   * - bist
     - 0.183
     - 2.305
     - 2.898
     - 0.248
     - 0.127
     - 0.045

TNS is zero in every mode. The worst setup path, from sign-off's report::

    0.18295 ns (at least 0), u_core.u_cm.u_rowbuf.select_a[7]$_SDFFE_PP1P_/Q to u_core.u_cm.u_median.increment_q[49]$_DFFE_PN0P_/D

Other figures: clock slew at most 86 ps at typ, DRC 0, LVS clean, IR drop
0.60% (``VDD``, 7.20 mV) and 0.53% (``VSS``) at the peak workload against
1.6%, current density at most 41.2% of the LEF limit (Metal1 rails) at 1.25
times that power, power 79.66 mW, 42,836 placed cells as sign-off counts
them (825,039 um2, 57.2% of the core with the macros), die 7,677,029 um2. ``make views`` wrote the 13
views and read each back, with the pad order matching the committed table.

``s11``: release run
--------------------

``make signoff`` in a clean clone of main at ``9d17ca0`` (RTL and flow as at
``4d8bf34``), with an empty build folder and seven flow threads. The flow
repeated ``s10`` closely but not to the picosecond, since ``place.tcl`` now
connects the macro output buffers' supplies at insertion: the first ECO round
buffered 254 weak drivers (253 in ``s10``), and the final stage found no open
supply pin. The final report read setup +0.170 ns and hold 0.254 ns at slow,
hold 0.028 ns at fast. Sign-off ended ``SIGNOFF PASS`` with 29 checks passed::

    SIGNOFF PASS dhp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack of run s11 by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - 0.170
     - 2.299
     - 2.895
     - 0.254
     - 0.130
     - 0.028
   * - shift
     - 1.573
     - 2.503
     - 3.048
     - 0.254
     - 0.130
     - 0.028
   * - bist
     - 0.170
     - 2.299
     - 2.895
     - 0.254
     - 0.130
     - 0.028

TNS is zero in every mode. The worst setup path::

    0.17049 ns (at least 0), u_core.u_frame.u_ring.port_a_sel_3$_DFF_P_/Q to u_core.u_mbist.bist_fail_map[7]$_DFFE_PN0P_/D

Clock slew at most 84 ps at typ, DRC 0, LVS clean, IR drop 0.60% (``VDD``,
7.20 mV) and 0.53% (``VSS``) against 1.6%, power 79.67 mW, current density at
most 41.2% of the LEF limit. Every own check passed: reset from an unknown
state on RTL and netlist, scan shift, memory BIST, current density, TopMetal2
spacing, utilization and port skew. ``check-sdf``, ``views`` and
``power-report`` were run on ``s10``'s build, not again on ``s11``'s.
