Waikato-DHP floorplan
=====================

The chip is pad-limited: the 36 pads of the south edge set the die width, and
the core height follows from the cell area at 52% utilization. The macros sit
in horizontal bands that follow the data from the receiver in the south to the
links in the north. The flow computes every number below from the netlist in
``flow/floorplan.tcl`` and ``flow/macros.tcl``, so a new netlist moves the
height and the bands, not the scheme.

Die and core
------------

Each side of the pad ring is 320 um deep: 70 um for the seal ring, the 70 um
bond pad and the 180 um I/O cell. Behind the ring we leave 35 um for the core
ring, which is snapped to the cell grid (0.48 um by 0.42 um).

The south edge carries 36 pads at a 100 um pitch, so the die is
2 x 320 + 36 x 100 = 4240 um wide and the core 3529.44 um. The pitch is the
smallest round figure that puts the four pedestal banks (784.48 um each) in one
row with channels over 80 um: 4 x 784.48 + 3 x 80 = 3378 um needs a 95.8 um
pitch.

The height comes from the measured area. Synthesis gives 6,220 flops, and the
area is counted after they become ``sg13g2_sdfrbp_1`` and after the synthesis
buffers are removed:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, scan flops included
     - 637,785
   * - ten macros
     - 1,395,543
   * - core at 52%
     - 3,910,000

3,910,000 / 3529.44 gives 1108 um, which rounds up to 294 rows of 3.78 um, a
core of 3529.44 x 1111.32 um (3.2:1) and a die of 4240.00 x 1821.96 um.
Placement repair adds buffers and tie cells, so the placed design reads 54.6%.

Pads
----

Pads are placed in the order of the interface document by name. The south
edge runs at the 100 um pitch. The other edges spread their pads evenly over
the same length (240 um on the north, 147.7 um on the east and west), which
keeps the core supply pads apart. No two pads abut, so I/O fillers stand
between every pair, supply pads included. Each pad gets a ``bondpad_70x70``
on its outer edge.

Bands and macros
----------------

All macros have their pins on the lower edge and are placed R0, so every macro
faces south. The height beside the macro stack (1111.32 - 191.34 - 136.97 -
219.77 = 563.2 um) is shared out as 25% receiver band, 20% common-mode band,
35% frame band and 20% link band.

.. list-table::
   :header-rows: 1

   * - Macros
     - Band, lower edge above the core
     - Horizontal place
   * - pedestal banks 0 to 3 (1P 512x64)
     - 139.9 um, above the receiver band
     - banks 0 and 3 flush with the core edges, 130.4 um channels
   * - row buffer 0, 1 (2P 256x32)
     - 442.3 um, above the common-mode band
     - east end, 99.7 um channel
   * - hit ring 0, 1 (2P 512x32)
     - 778.7 um, below the link band
     - west end, 99.8 um channel
   * - triggered-frame FIFO 0, 1 (2P 512x32)
     - 778.7 um, below the link band
     - east end, 99.8 um channel

The pedestal banks face the receiver band, where the read registers, the
subtract stage and their hold cells sit. The 111 um band between the banks and
the row buffer takes the common-mode logic next to the row buffer's pins, and
the 199 um band under the ring and FIFO takes the frame manager, the link
framer and the registers. The 587 um gap between ring 1 and FIFO 0 joins the
frame band to the link band.

Every macro has a 10 um hard placement halo, and the channels between macros
standing side by side carry soft blockages, so only buffers and hold cells are
legalized there. Every channel is at least 80 um.

Power grid
----------

We plan for 100 mW of peak power until the workload gives a figure, and size
for 1.25 times that: 125 mW, or 116 mA at the slow corner's 1.08 V. Six VDD
and six VSS pads feed it, 19 mA each on average. Straps and vias are sized to
stay under 70% of the technology LEF's DC current limits.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width and pitch
     - Sizing
   * - pad straps
     - TopMetal2, TopMetal1 for VSS on the north
     - 40 um
     - a quarter of the total (29 mA) needs 2.6 um at 11.2 mA/um
   * - core ring
     - TopMetal1 east and west, TopMetal2 north and south
     - 10 um lines, 5 um apart
     - one side carries at most half the total (58 mA), against 105 mA
   * - vertical straps
     - TopMetal1
     - 6 um, every 100 um for each net
     - about 6 mV of drop fed from the north only
   * - horizontal straps
     - TopMetal2
     - 5 um, every 100 um for each net
     - about 13 mV of drop fed from the east and west
   * - rails
     - Metal1
     - 0.44 um on every row
     - vias to TopMetal1 at every strap
   * - macro stripes
     - Metal5
     - 2 um, every 20 um over each macro
     - reach the Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins

The drop figures are hand estimates for a uniform load of 29.6 mA/mm2, with a
strap of width w and pitch p over a length L: J p L^2 R / 2w when fed from one
end and J p L^2 R / 8w when fed from both. Both stay under the 24 mV that 2%
of 1.2 V allows. The south half is farthest from the pads, so the signoff drop
analysis at the peak workload decides whether the pitch must shrink there.

The ring's VDD line is the outer one. A VDD pad strap therefore runs on
TopMetal2 straight onto the pad's TopMetal2 pin. A VSS strap crosses the VDD
line on the other layer: on TopMetal1 under the north ring, and on TopMetal2
over the east and west rings, where it drops onto a TopMetal1 patch on the
pad's VSS rail. TopMetal2 lines wider than 5 um keep 5 um from any neighbour
that runs beside them for more than 50 um (TM2.bR). The straps are 5 um wide so
that the rule does not apply between them, and the report stage measures it
on the whole grid.

Scan
----

Every flop is rebuilt as ``sg13g2_sdfrbp_1`` before the power grid is built,
since ``scan_replace`` fails on this netlist. Scan data and scan enable stay
open until the chains are stitched, and the report stage allows those pins
alone as unconstrained endpoints.
