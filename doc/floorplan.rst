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

The height comes from the measured area. For the RTL at commit ``f73e42e``
(run ``s3``) synthesis gives 6,193 flops, and the
area is counted after they become ``sg13g2_sdfrbp_1`` and after the synthesis
buffers are removed:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, scan flops included
     - 622,878
   * - ten macros
     - 1,395,543
   * - core at 52%
     - 3,881,600

3,881,600 / 3529.44 gives 1099.8 um, which rounds up to 291 rows of 3.78 um, a
core of 3529.44 x 1099.98 um (3.2:1) and a die of 4240.00 x 1810.62 um.
Placement repair, the clock trees and hold repair add buffers, so the routed
design reads 57.1%.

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
faces south. The height beside the macro stack (1099.98 - 191.34 - 136.97 -
219.77 = 551.9 um) is shared out as 25% receiver band, 20% common-mode band,
35% frame band and 20% link band.

.. list-table::
   :header-rows: 1

   * - Macros
     - Band, lower edge above the core
     - Horizontal place
   * - pedestal banks 0 to 3 (1P 512x64)
     - 136.1 um, above the receiver band
     - banks 0 and 3 flush with the core edges, 130.4 um channels
   * - row buffer 0, 1 (2P 256x32)
     - 434.7 um, above the common-mode band
     - east end, 99.7 um channel
   * - hit ring 0, 1 (2P 512x32)
     - 767.3 um, below the link band
     - west end, 99.8 um channel
   * - triggered-frame FIFO 0, 1 (2P 512x32)
     - 767.3 um, below the link band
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
     - two straps of 20 um, 5 um apart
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
pad's VSS rail. Each pad connection is a pair of 20 um straps 5 um apart,
since the kit wants a slot wherever a 30 um square fits in TopMetal1 or
TopMetal2 (Slt.c), and each rail position is taken from the pad's own outline.
TopMetal2 lines wider than 5 um keep 5 um from any neighbour
that runs beside them for more than 50 um (TM2.bR). The straps are 5 um wide so
that the rule does not apply between them, and the report stage measures it
on the whole grid.

Scan
----

Every flop is rebuilt as ``sg13g2_sdfrbp_1`` before the power grid is built,
since ``scan_replace`` fails on this netlist. The chains are stitched after
placement by ``flow/stitch.tcl``, which orders the flops by location. Chain
``i`` enters from the pad of ``adc_data[i]`` through a buffer at the pad and
leaves through a ``sg13g2_mux2_1`` in front of the pad of ``lnk_data[i]``,
whose select is ``test_mode``. Synthesis folds the link unit's tied
``scan_out`` away, so the multiplexer is added in the layout. With
``test_mode`` low it passes the functional lane unchanged. Every ``SCE`` pin
hangs on the ``scan_en`` pad's net, which the stage then buffers to the
fanout limit of 8. Only the nets that stitching adds or loads are repaired,
since a second pass over the functional nets would split the large buffers
that setup repair chose.

The release netlist has 6,402 scan flops, so every chain holds 1,067 (run
``s3`` had 6,036). They come from four clock trees, which the tester runs
from ``clk_core`` in test mode through the two clock muxes. The table counts
the flops of run ``s3``'s netlist:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Place in the chains
   * - ``clk_adc``, falling edge
     - 33
     - first, in each chain's share of the receiver
   * - ``clk_adc``, rising edge
     - 666
     - next, 116 or 117 flops per chain
   * - ``clk_core``
     - 5,270
     - the body of every chain, in vertical strips
   * - ``clk_link``
     - 67
     - last, in the chain whose strip holds the serializers

Each chain starts with ADC-domain flops, which line the south edge next to
the scan inputs, so that the path from ``adc_data[i]`` stays on ``adc_clk``
in the functional constraints. The receiver's flops are shared out west to
east, and within each share the falling-edge flops come first, because a
falling-edge flop captures a rising-edge neighbour's bit in the same cycle.
The core flops are cut into six vertical strips, each wide enough to fill its
chain to its share of flops and ordered west to east like the link pads, and each strip is walked in rows of 30 um
from south to north, alternately west to east and back. The link flops sit by
the north pads and all go to the end of one chain.

A ``sg13g2_dllrq_1`` lockup latch with ``RESET_B`` tied high stands wherever
a chain passes from one clock tree to another. It is open while the launching
clock is low, so it holds the last bit of one domain for half a cycle and
the next domain may be clocked up to half a period early or late. That gives
one latch per chain from ``clk_adc`` to ``clk_core`` and one from
``clk_core`` to ``clk_link``, seven in all. The step from falling-edge to
rising-edge flops of ``clk_adc`` needs none.

No chain begins or ends a domain's run on a synchronizer stage
(``dhp_sync`` or ``dhp_reset_sync``), so no first stage takes its scan bit
from a port or another clock and none feeds a port. A hop longer than 60 um,
or one from a flop that already drives 8 loads, leaves through a buffer of
its own, so the functional nets keep their load.

The stage writes the order of every chain to ``build/dhp/scan_chains.json``
for the scan shift simulation. Each chain lists its ports, its length in
flops and its cells from the scan input to the scan output. A cell is a flop
or a lockup latch, with its clock domain, and the names are spelled as in the
netlist. The flops' ``SCE`` pins are free in the flow's functional
constraints (``DHP_SCAN_EN_FREE``), so that the shift paths get hold repair
on the functional trees.

Clock trees
-----------

Three trees are built after detailed placement by ``flow/cts.tcl``. Each one
starts at a pad or a clock mux and is sized from the placed sinks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
     - Plan
   * - ``clk_core``
     - ``core_clk`` pad, north middle
     - 5,270 flops, the 32 clock and BIST clock pins of the ten macros, the
       test-mode inputs of both clock muxes
     - one tree over the whole core, with the macros on a branch of their own
   * - ``clk_adc``
     - ``adc_clk`` pad, south middle, through ``u_adc_clk_mux``
     - 666 rising-edge and 33 falling-edge receiver flops, six lockup latches
     - a small tree in the receiver band next to the pad
   * - ``clk_link``
     - divider flop and ``u_link.u_clk_mux``
     - 67 serializer and status flops by the north pads, the ``lnk_clk`` pad
     - a small tree under the link pads, with ``lnk_clk`` forwarded from its
       root

The kit's Liberty limits every net to a fanout of 8, clock nets included, so
leaf clusters hold at most 8 sinks within 60 um, and macro pins at most 4
within 100 um, which gives each macro its own leaf. With clusters of 100 um,
one leaf under pedestal bank 1 reached 215 ps of slew at the typical corner
in run ``s3``, over the 150 ps limit. A ``sg13g2_buf_16`` leaf
then drives about 15 fF of wire and 8 clock pins with a slew well under
0.1 ns. The trunk is buffered every 200 um. A first tree with buffers every
100 um and clusters of 60 um had 17 buffers on a path and 4.8 ns of
insertion delay. Non-default rules are left
off, because timing repair after the tree stops on them (ODB-0445). The
falling-edge capture flops hang on one inverter behind the ADC mux, which is
copied next to each of them before the tree is built.

The divider flop that makes ``clk_link`` is clocked from its own buffer on
the core clock's root net rather than from a leaf. Clocked from a leaf, the
link flops lagged the core flops by the flop and the mux, about 1.4 ns at
the slow corner, which every path from the framer into the serializers had
to make up in hold cells. From the root they arrive with the latest core
flops.

The tree builder balances the macros' branch against the register branch
with the macros' own clock insertion, so the macro clock pins are clocked
about 0.8 ns before the mean flop. That leaves the read path from ``DOUT`` to
its register more time and eases the macros' input hold, while the inputs,
which come straight from registers, have several nanoseconds of setup to
spare.

Once the tree exists, ``flow/cts_repair.tcl`` reads the constraints again
with ``::clock_tree_built`` set to 1 and propagated clocks, loads the slow
and fast views of cells, pads and macros as two corners, and repairs
electrical limits, setup with a 0.05 ns margin, hold with a 0.1 ns margin at
both corners, and setup again, before a last detailed placement. The
macros' inputs need about 1 ns of hold at the slow corner, which hold repair
meets with ``sg13g2_dlygate4sd3_1`` delay cells. With two corners in one
session OpenSTA gives the divided link clock the slow corner's latency up to
its divider at the fast corner too, and the hold of every path that
``clk_link`` or ``clk_link_out`` captures reads up to 2 ns short. Those paths
stay out of hold repair in every multi-corner session of the flow and are
judged by sign-off one corner at a time.

After detailed routing, the ECO stage (``flow/eco.tcl``) extracts the routed
wires with the kit's OpenRCX rules and repairs slew, capacitance, setup and
hold at the slow, typical and fast corners, once with the functional
constraints (which BIST mode shares) and once with the shift-mode ones, in
which ``scan_en`` is free under its tester budget. Each round routes the
changed nets again.

The figures below come from one session per corner on ``7_cts.odb``, as
sign-off reads them, with placement estimates of the wires. Latencies are
from the ``core_clk`` or ``adc_clk`` port to the clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_core`` flops, latency (mean, range)
     - 3.40 ns, 3.08 to 4.20 ns
     - 1.88 ns, 1.29 to 2.50 ns
   * - ``clk_core`` macro clock pins
     - 2.12 to 3.00 ns
     - 1.22 to 1.90 ns
   * - ``clk_link`` flops
     - 4.17 to 4.27 ns
     - 2.10 to 2.20 ns
   * - ``clk_adc`` rising-edge flops
     - 1.66 to 1.93 ns
     - 0.77 to 0.96 ns
   * - setup WNS, TNS
     - +0.06 ns, 0
     - +2.44 ns, 0
   * - hold WHS
     - +0.17 ns
     - +0.09 ns

The trees take 1,186 buffers and hold repair adds 1,533 cells, 1,501 of them
``sg13g2_dlygate4sd3_1``. The design then holds 41,310 standard cells. The
core flops still spread over about 1.1 ns at the slow corner, mostly between
the pedestal banks' read registers in the south-east, farthest from the pad,
and the flops near it. That spread is the main source of the hold cells on
short scan hops, and the first thing to improve in the tree.
