Second pass and the first full sign-off
=======================================

The second pass took the RTL with the histogram's search copy (commit
``2ce6fba``) through the whole flow, with repair on global-route parasitics
added to the route stage (commit ``b05f05c``), and ``make signoff`` ran the
sign-off command on its GDS with every group (run ``s2`` in the table).

Flow figures::

    global route     overflow 0 on Metal2 to Metal5, 16.7% of the tracks used
    before repair    worst slack max -1.69 ns (global-route parasitics)
    after repair     worst slack max 0.03, min -0.36 ns (slow corner only)
    detailed route   0 violations, 0 antenna violations
    final            95,360 instances, 51,888 fill cells, 1,965 diodes;
                     extracted, slow corner: worst slack max 0.44 ns

Sign-off passed design, bench, coverage, mutants, gatesim (24 of 24), size,
structure, equiv, rtl, placement, macros, grid, routing, antenna, power, ir,
lvs, parasitics, corners, constrained, exceptions and sdc. It failed these,
in its own words:

::

    fail setup/func/slow_1p08V_125C: -1.7937 ns, u_core.u_ped.take_delay[3]/Q
         to u_core.u_ped.a_biased[7]/D; 160 of 13318 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.21489 ns, cmd_in to
         u_core.u_cmd.sample_q/D; 9 of 13299 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.69571 ns, adc_data[31] to
         u_core.u_rx.trail_cap[31]/D; 8 of 13312 endpoints miss
    fail slew/func/slow_1p08V_125C: 42 pins over; worst _46037_/B1 4.217 ns
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
         u_core.u_ped.u_bank_2.u_macro/A_DOUT[40] 88.99 fF (at most 64)
    fail port_skew/func/slow_1p08V_125C/clk_adc: 0.80471 ns (at most 0.5925)
    fail unlisted/func: 3 crossings with no [[crossing]] entry:
         u_core.u_mbist.bist_active to u_core.u_rx.u_rst_adc.meta,
         u_core.u_rx.wr_bin[3] to u_core.u_rx.u_wr_gray_sync.meta[3]

Causes and the fixes that went into the third pass:

* The pedestal banks span the die, and the bank and slot selects fanned out
  through 4.5 ns of buffers into the subtract stage's adders. The pedestal
  unit now registers the read bank's word and the pixel word before any
  arithmetic (commit ``f73e42e``).
* The ADC clock pad passes a falling edge 0.7 ns slower than a rising one at
  the slow corner, and the falling-edge capture flops sat behind the whole
  tree and an inverter each. They now get a short branch from the clock mux
  of their own (commit ``f73e42e``). On the tree's database the spread of the
  ADC port registers fell from 0.86 to 0.39 ns at the slow corner.
* Synthesis keeps the top Gray bit of the write pointer under the binary
  count's name, and the BIST hold under ``bist_active``; the crossing entries
  now use those names.
* Slew and capacitance misses are nets that detailed routing made longer than
  global routing; the repair after global route now keeps a 20% margin.
* The hold misses on ``cmd_in`` and, in shift mode, on the ADC capture flops'
  functional inputs are left for the ECO stage, which does not exist yet.

The IR drop and current density of this run are in the power grid document:
0.56% on ``VDD`` and 0.58% on ``VSS`` at 65.6 mW, and at most 40.5% of the
LEF's current limit at 1.25 times that power.
