Power grid results
==================

The core grid is fed only from the twelve core supply pads, six ``VDD`` and
six ``VSS`` on the north, east and west edges. Sign-off's static analysis
feeds each net at its pads' pin shapes on TopMetal2 and draws the current of
every cell and macro at the power of the peak workload (the bench's ``peak``
run, on the final netlist with extracted parasitics, typical corner). The
figures below come from the full sign-off run ``s2`` in ``runs/runs.rst``
(flow at commit ``b05f05c``).

Sign-off puts the workload's power at 77.7 mW, pad cells included. The
analysis leaves the pads' own current out, so the core grid carries 65.6 mW.
Static drop scales with current, so the requirement of at most 2% at 1.25
times the peak power is judged as at most 1.6% at the peak power itself.

.. list-table:: Static IR drop at the peak workload
   :header-rows: 1

   * - Net
     - Grid load (mW)
     - Worst drop (mV)
     - Drop
     - At 1.25 x power
     - Limit
   * - ``VDD``
     - 65.6
     - 6.72
     - 0.56%
     - 0.70%
     - 2%
   * - ``VSS``
     - 65.6
     - 6.98
     - 0.58%
     - 0.73%
     - 2%

The current density check (``signoff/checks/current_density.py``) reads the
same run's segment currents, multiplies them by 1.25 and compares every strap,
via and pad connection with 70% of the technology LEF's ``DCCURRENTDENSITY``.

.. list-table:: Worst current density at 1.25 x the peak workload
   :header-rows: 1

   * - Layer
     - Worst
     - Share of the LEF limit
     - Where
   * - Metal1 rails
     - 0.405 mA/um
     - 40.5%
     - ``VDD`` rail, 0.44 um wide
   * - Metal4 (macro pins)
     - 0.233 mA/um
     - 11.7%
     - ``VSS``, 2.81 um wide
   * - Metal5 stripes
     - 0.249 mA/um
     - 12.5%
     - ``VSS`` strap, 2 um wide
   * - TopMetal1 straps
     - 0.887 mA/um
     - 5.9%
     - ``VDD``, 10 um wide
   * - TopMetal2 straps
     - 2.131 mA/um
     - 13.3%
     - ``VSS`` strap, 5 um wide
   * - TopVia2
     - 0.609 mA/cut
     - 6.1%
     - ``VSS`` grid via
   * - TopMetal2 pad connection
     - 0.475 mA/um
     - 3.0%
     - ``VDD`` pad strap

Every layer stays under the 70% bar, the Metal1 rails closest at 40.5%. The
grid was sized for a planning figure of 100 mW, and the measured 77.7 mW
leaves it with room on every layer. The pad cells' own metal and the standard
cells' Metal1 inside their outlines are not judged, since their current goes
through the cells' own drawn metal.

Not covered: dynamic drop, and the pad ring's ``IOVDD`` and ``IOVSS``, which
feed no core logic.
