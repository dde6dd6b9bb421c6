DRC misses of the third pass
============================

Run ``s3`` left six DRC rules with 40 markers. We traced each one to its
cause, fixed it in the pad straps, the final stage or the GDS fill, and
rebuilt the layout of the third pass from its power grid database
(``4_grid.odb``, same netlist and floorplan) through every later stage with
the flow's own scripts. Sign-off's ``drc`` step then ran on the new GDS::

    signoff run signoff/dhp.toml --only drc --out build/h_drc/so -D layout=build/h_drc/lay -j 3

Pad straps (``Slt.c.TM1``, ``Slt.c.TM2``, ``TM1.b``)
----------------------------------------------------

Every supply pad was joined to the core ring by one strap 40 um wide. The
kit asks for a slit in TopMetal1 and TopMetal2 wherever a 30 um square fits
in the metal, and the deck flagged all twelve straps::

    10 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (325.10, 554.91) ...
    2 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (679.60, 1485.46) ...

Each pad now gets two straps of 20 um with 5 um between them, so the copper
width stays at 40 um. The straps are about 50 um long, so the gap is held at
the 5 um of TM2.bR. The TopMetal1 notch came from the north row of pads,
which sits 140.62 um from the die edge where the script assumed 140 um. The
VSS straps there ended 0.62 um past the pad's rail, 1.38 um short of its VDD
rail (``TM1.b``, 1.64 um). The script now finds each rail from the pad's own
outline.

N-well and pSD notches (``NW.b``, ``pSD.b``)
---------------------------------------------

Every ``NW.b`` marker lies between two cells in neighbouring rows that share
a VDD edge, where one cell ends and the other starts 0.96 um further on, with
open sites in between. The masters vary (``sg13g2_sdfrbp_1``,
``sg13g2_buf_1``, ``sg13g2_o21ai_1`` and others). A cell's n-well reaches
0.24 um past each side, so the two wells stop 0.48 um apart, under the 0.62 um
of the rule. The open sites come from the final stage, which removes runs of
fill of 10 um and more so that the GDS fill can reach the GatPoly density.

The new ``flow/notch_fill.tcl`` runs in the final stage after that removal,
finds these places from the rows and the placed cells, and puts
``sg13g2_fill_2`` or ``sg13g2_fill_1`` back into the row whose cell ends
first. Its first version looked at VDD edges only and placed 27 cells on the
rebuilt layout. The rebuilt layout then showed the same pattern across a VSS
edge, one site wide, which ``s3`` did not happen to contain::

    'pSD.b' edge-pair: (2134.8,574.38;2134.8,574.74)|(2134.63,574.74;2134.63,574.38)

There a ``sg13g2_buf_4`` ends at x = 2134.56 and a ``sg13g2_buf_8`` in the
row below starts at 2135.04. Their pSD reaches 0.07 and 0.24 um past their
sides, which leaves 0.17 um against the 0.31 um of ``pSD.b``. The script now
fills every opening of one or two sites across any row edge, which took 79
cells on the rebuilt route::

    notch fill: 2134.56 to 2135.04 at y 574.56
    ...
    final: 79 fill cells close well and implant notches

The GDS of the full check below still holds the 27-cell version. The
79-cell version was checked on a 50 x 40 um clip around the pSD marker with
the same deck: the ``pSD.b`` marker goes away with the fill cell and nothing
else changes. The other markers on the clip come from its cut edges and are
the same with and without the cell.

Density windows (``M2Fil.h``, ``M3Fil.h``)
------------------------------------------

Two 800 um windows over the pedestal banks were under the 25% minimum::

    window_bbox_um    : (1600.000,800.000) - (2400.000,1600.000)   Metal2 ratio_percent : 23.836
    window_bbox_um    : (1600.000,400.000) - (2400.000,1200.000)   Metal3 ratio_percent : 24.666

Over the macros the fill cannot add Metal2 or Metal3, and among the logic
the fixed fill grid left about a tenth of these windows open in gaps between
wires that its boxes did not line up with. ``flow/gds.py`` now measures every
metal in the kit's windows after the grid passes. A window under 27% gets a
last pass in which KLayout places 2 um and 1 um boxes aligned to each open
gap, on the 5 nm grid and with the grid passes' spacing::

    gds: Metal2 window (1600, 800) 23.80% + 3.11% in 9669 gap boxes
    gds: Metal3 window (1200, 400) 25.97% + 3.31% in 9277 gap boxes
    gds: Metal3 window (1600, 400) 26.22% + 2.10% in 5983 gap boxes

Results
-------

The ``drc`` step took 2,352 s on three cores and reported, in its own words::

    pass gds/wires 0 shapes of the database are missing from the GDS
    pass gds/cells 0 cells differ between the GDS and the database
    fail rule/pSD.b 1 of 'Min. pSD space or notch ... = 0.31' at (2134.72, 574.56) in dhp_chip
    fail pending/rule/NW.b: nothing fails under the pending row dhp:drc:rule/NW.b: remove the row

and the same ``pending`` line for the other five rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - s3
     - Rebuilt layout
   * - ``Slt.c.TM2``
     - 10
     - 0
   * - ``Slt.c.TM1``
     - 2
     - 0
   * - ``TM1.b``
     - 2
     - 0
   * - ``NW.b``
     - 24
     - 0
   * - ``M2Fil.h``
     - 1
     - 0
   * - ``M3Fil.h``
     - 1
     - 0
   * - ``pSD.b``
     - 0
     - 1 (0 on the clip with the current script)

The straps keep the grid's figures. Sign-off's ``ir`` step on the rebuilt
layout gives 0.612% on ``VDD`` and 0.545% on ``VSS`` (``s3``: 0.617% and
0.599%). The current density check puts the TopMetal2 pad connection at 3.3%
of the LEF limit (``s3``: 3.2%) and the worst layer, the Metal1 rails, at
38.4%. The TopMetal2 spacing check passes with 5.00 um as the closest
approach, which is the gap inside each pair of straps.

The rebuilt route ended with 0 violations and 0 antenna violations, and the
flow's extraction reads a worst setup slack of 0.61 ns, as in ``s3``. Only
the ``drc``, ``ir`` and current density checks ran on this layout. LVS,
timing and the rest of sign-off wait for the next full run.
