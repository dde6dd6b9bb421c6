First synthesis and the histogram size
======================================

The first synthesis of the whole chip (commit ``f990aef``, ``COARSE_BINS`` 32,
ORFS synthesis with the slang front end, ``ABC_AREA`` 1, slow Liberty) gave
6,221 flops. The floorplan stage removed 8,738 synthesis buffers and left
30,125 cells; placement repair then added 7,833 buffers and one tie cell per
tied macro pin, 41,118 cells as placed.

To see how far the histogram moves the size, the same RTL was mapped with a
plain Yosys script (``synth -flatten``, ``abc -D 8333`` on the slow Liberty),
once for each setting:

.. list-table::
   :header-rows: 1

   * - ``COARSE_BINS``
     - Cells (Yosys map)
     - Cell area (um2)
   * - 16
     - 23,270
     - 478,436
   * - 32
     - 24,042
     - 496,395
   * - 64
     - 26,925
     - 552,641

Every setting lies above the planned 31,000 cells once placed, so 16, the
smallest, comes nearest, and the RTL default is now 16 (commit ``eeef66d``).
All twelve bench runs pass at 16 bins, and the median stays inside its
48-cycle budget (the assertion runs on every row). The rest of the excess
over the plan is the tie cells, which the placement stage now shares between
up to eight pins, and the repair buffers.

Not done: no run was made at 64 bins past synthesis.
