Power and IR drop
=================

The core runs from one supply, ``VDD`` and ``VSS`` at 1.2 V, fed only from
the twelve core supply pads (six ``VDD`` and six ``VSS``, two of each on the
north, east and west edges). The grid that carries it is derived in the
floorplan document (Waikato-DHP floorplan, Power grid). This document gives
what the chip draws at the peak workload, where that power goes, and what the
grid makes of it. Every figure is from run ``r4``, the run of release 1.2, in
``runs/runs.rst``, unless a release 1.1 figure (run ``s13``) is named.

Workload and activity
---------------------

The peak workload is the bench's ``peak`` run: the ADC at full rate, every row
at the hit limit, and triggers paced by the links' drain, so that every frame
is sent. In run ``r4`` it streamed and triggered six frames in 425 us with no
miss and no overrun. The ADC runs at its real 20 ns period in this run, while
the constraints time ``clk_adc`` at 19.75 ns.

Sign-off simulates this run on the final netlist with Verilator and counts the
toggles and the high time of every pin. It writes no VCD or SAIF. The counts
become a Tcl file of per-pin activities (``activity/activity.tcl`` in the
sign-off output), which sets each pin's transition density and duty in OpenSTA
(``sta::set_power_pin_activity``). All 130,341 pins got an activity, the
clock pins behind the gates included, so the gates' effect is measured and
not estimated. Power is
then taken at the typical corner (1.2 V, 25 C) with the typical extracted
parasitics and the board loads and drivers of the functional constraints
(5 pF on each output, ``sg13g2_buf_4`` on each input). The simulation has no
cell delays, so glitch power is not counted.

Power by unit
-------------

Sign-off puts the workload's power at 50.35 mW, against 69.76 mW for release
1.1 (run ``s13``) and 79.67 mW for release 1.0. The table splits it by unit.

.. list-table:: Power at the peak workload, typical corner
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Power (mW)
     - Of which flops (mW)
     - Release 1.1 (mW)
   * - Receiver (``u_rx``)
     - 869
     - 4,239
     - 3.49
     - 2.05
     - 4.10
   * - Pedestal subtraction (``u_ped``)
     - 1,193
     - 5,057
     - 5.83
     - 5.18
     - 7.14
   * - Common mode (``u_cm``)
     - 1,971
     - 11,539
     - 4.68
     - 3.72
     - 10.50
   * - Frame manager (``u_frame``)
     - 1,222
     - 5,195
     - 2.30
     - 2.23
     - 5.82
   * - Link (``u_link``)
     - 524
     - 3,197
     - 1.39
     - 1.18
     - 2.80
   * - Command lane (``u_cmd``)
     - 335
     - 1,250
     - 0.38
     - 0.30
     - 1.80
   * - Registers (``u_regs``)
     - 220
     - 1,320
     - 0.11
     - 0.11
     - 1.13
   * - Memory BIST (``u_mbist``)
     - 67
     - 682
     - 0.26
     - 0.25
     - 0.35
   * - Reset and clock wrappers, scan ends
     - 12
     - 108
     - 0.04
     - 0.04
     - 0.04
   * - Clock tree
     -
     - 2,331
     - 17.58
     -
     - 21.77
   * - SRAM macros
     -
     - 10
     - 2.28
     -
     - 2.28
   * - Pads
     -
     - 309
     - 12.04
     -
     - 12.04
   * - Total
     - 6,413
     - 35,237
     - 50.35
     - 15.06
     - 69.76

The flops are the scan flops and the seven lockup latches. The cells are the
unit's standard cells, buffers included. Pads count every cell of the pad
ring, bond pads and I/O fillers too. The 46,485 fill and antenna cells draw
nothing and are left out. The rows are rounded, and the unrounded sum is
sign-off's figure to 0.0001 mW.

Clocking still takes most of the power, 17.58 mW in the tree and 15.06 mW in
the flops, against 21.77 and 29.33 mW in release 1.1. The flops behind gates
draw 3.13 mW, the free ones 11.89 mW:

.. list-table:: Gated and free flops at the peak workload
   :header-rows: 1

   * - Unit
     - Gated flops
     - Their power (mW)
     - Free flops
     - Their power (mW)
   * - ``u_rx``
     - 110
     - 0.16
     - 759
     - 1.89
   * - ``u_ped``
     - 299
     - 0.39
     - 894
     - 4.79
   * - ``u_cm``
     - 1,600
     - 1.82
     - 371
     - 1.90
   * - ``u_frame``
     - 723
     - 0.02
     - 499
     - 2.21
   * - ``u_link``
     - 417
     - 0.66
     - 107
     - 0.53
   * - ``u_cmd``
     - 297
     - 0.07
     - 38
     - 0.23
   * - ``u_regs``
     - 200
     - 0.00
     - 20
     - 0.11
   * - ``u_mbist``
     - 19
     - 0.00
     - 48
     - 0.25
   * - Total
     - 3,665
     - 3.13
     - 2,736
     - 11.89

A free flop draws about 4.3 uW, a gated one 0.85 uW on average. Of the
tree's 17.58 mW, the 625 gate copies take 1.53 mW and the leaf buffers
behind them 0.95 mW, since they switch only with their enables. The other
1,081 tree cells (trunk, taps, clusters, the free leaves and their first
stages, the link and ADC trees) take 15.10 mW, and the trunk and clusters
switch in every cycle whatever the leaves do. The logic itself takes little,
the most in the receiver (1.43 mW besides its flops). Of the pads' 12.04 mW,
9.11 mW is switching power, nearly all of it into the board's 5 pF loads on
the seven link outputs. Among the macros the row buffer pair takes 2.02 mW,
since every word is written once and read twice a row, the four pedestal
banks 0.19 mW, and the hit ring and the triggered-frame FIFO 0.03 mW each.
The macro figures come from the typical Liberty tables of the kit's SRAMs.

The split is made by ``flow/power_units.py`` (``make power-report``), which
reads the same inputs as sign-off's power step (the final database, the
typical parasitics, the port loads, the activity file and the macros' Liberty
files as sign-off reads them) and sums OpenSTA's power of each instance.
Registers and macros keep their hierarchical names in the flat netlist (for
example ``u_core.u_cm.u_hist.count[29]``) and go to their unit by name. The
unnamed cells (logic, repair and hold buffers, tie cells) follow their loads:
each goes to the unit that most of the cells it drives belong to, so a logic
cone counts with the registers that it feeds. The clock tree is every cell
that is not a register and drives a clock of the functional constraints. The
flops' clock pins count with their units. A flop is gated when its clock
comes from a leaf buffer behind a gate.

Clock gating
------------

Release 1.1 spent 51.1 mW of its 69.76 mW on clocking, 21.77 mW in the tree
and 29.33 mW in the flops, and no flop sat behind a clock gate. Most of the
registers load only under an enable: a pipeline stage that holds between
pixels, a queue entry, a configuration register, a frame descriptor. Release
1.2 gates those, which the specification describes (Waikato-DHP
specification, Clock gating).

We took the census from release 1.1's RTL as synthesis sees it (Yosys with
flop enables inferred) and the enable duties from the twelve bench runs on
the gated netlist (``signoff/checks/port_trace.py --gate-duty``). Of the
5,861 register bits that synthesis keeps before scan, 3,834 have an enable
and 2,027 load in every cycle. After flop mapping and scan there are 6,406
flops. The gates come from Yosys's ``clockgate`` pass in our synthesis script
(``flow/synth.tcl``), one for each enable that at least eight flops of
``clk_core`` share. Smaller groups keep their enable multiplexer, because a
gate and its leaf cost about as much as four flops' clock pins. The pass
finds 138 such enables with 3,665 flops.

.. list-table:: Gated registers and their enables at the peak workload (census of run ``g1``)
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Gates
     - Mean enable duty
     - Expected saving (mW)
   * - ``u_cm``
     - 1,971
     - 1,600
     - 51
     - 13.0%
     - 6.40
   * - ``u_frame``
     - 1,222
     - 723
     - 37
     - 0.2%
     - 3.32
   * - ``u_link``
     - 524
     - 417
     - 11
     - 21.3%
     - 1.51
   * - ``u_cmd``
     - 335
     - 297
     - 15
     - 1.7%
     - 1.34
   * - ``u_ped``
     - 1,193
     - 299
     - 6
     - 16.7%
     - 1.15
   * - ``u_regs``
     - 220
     - 200
     - 13
     - 0.0%
     - 0.92
   * - ``u_rx``
     - 869
     - 110
     - 3
     - 21.2%
     - 0.40
   * - ``u_mbist``
     - 67
     - 19
     - 2
     - 0.0%
     - 0.09
   * - Total
     - 6,406
     - 3,665
     - 138
     - 10.3%
     - 15.12

The duty is the share of core cycles in the ``peak`` run with the gate's
enable high, weighted by the gate's flops. The expected saving takes the
4.6 uW that sign-off gave each flop in release 1.1 (5.2 uW for an idle flop
of the register file) times the share of cycles that its gate holds closed.
That figure is OpenSTA's, which sign-off uses, and it is about twice what the
Liberty's clock-pin energy of ``sg13g2_sdfrbp_1`` gives (0.0107 pJ on each
edge, 2.6 uW at 120 MHz). A one-flop session of OpenSTA reads 5.5 uW, so the
factor comes from the timer's reading of the Liberty tables and not from the
workload. We judge the target by sign-off's figure and leave the factor
unresolved. Half of the gated flops have an enable that is high
in under 1% of the cycles (1,837 flops), 733 more under 5% and 842 under
25%. Only one enable is nearly always high: that of the link's word register
(64 flops, 99.9%), which synthesis took as the link's halt, since the
register holds only while the link is halted. Its eight gate copies save
nothing and cost about 20 uW.

The remaining 2,741 flops stay free. The receiver's 699 flops on
``clk_adc`` and the link's 67 on ``clk_link`` are outside the core tree.
Most of the rest load in every cycle while their unit works, such as the
pedestal unit's pixel pipeline (894 free flops), the common-mode unit's
median and hit datapath (371) and the frame manager's counters (499), and
the others belong to enables of fewer than eight flops. A gate on a whole
unit would close these only between rows or frames, which at the peak
workload leaves almost nothing, so the RTL gets no architectural gates. The
``dhp_clock_gate`` wrapper stays unused.

Against the 15.1 mW that the flops save, the clock tree stage puts one gate
copy in front of every leaf of gated flops and an ``sg13g2_buf_1`` in front
of every free leaf (Waikato-DHP floorplan, Core clock tree), 625 copies and
272 buffers, whose clock pins cost about 2 to 3 uW each, and the gated
leaves' buffers and wires toggle only with their enables, which saves part
of the tree's 21.77 mW. We expect about
15 mW less at the peak workload, 55 mW against the target of at most
59.3 mW (15% under release 1.1). The power estimate of the trial database
(``flow/power_estimate.tcl``, which times the placed tree at the typical
corner with run ``s13``'s register and port activity and the census's
enable duties) gave 56.9 mW for trial ``g2`` against 74.7 mW for release
1.1's own database by the same method, 24% less.

Release 1.2 measured 50.35 mW (run ``r4``), 19.41 mW or 27.8% under release
1.1, more than expected: the flops saved 14.27 mW, the tree 4.19 mW (its gated
leaves switch only with their enables, and the link tree is smaller), and the
logic 0.94 mW, since the gates took 3,665 enable multiplexers out of it.

The gates' test enable (``SCE``) joins ``scan_en``, so a gate passes every
clock while the chains shift. In capture and in BIST each gate follows its
own enable, and the BIST controller's registers are gated by their own
enables like the rest. The enable arrives at the gate's latch, which sees
the clock two cells (the gate and the leaf buffer, 0.31 to 0.33 ns at slow)
before its flops, so an enable has about 7.5 ns after the 0.25 ns
uncertainty and the latch's setup. Sign-off times that gating check with the
same uncertainty as every setup check.

With gates, the power follows the activity. The ``peak`` run streams six
frames in about 246 us and then drains the links with the ADC idle, so its
enable duties are averages over a run that is about half idle. At a
sustained full rate the datapath enables would be high about twice as often
and the saving about 1.3 mW smaller. The workload is the locked bench's, so
sign-off's figure on it stays the measure, and the grid's margins (Static IR
drop and Current density below) are wide enough for the difference.

Static IR drop
--------------

Sign-off's static analysis feeds each net at its six pads' pin shapes on
TopMetal2 and draws the current of every cell and macro at the workload's
power. The pads' own current is left out, so the grid carries 38.31 mW of the
50.35 mW. Static drop scales with current, so the specification's limit of 2%
at 1.25 times the peak power is judged as 1.6% at the peak power itself.

.. list-table:: Static IR drop at the peak workload
   :header-rows: 1

   * - Net
     - Grid load (mW)
     - Worst drop (mV)
     - Drop
     - At 1.25 x power
     - Limit
   * - ``VDD``
     - 38.31
     - 3.84
     - 0.32%
     - 0.40% (4.80 mV)
     - 2% (24 mV)
   * - ``VSS``
     - 38.31
     - 3.73
     - 0.31%
     - 0.39% (4.66 mV)
     - 2% (24 mV)

.. figure:: images/ir_map.png
   :width: 100%

   Static drop of ``VDD`` (top) and ``VSS`` (bottom) at the peak workload, the
   worst pin voltage in each 20 um bin of the core. The filled boxes are the
   net's supply pads, the outlined boxes the macros, and the small square the
   worst point. Bins without a colour hold no cell. The picture is generated
   by ``flow/ir_map.py`` (``make power-report``) from sign-off's pin voltages
   of run ``r4``.

Both rails peak near the middle of the core, farthest from the supply pads
at the ends of the north edge and on the east and west edges. ``VDD`` peaks
at a core tree leaf near (1986, 465) um on the die, in the common-mode band
below the row buffer, and ``VSS`` near (2120, 877) um in the row buffer's
channel at the core's centre. Release 1.1 peaked at 5.38 mV on ``VDD``, with
19 mW more in the grid.

Current density
---------------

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
     - 0.217 mA/um
     - 21.7%
     - ``VSS`` rail, 0.44 um wide
   * - Metal2
     - 0.033 mA/um
     - 1.6%
     - ``VSS`` via landing, 0.29 um wide
   * - Metal4 (macro pins)
     - 0.138 mA/um
     - 6.9%
     - ``VSS``, 2.81 um wide
   * - Metal5 stripes
     - 0.166 mA/um
     - 8.3%
     - ``VSS`` strap, 2 um wide
   * - TopVia1
     - 0.085 mA/cut
     - 6.1%
     - ``VDD`` grid via
   * - TopMetal1 straps
     - 0.533 mA/um
     - 3.6%
     - ``VDD``, 10 um wide
   * - TopMetal2 straps
     - 0.736 mA/um
     - 4.6%
     - ``VSS`` strap, 5 um wide
   * - TopVia2
     - 0.278 mA/cut
     - 2.8%
     - ``VSS`` grid via
   * - TopMetal2 pad connection
     - 0.329 mA/um
     - 2.1%
     - ``VDD`` pad strap

Every layer stays under the 70% bar, the Metal1 rails closest at 21.7%
(30.8% in release 1.1). The grid was sized for a planning figure of 100 mW,
and the measured 50.35 mW leaves it with room on every layer. The pad cells'
own metal and the standard cells' Metal1 inside their outlines are not
judged, since their current goes through the cells' own drawn metal.

Not covered
-----------

Dynamic drop is not analysed. Neither is the pad ring's ``IOVDD`` and
``IOVSS``, which feed no core logic. Glitch power is missing from every
figure, and the workload's 20 ns ADC clock puts the receiver's ADC side about
1% below what the constrained 19.75 ns would give.
With the clock gates the power follows the activity, and no run at a
sustained full rate was made (Clock gating above gives an estimate).
