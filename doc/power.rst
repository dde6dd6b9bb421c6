Power grid results
==================

The core grid is fed only from the twelve core supply pads, six ``VDD`` and
six ``VSS`` on the north, east and west edges. Sign-off's static analysis
feeds each net at its pads' pin shapes on TopMetal2 and draws the current of
every cell and macro at the power of the peak workload (the bench's ``peak``
run, on the final netlist with extracted parasitics, typical corner). The
figures below come from the full sign-off run ``s3`` in ``runs/runs.rst``
(RTL and flow at commit ``f73e42e``, fill at ``8c8de9e``).

Sign-off puts the workload's power at 79.3 mW, pad cells included. The
analysis leaves the pads' own current out, so the core grid carries 67.2 mW.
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
     - 67.2
     - 7.40
     - 0.62%
     - 0.77%
     - 2%
   * - ``VSS``
     - 67.2
     - 7.18
     - 0.60%
     - 0.75%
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
     - 0.399 mA/um
     - 39.9%
     - ``VDD`` rail, 0.44 um wide
   * - Metal2
     - 0.161 mA/um
     - 8.1%
     - ``VSS`` via landing, 0.29 um wide
   * - Metal4 (macro pins)
     - 0.240 mA/um
     - 12.0%
     - ``VSS``, 2.81 um wide
   * - Metal5 stripes
     - 0.260 mA/um
     - 13.0%
     - ``VSS`` strap, 2 um wide
   * - TopMetal1 straps
     - 0.923 mA/um
     - 6.2%
     - ``VDD``, 10 um wide
   * - TopMetal2 straps
     - 2.200 mA/um
     - 13.7%
     - ``VSS`` strap, 5 um wide
   * - TopVia2
     - 0.628 mA/cut
     - 6.3%
     - ``VSS`` grid via
   * - TopMetal2 pad connection
     - 0.518 mA/um
     - 3.2%
     - ``VDD`` pad strap

Every layer stays under the 70% bar, the Metal1 rails closest at 39.9%. The
grid was sized for a planning figure of 100 mW, and the measured 79.3 mW
leaves it with room on every layer. The pad cells' own metal and the standard
cells' Metal1 inside their outlines are not judged, since their current goes
through the cells' own drawn metal.

Not covered: dynamic drop, and the pad ring's ``IOVDD`` and ``IOVSS``, which
feed no core logic.
