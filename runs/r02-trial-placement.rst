Trial placement at 8.333 ns
===========================

The first pass of the flow through detailed placement (commit ``f990aef``,
``COARSE_BINS`` 32) ran global placement and electrical repair only. The
report stage read, at the slow corner with 5% derates and ideal clocks::

    func slow corner after placement: WNS -9.6 ns

The worst paths were long nets buffered by ``repair_design`` with small cells
and left undersized. Setup repair (``repair_timing -setup``) was added to the
placement stage, which gave::

    cells 41118, cell area 747159 um2, macro area 1395543 um2, utilization 54.6%
    func slow corner after placement: WNS -0.291 ns, TNS -0.55 ns

That is within the 5% of the period (-0.42 ns) that this stage aims for.

.. list-table:: Worst paths after setup repair
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``u_cm.u_hist.fill_bank``
     - ``u_cm.u_median.rank[4]``
     - -0.29
   * - ``u_cm.u_median`` search registers
     - ``u_cm.u_median.rank[1]``, ``increment_q``
     - -0.01 to -0.08
   * - FIFO entries in ``u_rx`` (``clk_adc``)
     - ``u_rx.rx_col``, ``rx_data`` (6 ns crossing bound)
     - +0.03

The first is the histogram bank select at about 860 loads feeding the coarse
search. With 16 bins (run r03 in the table) the bank has half the counters.
The crossing bound from the receiver FIFO is the one to watch after the clock
tree and routing, since it has no margin to lose.

