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

The macros sit in three rows with logic bands between them. From south to
north the core holds the receiver band, the pedestal banks, the common-mode
band, the row buffer, the frame band, the hit ring with the triggered-frame
FIFO, and the link band. Every macro has its pins on its lower edge and is
placed R0, so every macro faces the band below it. The height beside the
macro rows (1099.98 - 191.34 - 136.97 - 219.77 = 551.9 um) is shared out as
25% receiver band, 20% common-mode band, 35% frame band and 20% link band.

Release 1.0 ordered the upper rows by habit rather than by the data. Its row
buffer stood at the east end, the hit ring at the west end and the FIFO at
the east end again, so every 64-bit word crossed the core three times. Run
``s11`` measured 3,866 long-wire buffers (``wire*``) and 3.45 m of signal
wire. In release 1.1 the order follows the words.

1. The subtract stage sits in the receiver band at the middle, where the DDR
   capture and the receiver FIFO are (``adc_clk`` is south pad 19, 1815 um
   into the core) and where the pedestal banks' read buses meet. Its
   corrected pixels go north through the 130 um channel between banks 1
   and 2.
2. The row buffer is centred over that channel. The histogram, the fine
   pass, the median search and the second pass sit in the common-mode band
   beneath it, next to both of its ports.
3. The second pass writes hits into the ring. The ring goes to the east end
   of the top row, so that it overlaps the east half of the row buffer and
   the hit words climb the free column east of the row buffer into the frame
   band, under the ring's pins.
4. The frame manager copies a word a cycle from the ring to the FIFO. The
   FIFO takes the rest of the top row, west of the ring, and the frame
   manager sits in the frame band at the seam between them.
5. The link framer reads the FIFO through the registers at the FIFO's pins
   and sits in the frame band beneath them. The FIFO's middle lies 1222 um
   into the core and the lane pads (``lnk_data[0]`` to ``lnk_data[5]``) span
   805 to 2005 um, so only the framer's six 10-bit symbols climb through the
   west gap of the top row to the serializers under the pads.

.. list-table::
   :header-rows: 1

   * - Macros
     - Row, lower edge above the core
     - Horizontal place (west edge, um into the core)
   * - pedestal banks 0 to 3 (1P 512x64)
     - 136.1 um
     - 0, 915.0, 1829.9, 2744.9 (flush with the core edges, 130.4 um channels)
   * - row buffer 0, 1 (2P 256x32)
     - 434.7 um
     - 1011.8 and 1814.7, centred on the core, 100 um channel
   * - triggered-frame FIFO 0, 1 (2P 512x32)
     - 767.3 um
     - 487.2 and 1272.7, 100 um channels
   * - hit ring 0, 1 (2P 512x32)
     - 767.3 um
     - 2058.2 and 2843.7, 0.3 um from the east edge

The flow snaps every macro down to the 0.48 um grid. Each pair holds a
64-bit word as two 32-bit halves, low half in macro 0. The ring and the FIFO
stand in the order low, high in both pairs, so that the copy moves every bit
the same distance west (1571 um from ring 0 to FIFO 0 and from ring 1 to
FIFO 1 at the same pin). The gap of 487.2 um at
the west end of the top row joins the frame band to the link band, and the
100 um channel between FIFO 1 and ring 0 carries the core clock trunk (see
Core clock tree).

We compare the data path by the distance between the mean place of each
unit's own cells and the mean place of the macro pins that it uses
(``flow/bus_lengths.py``), here on the final databases of release 1.0 (run
``s11``) and release 1.1 (run ``s13``):

.. list-table::
   :header-rows: 1

   * - Data path
     - ``s11`` (um)
     - Planned (um)
     - ``s13`` (um)
   * - subtract stage to row buffer writes
     - 1438
     - about 300
     - 312
   * - row buffer reads to common-mode unit
     - 1189
     - about 150
     - 889
   * - second pass to ring writes
     - 799
     - about 800
     - 146
   * - ring reads to frame manager
     - 1110
     - about 900
     - 1291
   * - frame manager to FIFO writes
     - 1214
     - about 900
     - 622
   * - FIFO reads to link unit
     - 840
     - about 300
     - 532
   * - link unit to lane pads
     - 1006
     - about 550
     - 961
   * - total
     - 7596
     - about 3900
     - 4753

The path fell by 37%, but not as planned in each step. The common-mode unit
spreads from its row buffer toward the ring, and the frame manager sits
nearer the FIFO than the ring. Neither the long-wire buffers nor the wire
fell with it: ``s13`` has 4,116 long-wire buffers and 3.54 m of wire by
sign-off's count, against 3,866 and 3.42 m in ``s11``. Most long-wire
buffers sit on nets that the macro order does not decide. In the placement
of trial run ``q1``, 672 of 3,750 carried the pedestal write data from one
register set, which synthesis had merged from the four banks' equal
registers, to all four banks across the core, 618 lay in the fan-in of the
BIST fail map, and 1,268 ran between unnamed logic cells across the middle
of the core (``runs/r13-release-1-1.rst``).

Interleaving the pairs (FIFO 0, ring 0, FIFO 1, ring 1) would halve the
copy's distance to 785 um a bit, but it spreads each 64-bit word over
1571 um, which the second pass and the framer then have to span. The trial
runs judge both orders at global route (long-wire buffers, wire length,
overflow, the worst paths and the slack from the ring's clock pins to the
frame manager), and the plan keeps the grouped order unless the interleaved
one is clearly better.

Every macro output is registered in its wrapper, next to the pins, and
nothing else reads ``DOUT``. Now that the macros are clocked with the flops,
that register has 8.333 - 0.25 (uncertainty) - 0.35 (setup) - 6.94 (the
512x32 macros' 6.60 ns access at slow with 5% OCV) = about 0.75 ns for the
output buffer and the wire, and about 0.9 ns behind the pedestal banks.
The wrappers' registers therefore stay within about 150 um of the pins,
which the trial runs check from the macros' clock pins.

The memory BIST controller drives the BIST ports of all ten macros and
compares the words read back, three cycles after each read, from the
wrappers' output registers. The placer puts it at the middle of its nets,
in the frame band. In run ``s11`` its worst path ran 1.5 mm from the ring's
port-A select register (``u_frame.u_ring.port_a_sel_3``), through the
wrapper's read multiplexer, to the fail map (``u_mbist.bist_fail_map[7]``).
The ring's middle stays 1029 um from the core's middle, as at the west end
in release 1.0, so the new order does not shorten that path. If it limits
setup, a compare register in each macro wrapper is the fix, as an RTL change
with the run report as its reason.

The pedestal banks face the receiver band, where the read registers, the
subtract stage and their hold cells sit. Every macro has a 10 um hard
placement halo, and the channels between macros standing side by side carry
soft blockages, so only buffers and hold cells are legalized there. Every
channel is at least 80 um. Over a macro only Metal5 is free for signals and
the macro stripes of the grid take part of it, so the flow leaves the trunk
of the clock tree and the buses in the bands and channels.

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

The pad strap stage keeps a TopVia2 array only where both the TopMetal1 and
the TopMetal2 shape are the flow's own, as at the eight VSS patches of the
east and west rings. The bond pads and the VDD pads' TopMetal2 pins
carry TopVia2 arrays of their own, and a second array over them merges with
their cuts (TV2.a) or stands closer than 1.06 um to them (TV2.b), so
``flow/pad_straps.tcl`` removes every via that the grid generator places on a
cell's shapes (18 on the grid of run ``r16``: twelve bond pads and six VDD
pins). Sign-off's drc reads no cut inside the pad cells, so ``make
check-pad-ring-drc`` runs the kit's main and extra rules on the pad ring cut
out of the GDS (Test simulations on the final netlist, Faults that sign-off
does not show).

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
is joined to ``scan_en`` through a buffer tree of its own (Scan enable tree
below). Only the nets that stitching adds or loads are repaired,
since a second pass over the functional nets would split the large buffers
that setup repair chose.

The netlists of releases 1.1 and 1.2 (runs ``s13`` and ``r4``) have 6,406
scan flops, so the chains hold 1,068, 1,068, 1,068, 1,068, 1,067 and 1,067
(release 1.0 had 6,402, run ``s3`` 6,036). In release 1.2 stitching walks
through the clock gates to the clock a flop is on, so a gated flop belongs
to the core clock's runs, and the gates' test enable joins ``scan_en``. They come from four clock trees, which the tester runs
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
     - next, 111 flops per chain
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

Three trees are built after detailed placement by ``flow/cts.tcl``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
     - Structure
   * - ``clk_core``
     - ``core_clk`` pad, north, 2485 um into the core
     - 5,639 flops (3,665 of them behind clock gates), one lockup latch, the
       32 clock and BIST clock pins of the ten macros, the ADC clock mux's
       test-mode input; the link clock divider and the link mux's test-mode
       input on a feed line of their own
     - our own tree, one H-tree line in each logic band, 64 taps, clusters,
       then a gate or a small buffer and a leaf buffer
   * - ``clk_adc``
     - ``adc_clk`` pad, south middle, through ``u_adc_clk_mux``
     - 666 rising-edge and 33 falling-edge receiver flops, six lockup
       latches
     - the tree builder's, in the receiver band next to the pad
   * - ``clk_link``
     - divider flop and ``u_link.u_clk_mux``, both in the middle of the link
       flops
     - 67 serializer and status flops by the north pads, the ``lnk_clk`` pad
     - our own, three levels, with ``lnk_clk`` forwarded from its root by a
       line of its own

Core clock tree
~~~~~~~~~~~~~~~

The core tree of release 1.0 came from the tree builder over the whole core.
It spread 2.07 ns between its earliest and latest sinks at the slow corner
by sign-off's figure (the macros early, the east end late), with branch nets
up to 2.8 mm from their buffers, and it drew 31.76 mW of the 79.67 mW
peak-workload power (run ``s10``). Release 1.1 builds the core tree itself,
so that every sink sees the same number of buffers and nearly the same wire.

Over a macro only Metal5 is free for signals, and it runs east to west, so
no clock wire crosses a macro row from south to north except in a channel.
The tree therefore has one line in each of the four logic bands, the
receiver band (68 um above the core's lower edge), the common-mode band
(381 um), the frame band (670 um) and the link band (1043 um), and every
sink is served from the line of its own band. A sink in a macro row belongs
to the band nearer to it, and every macro's clock pins face the band below
the macro.

The root runs from the pad (2485 um into the core) west along the link band
to the channel between FIFO 1 and ring 0, down that channel to the frame
band and on to the centre in the row buffer's channel at (1765, 525) um.
From the centre one arm of two buffers goes to the middle of each line: down
through the row buffer's channel to the common-mode band and on through the
channel between pedestal banks 1 and 2 to the receiver band, up to the frame
band, and round FIFO 1 through the root's channel to the link band. Each line
then splits four times east and west:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Branch
     - Buffer
   * - root
     - 3, and the centre
     - about 1,330 um from the pad
     - ``sg13g2_buf_16``
   * - arms
     - 2 on each of 4 arms
     - 145 to 1,000 um
     - ``sg13g2_buf_16``
   * - line, level 1
     - 2 on each of 8 branches
     - 882 um, repeated at 441 um
     - ``sg13g2_buf_16``
   * - line, level 2
     - 16
     - 441 um
     - ``sg13g2_buf_16``
   * - line, level 3
     - 32
     - 221 um
     - ``sg13g2_buf_16``
   * - taps
     - 64
     - 110 um
     - ``sg13g2_buf_16``
   * - clusters
     - up to 8 per tap
     - up to 8 leaves
     - ``sg13g2_buf_16``
   * - leaf stage
     - one per leaf, about 900
     - the leaf buffer beside it
     - ``sg13g2_slgcp_1`` for gated sinks, ``sg13g2_buf_1`` for free ones
   * - leaves
     - about 900
     - up to 8 sinks
     - ``sg13g2_buf_8``

Each tap serves the sinks of its band nearest to it in x, a strip 220 um
wide. Its free sinks, and separately the sinks of each clock gate, are put
in a serpentine order (rows of 30 um, south to north, alternately west to
east and back) and cut into leaves of up to eight. The leaves, again in
serpentine order of their centres, are cut into clusters of up to eight, so
every sink sits exactly three cells below its tap whatever the number of
sinks in the strip.

Synthesis leaves one clock gate for each enable, whose flops can lie
anywhere in the core. The stage takes every gate off the pad's net, makes
its flops sinks of the tree, and puts a copy of the gate (same enable, same
test enable) in front of each leaf of its flops, so no gated net leaves its
leaf and the gate sits after the taps. A free leaf gets an ``sg13g2_buf_1``
in that place. Both first stages drive only the leaf buffer beside them,
about 10 fF, where the gate takes 0.185 ns and the buffer 0.148 ns at the
slow corner (0.091 and 0.075 ns at fast), so gated and free sinks arrive
within about 40 ps of each other. The gate's output never drives the sinks'
wire, because at eight sinks its slew would reach 0.2 ns at slow. The
latch in the gate sees the clock two cells (the gate and the leaf buffer,
0.31 to 0.33 ns at slow) before the flops, so the enable has about 7.5 ns
after the uncertainty and the latch's setup. The trial ``g1`` let
each gate copy drive up to four sinks directly. Its gated sinks came 0.083 ns
after the free ones on average at slow, and the tree spread 0.394 ns before
routing, against 0.182 ns for release 1.1's tree. With the two-stage leaves
(trial ``g2``) the spread before routing is 0.234 ns.
``flow/check_clock_gates.py`` holds every gate to this plan after the tree:
its clock from a cluster buffer, its enable driven and its test enable on
``scan_en``, one ``sg13g2_buf_8`` leaf within 40 um, at most eight register
sinks within 200 um of the leaf. It failed on trial ``g1``. A tap may hold at most 64 leaves in 8 clusters, and the stage stops above
that.
Taps whose strip holds no sink are removed with the buffers above them that
serve nothing else. A buffer that would land on a macro or its halo moves to
the nearest free row. The macros' clock pins are ordinary sinks, so the
macros are clocked with the flops and not 0.8 ns before them as in release
1.0.

Every sink has 14 cells from the pad: 4 buffers on the root including the
centre, 2 on its arm, 2 on the first level of its line, 3 more levels ending
at the tap, then the cluster's buffer, the leaf's gate or first buffer, and
the leaf buffer. At about 0.15 ns a stage, with 0.4 ns in the pad, we expect
about 2.7 ns of insertion delay at the slow corner. The
arms' lengths differ by up to 850 um, about 0.1 ns. The rest of the spread
comes from the wire between cluster and leaf buffers and the number of loads
on each, which we estimate at 0.2 to 0.3 ns at slow. The plan's bound is
0.5 ns of skew over all ``clk_core`` sinks of the core tree, gated and free,
in every mode at every corner, taken between the late arrivals at the sinks'
active edges, and ``make signoff`` fails above it
(``signoff/checks/clock_skew.py``). The check also fails where a sink of the
``func`` mode gets no ``clk_core`` in another mode, as a gate that the timer
cannot pass would leave it (seen to fail on a trial database with one gated
leaf behind a multiplexer that ``test_mode`` turns off). The link clock
divider is fed ahead of the tree on purpose (Link clock below) and is
reported on its own. In the ``shift`` mode ``clk_core`` also reaches the
receiver and link flops through the clock muxes. Those domains meet the core
flops only through the chains' lockup latches, so the bound holds for the
core tree's own sinks and the others are reported.

Link clock
~~~~~~~~~~

In release 1.1 the link clock divider was an ordinary sink of its strip, and
placement had put the divider at (810, 1041) um and the link mux at
(1615, 1253) um, so the mux drove a net 1,974 um across to the link flops and
the ``lnk_clk`` pad. The link flops then arrived 3.20 ns after the core flops
at slow and 1.17 ns at fast (run ``s13``). Every core-to-link path needed
hold cells (398 in their fan-in, 336 of them from the typical-corner ECO
round), and the forwarded clock's slow start left ``lnk_data[0]`` 0.011 ns of
hold at its pin at fast. The link tree also held the worst clock slew at
typ, 138 ps, at ``g_lane[5].shift_q[0]``.

Release 1.2 plans the link clock with the core tree:

* The divider and the mux move to the centre of the link flops before the
  tree is built, and the divider's logic loads go behind a buffer of their
  own (``divider_logic_buffer``), so that the divider's output net holds
  only the mux and no repair can land on the clock path.
* The link tree is our own, in three levels: a root buffer beside the mux,
  one cluster buffer for the west and one for the east half of the flops,
  and leaves of up to eight sinks (``sg13g2_buf_16``, ``sg13g2_buf_16``,
  ``sg13g2_buf_8``). From the divider's clock pin to the link flops this
  takes 1.13 ns at slow and 0.46 ns at fast (trial ``g4`` before repair),
  clock-to-output and mux included. The tree builder's four levels had taken
  2.1 ns at slow in trial ``g3``.
* The divider's clock pin leaves the core tree. It is fed from the end of
  the link arm (about 1.5 ns into the core tree at slow) by buffers about
  500 um apart, which brings the link flops in with the core flops. In trial
  ``g4``, with two feed buffers, the link flops arrived 0.20 ns after the
  mean core flop at slow and 0.08 ns after it at fast, so the feed has one
  buffer less (about 0.15 and 0.05 ns).
* In the ``shift`` mode the mux's test-mode input hangs on the end of the
  same feed through three buffers at the mux, which keeps the link flops
  within a few tenths of a nanosecond of the core flops, far inside
  sign-off's port-skew bar of 1.2 ns.
* The ``lnk_clk`` pad gets its own line of buffers from the link tree's
  root, at most 300 um apart, in place of a leaf of the tree builder's.
* Each lane's output passes two ``sg13g2_dlygate4sd3_1`` delay cells
  (``link_data_delay_*``, held against the repairs' buffer removal) just
  before its pad. The output pad passes a rising edge 0.41 ns slower than a
  falling one at fast, and that difference counts against the data's hold at
  the board. A timing-only model on run ``s13`` gave +0.30 ns of hold at fast
  on every lane, against at least +0.105 ns asked for, and left 5.36 ns of
  setup slack at slow. Trial ``g4`` reads +0.24 to +0.47 ns before routing.

In run ``r4`` the link flops arrive 0.056 ns after the mean core flop at
slow and 0.020 ns at fast, the ``lnk_data`` hold at the pins is +0.222 ns at
fast with at least 5 ns of setup left at slow, and the worst clock pin slew
at typ is 86 ps, on a receiver capture flop.

With the link flops balanced to the core flops, the core-to-link captures
need no hold cells (the model reads +0.117 ns at fast without any), and
link-to-core paths keep about +0.23 ns at fast. The divider now runs about
1 ns before the core flops, so its own fan-out into core flops (the beat
counter) needs a few hold cells, which the repair after the tree adds.

On the final database of run ``r4``, with sign-off's extracted parasitics,
the core tree measures as follows (``clock_skew.py``, late arrivals from the
``core_clk`` port, every sink of the core tree but the link divider, gated
and free):

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Insertion delay, min to max (ns)
     - Mean (ns)
     - Skew (ns)
     - Release 1.1 skew (ns)
   * - slow
     - 5,672
     - 2.488 to 2.836
     - 2.672
     - 0.348
     - 0.335
   * - typical
     - 5,672
     - 1.589 to 1.803
     - 1.710
     - 0.215
     - 0.230
   * - fast
     - 5,672
     - 1.083 to 1.219
     - 1.163
     - 0.137
     - 0.161

The skew is the same in the ``shift`` and ``bist`` modes, where the gates
pass the clock on ``scan_en`` or follow their enables. In the ``shift`` mode
the receiver's flops arrive 2.514 to 2.874 ns and the link's 2.591 to
2.715 ns at slow, within sign-off's port-skew bar. The link divider's clock
pin arrives at 1.599 ns at slow (0.709 ns at fast), which puts the link flops
0.056 ns after the mean core flop at slow, 0.039 ns at typ and 0.020 ns at
fast (3.20, 1.91 and 1.17 ns in release 1.1). Sign-off's own
``clock_skew_ns`` figure, which counts the divider, reads 1.74 ns (0.98 ns in
release 1.1). That figure is defined by sign-off, not by the plan.

The tree builder then builds only the ADC tree
(``clock_tree_synthesis -clk_nets``), since it would buffer our trunk and
the link tree again.

Fewer buffers and shorter branch nets also cut the tree's power. The trunk
has about 16 mm of wire and up to 140 buffers. In release 1.1 the clusters
and leaves added about 850 buffers, against 1,186 tree buffers in release
1.0. With the gates, the 139 clusters feed 897 leaves, each a first stage
and a leaf buffer, so the tree has about 2,070 cells, and the 625 gated
leaves switch only with their enables.

The kit's Liberty limits every net to a fanout of 8, clock nets included.
Non-default rules are left off, because timing repair after the tree stops
on them (ODB-0445). The falling-edge capture flops of the receiver hang on a
short branch of their own behind the ADC clock mux, one inverter and one
buffer for each group of up to seven flops along the pad row, because the
ADC clock pad passes a falling edge about 0.7 ns later than a rising one at
the slow corner.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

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
hold at the slow, typical and fast corners, once with the shift-mode
constraints, in which ``scan_en`` is free under its tester budget, and once
with the functional ones (which BIST mode shares). Since those two rounds
leave the link clock's captures out of hold repair, the functional
constraints are then repaired at the typical, the fast and the slow corner
alone, each in a session of its own. A second shift round follows, since
the functional rounds can take shift-mode hold below the first round's
margin. The last round keeps 0.5 ns of setup where the others keep 0.3 ns,
because its full route took 0.15 to 0.27 ns from the histogram paths
(``u_cm.px_data_q`` to ``u_hist.cum_count``) in four trials on release 2.0's
database. It routes the whole design again. No setup repair of the flow
removes buffers, since that move aborted OpenSTA's required-time search on
release 2.1's netlist in placement.

Only the last round routes, so the nets that an earlier round added or
changed have no detailed wires in the rounds after it. Each round therefore
writes the global-route estimate of those nets in a session of its own
(``flow/estimate.tcl``) and merges it, corner by corner, into the OpenRCX
extraction of the routed nets. Every net is then timed with wire, and a hold
cell that the shift round puts on a long net reads its real load in the
functional rounds too. Over the 2,838 nets that the shift round of release
run ``r9`` left without wires, the estimates add up to 97% of the capacitance
that the extraction found after the last route.

The func and bist constraints hold ``scan_en`` at 0, so no functional round
checks the scan enable tree. After the last route, ``flow/electrical.tcl``
(stage ``9_6_electrical``) extracts the design and checks slew, capacitance
and fanout in every mode at every corner, one session each, against the
Liberty and SDC limits that sign-off applies. Antenna diodes do not count as
fanout, and the link pads' outside pins, which face the board, are left to
sign-off's own rule for them. A driver that misses gets a repeater: halfway
to its farthest load for capacitance or slew, a delay cell of its own kind
if it is a hold cell, and ``sg13g2_buf_4`` cells for groups of far loads
when it drives more than eight. The new cells and the cells that sizing
made larger are legalized with every other cell locked, only the touched nets
lose their wires, and they are routed again on incremental global routes. The
incremental route starts before the first change, since a net that the router
has not seen change gets no guide and is left without wires. The stage then checks again and
fails if a miss is left after three repairs. It prints setup and hold for
every mode and corner, and the final stage starts from its database.

The last round's full route moves timing as well. In the first build of
release 2.1 it took func setup at slow from +0.323 to +0.058 ns and hold of
the status and serializer paths into ``clk_link`` to -0.118 ns, where the
link's clock, 3 ns later than the core's at slow, leaves them short at the
coincident edge. The stage therefore also repairs what the route took: every
endpoint under 0.06 ns of hold in any mode and corner gets a delay cell of
its own ahead of it (``sg13g2_dlygate4sd1_1``, or ``sg13g2_dlygate4sd3_1``
where it lacks 0.2 ns or more), and func setup under 0.22 ns at slow is sized
up by ``repair_timing`` with buffering, cloning and pin swaps off, at most
twice. On that build's routed database the first repair took setup to +0.289
ns and hold at slow to +0.272 ns with six delay cells, routed without a DRC
violation.

Scan enable tree
----------------

``scan_en`` enters at ``u_pad_scan_en`` on the east edge and reaches the
``SCE`` pin of every scan flop and every clock gate. When the chains are
stitched that is 6,429 ``sg13g2_sdfrbp_1`` (4.39 fF each at slow) and 139
``sg13g2_slgcp_1`` (2.18 fF). After the clock tree, 645 gate copies take the
place of the 139 gates. We build the distribution as a balanced buffer tree
of our own. In the func and bist modes ``scan_en`` is held at 0, so only
shift mode times it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell
     - Fanout
     - Worst load, slow
     - Worst slew, slow
   * - delay
     - 3
     - ``sg13g2_dlygate4sd3_1`` (2), ``sg13g2_dlygate4sd1_1``
     - 1
     - 20 / 19 fF
     - 0.14 / 0.13 ns
   * - root
     - 1
     - ``sg13g2_buf_16``
     - 2
     - 462 / 373 fF
     - 0.48 / 0.50 ns
   * - 4
     - 2
     - ``sg13g2_buf_16``
     - 8
     - 626 / 662 fF
     - 0.28 / 0.44 ns
   * - 3
     - 15
     - ``sg13g2_buf_16``
     - 8
     - 297 / 368 fF
     - 0.15 / 0.29 ns
   * - 2
     - 118
     - ``sg13g2_buf_8``
     - 8
     - 168 / 327 fF
     - 0.15 / 0.36 ns
   * - 1 (leaves)
     - 939
     - ``sg13g2_buf_4``
     - 8
     - 142 / 273 fF
     - 0.24 / 0.48 ns

Each pair of figures gives the scan enable stage's reading on the placed
design, with the flow's wire model, and the final database's with extracted
wires, for the netlist of release 2.0. The slew is taken at the loads of each
level, and the fanout leaves antenna diodes aside.

Sizing
~~~~~~

The core holds about one ``SCE`` pin per 590 um2, so a leaf of seven pins
covers about 65 x 65 um and needs about 150 um of wire. At the slow corner's
0.163 fF/um (``flow/rc_calibrated.tcl``) that is 25 fF, besides 31 fF of
pins. An ``sg13g2_buf_2`` could drive it, but the leaves also drive the
clock gates' test enables, and ``strengthen_gate_drivers`` turns any
``sg13g2_buf_1`` or ``sg13g2_buf_2`` on such a net into an ``sg13g2_buf_4``.
The leaves are therefore ``sg13g2_buf_4`` from the start. A group of eight
leaves covers about 180 x 180 um, with about 500 um of wire and 28 fF of
pins, about 110 fF for an ``sg13g2_buf_8``. Above that the nets span from
0.5 mm to half the core and carry 300 to 600 fF, so every buffer there is an
``sg13g2_buf_16``. A leaf that straddles a macro channel reaches 142 fF,
which its ``sg13g2_buf_4`` drives at 0.24 ns.

Building it
~~~~~~~~~~~

``flow/stitch.tcl`` builds the tree right after stitching, ahead of the
spare cells and detailed placement, so legalization places its cells. The
pins are split by location, recursively along the longer side of their
bounding box, into ceil(n / 7) groups of even size, and each group gets a
leaf buffer at its centre. A buffer that would land on a macro, its 12 um
halo or a hard blockage moves to the nearest edge. The leaf buffers are
split the same way into groups of eight, and so on until eight or fewer are
left, which the root drives. The root stands at the east edge of the core,
level with the pad. Stitching's own repair holds the tree's nets.

A leaf takes seven pins, not eight, because the clock tree stage copies each
clock gate once for every leaf of its flops and hangs the copy's ``SCE`` on
the scan enable net of its first flop. The scan enable stage
(``flow/scan_enable.tcl``, database ``7_2_scan_enable``) runs right after the
clock tree. Where a leaf now drives more than eight pins, its gate copies go,
farthest first, to the nearest leaf with room (207 of the 645 copies). The
stage fails if any ``SCE`` pin is off the leaves.

Shift-mode hold
~~~~~~~~~~~~~~~

In shift mode ``scan_en`` has an input delay of 0 ns (min) against
``clk_core``, so every ``SCE`` pin needs hold against its own clock. The
clock tree is 14 cells deep from the pad and the enable tree 5, so without
delay the enable arrives first. On the placed design at the fast corner the
worst pin (``u_core.u_cm.u_hits.entry_hits[214]``, behind gate copy
``clock_gate_491``) sees the clock at 1.14 ns. With 0.05 ns of uncertainty
and a library hold time of -0.10 ns, the enable must arrive after 1.09 ns.
Port and pad take 0.13 ns, the root and the four levels 0.59 ns, so hold
misses by 0.37 ns (0.94 ns at slow, where that clock arrives at 2.75 ns).

We keep 0.2 ns to spare: 0.1 ns for the hold margin of the shift-mode ECO
round and 0.1 ns for the step from placement estimates to extracted wires.
That needs 0.57 ns of delay at fast, which is two ``sg13g2_dlygate4sd3_1``
(0.23 ns each at fast, 0.54 ns at slow) and one ``sg13g2_dlygate4sd1_1``
(0.11 ns). The scan enable stage reads ``constraints/shift.sdc`` at the slow
and fast corners and puts delay cells between the pad and the root, one at a
time, until hold from ``scan_en`` has 0.2 ns at both corners. The last cell
is then the shortest delay gate that still meets it. Each delay cell drives
only the next one or the root (4 to 20 fF), never the tree. With the delay
in place, hold from ``scan_en`` is +0.20 ns at fast and +0.45 ns at slow,
and setup +7.8 ns at slow.

Keeping it out of repair
~~~~~~~~~~~~~~~~~~~~~~~~

The scan enable stage marks every tree buffer and delay cell dont_touch, and
every net of the tree but one. The net into the root buffer, whose only load
is the root, stays open, so that a later hold repair can still add delay
ahead of the root. On dont_touch cells and nets the repairs do nothing:
``repair_design`` neither buffers nor resizes the tree, ``repair_timing``
puts no hold or setup buffer on it and removes none of its buffers, and the
ECO rounds' ``buffer_weak_drivers`` skips dont_touch cells.
``strengthen_gate_drivers`` changes only ``sg13g2_buf_1`` and
``sg13g2_buf_2`` drivers, and the leaves are ``sg13g2_buf_4``. With the
tree in place the five ECO rounds add no cell to it, and hold from
``scan_en`` on the final database is +0.17 ns at fast and +0.28 ns at slow.

Note that the database refuses any new connection to a dont_touch net
(ODB-0373), and antenna repair must put diodes on the tree's long nets. The
repair after the tree (``flow/cts_repair.tcl``) therefore releases the nets
before routing, and every ECO round (``flow/eco.tcl``) holds them again
through its repairs and releases them before its placement and route. The
cells stay dont_touch from the scan enable stage on. The nets cannot be
marked before the clock tree either, because the tree stage connects the
gate copies to the leaves.

Test mode
~~~~~~~~~

``test_mode`` (``u_pad_test_mode``, west edge) has 16 loads after
stitching: the two clock muxes, the six scan output muxes and eight gates of
the reset bypasses and soft-reset masks. One of them is an
``sg13g2_inv_1`` from synthesis whose output feeds ten more. ``test_mode``
is constant in every mode, so it times nowhere, no hold repair acts on it and
it needs no delay. For the same reason the repairs that read the
constraints never buffer it, and sign-off does not judge its nets. In run
``r9``'s final database the inverter still drove ten loads (381 fF behind an
``sg13g2_buf_4`` that the shift ECO round had added), over the kit's fanout
limit of 8, and the worst slew on the fan-out was 0.74 ns at slow.
Stitching's repair therefore takes ``test_mode``'s fan-out through buffers
and inverters together with the new nets. On the placed design that puts
eight of the inverter's loads behind an ``sg13g2_buf_1`` (270 fF, 1.7 ns),
and the shift ECO round's ``buffer_weak_drivers`` later strengthens the weak
drivers as before. On the final database no net of the fan-out drives more
than eight loads, the largest load is 377 fF on an ``sg13g2_buf_8`` and the
worst slew is 0.71 ns at slow.

Spare cells
-----------

The core carries islands of spare cells, so that a later logic change can be
made in the metal layers alone. Every island holds one cell of each kind in
the table, in two adjacent placement rows, powered by the rails like every
other cell. The lower row has the tie-low cell, the flop, the inverter and
the NOR2, the upper row the tie-high cell, the NAND2, the multiplexer and
the AND-OR. Each tie cell drives exactly eight pins, the kit's fanout limit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs tied to
     - Width (um)
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - ``tielo`` (D, SCD, SCE, CLK, RESET_B)
     - 18.24
   * - ``inv``
     - ``sg13g2_inv_2``
     - ``tiehi``
     - 1.92
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - ``tielo``
     - 2.88
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - ``tiehi``
     - 2.88
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - ``tiehi``
     - 5.28
   * - ``a21o``
     - ``sg13g2_a21o_2``
     - ``tiehi`` (A1, A2), ``tielo`` (B1)
     - 3.84
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 
     - 1.92 each

The flop is the flow's scan flop. Its clock is tied low and its reset is
held asserted, so it never toggles and its Q stays at 0. Every output of
every spare is left open. With B1 low the AND-OR serves as an AND2 (A1, A2),
an OR2 (A1 and B1, A2 left high) or itself without a change of tie. An island is 27.84 um wide (one free site on each
side of each cell, as the flow pads its cells) and 7.56 um high, and its
eight cells take 147 um2.

Grid and count
~~~~~~~~~~~~~~

Every kind must lie within 200 um of every logic cell, measured as
``|dx| + |dy|`` between the cells' centres, which is about the length of the
wire that an ECO would route. For a square grid of pitch p, the farthest
point of a grid cell is p/2 + p/2 = p from the grid point at its middle. A
kind stands up to 14.4 um from its island's centre (the NOR2 at the east end
of the lower row), and we leave about 5 um for legalization, so
p + 14.4 + 5 <= 200 um gives a pitch of at most 180 um.

The core is split into ceil(3529.44 / 180) = 20 columns and
ceil(1099.98 / 180) = 7 rows, so the grid has 140 points at a pitch of
176.5 um by 157.1 um, and the farthest point of a grid cell is
88.2 + 78.6 = 166.8 um from its island's centre.

``flow/spares.tcl`` places an island at each point, or at the free place
nearest to it where the point falls on a macro, its halo or a channel's soft
blockage. Logic in the channels between the pedestal banks and between the
macros of the top row can still be out of reach, and the later stages put
buffers and hold cells wherever the legalizer allows, the soft-blocked
channels included. The stage therefore measures every logic cell and every
30 um of every second row outside the macros and their halos against every
kind, with 190 um as its reach to leave 10 um for legalization, and adds an
island at the free place nearest to the farthest point until every point is
within reach. Logic cells that global placement left on a macro or outside
the core are taken at the nearest row, where legalization will put them.
On release 1.2's placed netlist, measured on its cells alone, the stage
gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - grid points (20 x 7)
     - 140
   * - of them moved off macros, halos and blockages
     - 45
   * - islands added for channel logic
     - 5
   * - islands
     - 145
   * - spare cells
     - 1,160
   * - spare cell area
     - 21,310 um2 (0.55% of the core)
   * - utilization of the netlist on its floorplan, without and with spares
     - 51.1% and 51.6%

Names
~~~~~

A spare is named ``spare_<column>_<row>_<kind>``, where the column counts
from 00 in the west and the row from 00 in the south, and the tie cells are
``spare_<column>_<row>_tiehi`` and ``spare_<column>_<row>_tielo``. Their
nets are ``spare_<column>_<row>_high`` and ``spare_<column>_<row>_low``. An
island that was moved keeps the name of its grid point. An island added for
coverage takes the column of the grid cell that holds the logic it serves
and a row from 07 on, so ``spare_04_07_nand2`` would be the NAND2 of the
first island added in column 04, which holds most of the channel between
pedestal banks 0 and 1. An
ECO script finds the nearest spare of a kind by querying ``spare_*_<kind>``
and the instances' places.

Scan
~~~~

The spare stage runs after the chains are stitched, so no spare flop is on a
chain. We keep them off for two reasons. A flop on a chain would need the
tester's clock and ``scan_en`` on its pins, and then it could not be left
without a clock until an ECO needs it. It would also change the chain
lengths that the scan shift simulation checks. A spare flop that an ECO puts
to use keeps SCE tied low, so it captures its D pin in every mode and is not
scanned. ``flow/check_floorplan.py`` checks that every functional scan flop
is on exactly one chain and no spare flop is on any chain, and the report
stage accepts the spare flops' clock pins, and nothing else, as unclocked
register pins.

What keeps them
~~~~~~~~~~~~~~~

The stage sets dont_touch on every spare and on the island's two nets. The
repairs (``repair_design``, ``repair_timing`` for setup and hold, the
rebuffer chain removal and the ECO stage's buffer and driver changes) then
leave them alone, and OpenDB itself refuses to destroy, disconnect or rewire
them (ODB-0362, ODB-0370 and ODB-0372). ``global_connect`` passes over cells
with dont_touch, so the stage joins their supply pins to VDD and VSS itself.

The detailed placement of ``flow/dplace.tcl`` legalizes the spares once
(they moved 3.3 um on average and 37.6 um at most on release 1.2's netlist),
and the stage then sets them LOCKED. Every later detailed placement, in the
tree and repair stages, around the macro diodes and repairs of the route
stage, and in each ECO round, works around them, and fill goes into the gaps
that they leave. The ECO round locks the cells that it keeps in place and
afterwards unlocks only those, so the spares stay LOCKED.

A dont_touch flop on a clock net stops the tree builder, which must
disconnect the flop's clock pin to hang it on a buffer (ODB-0370). The spare
flops' clock pins are tied, our own core and link trees take only the loads
of their source nets, and the tree builder runs on the ADC clock's net alone,
so no stage touches a spare flop.
On a copy of release 1.2's stitched database the tree stage and the repair
after it ran with dont_touch set and left every spare's place, master and
connections as detailed placement had left them.

``make check-spares`` (``signoff/checks/spare_cells.py``) holds the final
database to this plan: every kind within 200 um of every logic cell (every
core cell but spares, fill, decap, taps and antenna diodes), every spare
input on a tie net of its own island, every tie net inside its island, every
output open, every supply pin on VDD or VSS, and every spare on a row and
its sites. It prints the counts and the worst distance of each kind. On a
copy of release 1.2's database after the tree and repair the worst distances
are 170.5 um (NOR2, MUX2) to 178.0 um (A21O). It fails on release 1.2's final
database, which has no spares, and on the same database with island 00_00
removed, where 13 to 17 logic cells of the receiver band's west end lie up
to 307.6 um from the nearest spare of a kind.

Metal-only ECO
~~~~~~~~~~~~~~

A change that the spares can build is made on the final database without
moving, adding or removing a cell. Signal routing on Metal1 to Metal5 and
Via1 to Via4 may change. The grid on TopMetal1 and TopMetal2 with its
vias, every cell's place and orientation, and the fill stay. The ECO script:

#. reads ``final.odb`` and sign-off's extracted parasitics of each corner,
#. runs ``global_route -start_incremental``,
#. clears dont_touch on the spares that it uses and their tie nets,
   disconnects their inputs from the tie nets and connects them, and their
   outputs, to the changed logic, while unused inputs stay tied (a spare
   flop takes D from the logic, CLK from a leaf of the same gated or ungated
   branch as the logic that it serves, chosen for hold slack, and RESET_B
   from the reset of its domain, ``rst_core_n`` for a register bit or
   ``rst_func_n`` for one that the BIST hold must clear, with SCD and SCE
   left tied low),
#. destroys the wires of every net whose pins changed
   (``odb::dbWire_destroy``),
#. runs ``global_route -end_incremental`` and ``detailed_route``,
#. writes the database, DEF and netlist as the flow's final stage does, but
   without that stage's fill removal and notch fill, and streams the GDS with
   ``flow/gds.py``.

No detailed placement, fill insertion or repair that adds cells may run.
An antenna diode would be a base-layer change too, so a rerouted net that
breaks an antenna rule has to be fixed by routing or by a nearer spare. The
spares' smallest gate area (0.2262 um2 on the flop's D and SCD and the AND-OR's
inputs) allows about 226 um of Metal2 wire at the ratio limit of 200, about
the 200 um reach, so the ECO script runs ``check_antennas`` before it writes.
Only signal nets may change. The supply straps and rails share Metal1 and
Metal5 with the signals, so the ECO script compares the special wiring of
``VDD`` and ``VSS`` before and after and stops on any difference.
The ECO brings its own sign-off configuration with the specification's
limits, and its ``[frozen]`` table keeps everything but the signal metals.
A spare flop that the ECO connects to a clock leaf adds a sink to the core
tree, so it is listed under ``except``:

.. code-block:: toml

   [frozen]
   start = "build/dhp/final.odb"
   keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   except = ["spare_05_02_flop"]
   reason = "the ECO clocks spare flop spare_05_02_flop from a core leaf of its logic's branch"

Here ``base_layers`` means the same cells in the same places, fill included,
which is what makes the change metal-only.
