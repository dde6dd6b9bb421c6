Release runs
============

Four runs led to release 1.0. Each began from a clean clone of ``main``;
the build folders lived outside the clones.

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
