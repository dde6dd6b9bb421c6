First routed timing sign-off
============================

The first pass through routing (commit ``64a1791`` RTL, flow with stitching,
clock trees and routing as of this run) was timed by ``signoff run --only
timing``, which extracts parasitics from the routed database and reads each
mode and corner in its own session. Layout checks (``--only
placement,macros,grid,routing,antenna``) passed on the same database with no
router violations and 43,750 placed cells at 57.1% utilization.

Timing failed in four checks. The tool's lines, shortened:

::

    fail setup/func/slow_1p08V_125C: -3.7841 ns, u_core.u_cm.u_hist.fill_bank/Q
         to u_core.u_cm.u_median.rank[5]/D; 334 of 13330 endpoints miss
    fail input_delay/func: adc_data[0] ... and 30 more: [-0.6748, 3.325] ns
         against the pin edge (min at most 0, max at least 4)
    fail recovery/shift/slow_1p08V_125C: -5.3562 ns, rst_n to
         u_core.u_rx.lead_cap[26]/RESET_B; 4784 of 4795 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.15658 ns, u_core.u_rx.rd_gray[3]/Q
         to u_core.u_rx.u_rd_gray_sync.meta[3]/D; 6 endpoints
    fail slew/func/slow_1p08V_125C: 285 pins over; worst
         u_core.u_ped.u_bank_1.ren_q/D 4.539 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: u_core.u_ped.u_bank_3.u_macro/A_DOUT[63]
         88.02 fF (at most 64)
    fail port_skew/func/slow_1p08V_125C/clk_adc: 0.74642 ns (at most 0.5925),
         u_core.u_rx.lead_cap[18]/CLK at 2.49, mean 1.743
    fail slew/func/typ_1p20V_25C (clock): 190.5 ps (at most 150),
         u_core.u_ped.u_bank_1.rdata[22]/CLK

Diagnosis and fixes:

* The histogram's bank select drove every counter and, through the bank mux,
  the coarse search. The worst path spent 1.8 ns in fan-out buffers before the
  mux and ended in an ``a221oi_1`` driving 184 fF with a 3.6 ns slew. The
  histogram now keeps a search copy of the finished counts, so the search
  reads a register with no select in front (commit ``2ce6fba``).
* ``clk_adc`` was a generated clock on the receiver's clock mux, so the tool
  counted the ADC budgets from the mux output, 0.67 ns after the pin. The clock
  is now declared on ``adc_clk`` and the mux's arc from ``clk_core`` is
  disabled in func and bist (commit ``2ce6fba``).
* In shift, ``rst_n`` reaches every flop through the synchronizer bypass and
  cannot meet a 6 ns bound across the die. The tester holds it high during
  shift, so shift mode sets it by case analysis (commit ``2ce6fba``).
* The slew, capacitance and remaining setup misses come from nets that the
  router made longer than placement estimated, with no repair after global
  routing. The route stage gets electrical and timing repair on global-route
  parasitics ahead of detailed routing.
* The shift-mode hold misses are crossing paths that become single-clock paths
  when both domains run on ``clk_core``; the flow repairs hold in func only.
  They are left to the ECO stage.
* The ``clk_adc`` port skew comes from the falling-edge capture flops, whose
  clock passes an extra inverter. Open.
