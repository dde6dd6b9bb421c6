Runs
====

One line a run that decided something. Flow runs are timed at the slow
corner with 5% derates; ``s`` runs are sign-off runs, whose slack is the
worst over every mode at that corner. Cells are placed instances without fill,
I/O cells or diodes. The record of each run is the file named in its last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - f1 trial, 32 bins, no setup repair
     - ``f990aef``
     - detailed placement
     - -9.6
     -
     -
     -
     -
     -
     -
     - r02
   * - f2 trial, 32 bins
     - ``f990aef``
     - detailed placement
     - -0.291
     - -0.55
     - not run
     - not run
     - not run
     - 747,159
     - 41,118
     - r02
   * - e1 early sign-off
     - ``c1ee33d``
     - synthesized netlist
     - -3.84 (ideal clocks)
     -
     -
     -
     -
     -
     -
     - r03
   * - f3 first pass, 16 bins
     - ``b11214d``
     - GDS
     - -3.78 (func), -5.36 (shift recovery)
     - -344 (func)
     - -0.164
     - 0
     - 0 (router), deck not finished
     - 812,895
     - 43,750
     - r06
   * - s2 second pass, full sign-off
     - ``b05f05c``
     - GDS, every check
     - -1.79 (func)
     - -88.3 (func)
     - -0.696 (shift), -0.215 (func)
     - 0
     - 0 (router), 12 rules of the kit's deck
     - 806,849
     - 43,157
     - r07
   * - s3 third pass, full sign-off
     - ``f73e42e`` RTL, ``8c8de9e`` fill
     - GDS, every check
     - -2.10 (func)
     - -98.0 (func)
     - -0.376 (shift), -0.166 (func)
     - 0
     - 0 (router), 6 rules of the kit's deck
     - 822,390
     - 43,702
     - r08
