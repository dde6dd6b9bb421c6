Integration notes
=================

Waikato-DHP is a pad-limited chip of 4240 x 1810.62 um with 67 bond pads. A
module carries four of them, each next to its ADC companion chip, which it
reads over the south edge, while the links, the command lane and the core
clock use the north edge. The pins and their protocols are specified in the
Waikato-DHP interface, and the bond pads with their positions are listed in
the pad order table (Pad order).

The chip handed over is release 2.3, built by run ``r16`` from commit
``c6465aa`` in a clean clone with an empty build folder, and signed off at
commit ``6a8fa0b``, whose flow inputs are those of ``c6465aa``. The figures
here are from that run unless a table or sentence names another. Sign-off
returns ``SIGNOFF OPEN``: 29 checks pass and ``goals`` is open, where the
wire length of 3.2250e6 um misses release 2.0's 3.20e6, a miss that is on
the pending list. The chip is therefore not signed off. What is still open is
listed at the end (Open items). The pins, pads and
constraints have been the same since the first release, and the behaviour at
the pins is the interface document's (Waikato-DHP interface). Host software
should follow the rules in Host software below.

Supplies
--------

The core runs from ``VDD`` and ``VSS`` at 1.2 V (1.08 V to 1.32 V over the
corners), and the pad ring from ``IOVDD`` and ``IOVSS`` at 3.3 V. The core is
fed only through its twelve core supply pads, two ``VDD`` and two ``VSS`` on
each of the north, east and west edges, and none on the south. Every edge
carries one ``IOVDD`` and one ``IOVSS`` pad.

At the peak workload (ADC at full rate, every row at the hit limit, triggers
paced by the links) the chip draws 50.82 mW at the typical corner. The core
grid carries 38.79 mW of it, or 32.3 mA at 1.2 V. With the clock gates
the current follows the activity, so it steps when gated units start and
stop, and the bench's peak run is about half idle after its six frames.

The table gives each core supply pad's share from sign-off's static IR
analysis of run ``s3`` (67.24 mW on the grid), as the current through the
pad's connection to the grid, and the same at the specification's design
point of 1.25 times the peak power. The split has not been computed for a
later run. The grid load is now about 42% lower, and the upper macros and
the core clock tree stand elsewhere, so the table shows how the pads share
the load but does not give the present currents. The analysis is described
in the power document (Power and IR drop).

.. list-table:: Core supply pad currents, run ``s3``
   :header-rows: 1

   * - Pad
     - Net
     - Edge
     - Bond pad centre (um)
     - At peak (mA)
     - At 1.25 x peak (mA)
   * - ``u_pad_vdd_w0``
     - ``VDD``
     - west
     - 105, 393
     - 11.06
     - 13.83
   * - ``u_pad_vdd_w1``
     - ``VDD``
     - west
     - 105, 1417
     - 4.73
     - 5.91
   * - ``u_pad_vdd_n0``
     - ``VDD``
     - north
     - 440, 1705
     - 11.74
     - 14.67
   * - ``u_pad_vdd_n1``
     - ``VDD``
     - north
     - 3800, 1705
     - 11.21
     - 14.01
   * - ``u_pad_vdd_e0``
     - ``VDD``
     - east
     - 4135, 393
     - 12.07
     - 15.08
   * - ``u_pad_vdd_e1``
     - ``VDD``
     - east
     - 4135, 1417
     - 5.23
     - 6.54
   * - ``u_pad_vss_w0``
     - ``VSS``
     - west
     - 105, 539
     - 9.40
     - 11.75
   * - ``u_pad_vss_w1``
     - ``VSS``
     - west
     - 105, 1271
     - 8.21
     - 10.26
   * - ``u_pad_vss_n0``
     - ``VSS``
     - north
     - 680, 1705
     - 10.16
     - 12.69
   * - ``u_pad_vss_n1``
     - ``VSS``
     - north
     - 3560, 1705
     - 9.73
     - 12.16
   * - ``u_pad_vss_e0``
     - ``VSS``
     - east
     - 4135, 539
     - 10.42
     - 13.02
   * - ``u_pad_vss_e1``
     - ``VSS``
     - east
     - 4135, 1271
     - 8.13
     - 10.16

In run ``s3`` each net totals 56.0 mA (70.0 mA at 1.25 times). The ``VDD``
pads on the north edge and the lower pads of the east and west edges, nearest
the receiver and the pedestal banks, carry 11 to 12 mA each, and the upper
``VDD`` pads of the east and west edges about 5 mA. The ``VSS`` pads share
more evenly. The static drop on the chip at the peak workload is 3.85 mV on
``VDD`` (0.32% of 1.2 V), so about 0.40% at 1.25 times that power. The specification's 2% covers the
chip's grid alone, so any drop on the module comes on top of it.

The currents are split by the solver from a static load, so they say nothing
about transients, and a module's decoupling should allow for the clock's
edges. The pad ring's own 12.03 mW is drawn from the pad supplies and is not
split by pad. It was split by kind only for run ``r15``, where 9.11 mW of its
12.04 mW was switching power, nearly all into the seven link outputs' 5 pF
each. Neither
``IOVDD`` nor ``IOVSS`` was analysed for drop.

Clocks at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Frequency
     - Relation
   * - ``core_clk``
     - in
     - 120 MHz (8.333 ns); 25 MHz (40 ns) in scan shift
     - the reference of the command lane and of every core register
   * - ``adc_clk``
     - in
     - 50 MHz from the ADC (timed at 19.75 ns)
     - asynchronous to ``core_clk``; ``adc_data`` and ``adc_strobe`` are double data rate against it
   * - ``lnk_clk``
     - out
     - 60 MHz (16.667 ns), ``core_clk`` divided by two; ``core_clk`` itself in test mode
     - forwarded with the six ``lnk_data`` lanes

The ADC launches each half of its word on an ``adc_clk`` edge, and the data
must settle within 4 ns of that edge and hold until the next one. The chip
captures the rising half on the falling edge and the falling half on the next
rising edge, so the module must route ``adc_clk`` and the 33 data and strobe
lines to within that budget of each other.

``lnk_clk`` is the chip's ``clk_link``, the divided core clock, and leaves
through the same kind of output pad as the data. Every lane changes after a
rising edge of ``lnk_clk`` and is sampled by the receiving end at the next
rising edge, a full period later. The constraints time the lanes for 7.5 ns of
set-up before that edge (the specification's link output budget) and for zero
hold after it, with the board's 5 pF on every output. Each lane passes two
delay cells before its pad, so the lanes change at least 0.21 ns after
``lnk_clk``'s rising edge at the pins at the fast corner. Run ``r15`` left
at least 5.4 ns of the set-up budget at slow; that margin was not read for
run ``r16``. The board and the receiving
end may use that margin for their own skew and hold time. The divider restarts
when ``rst_n`` is released, so the phase of ``lnk_clk`` against ``core_clk``
is fixed after reset: its rising edges follow the core edges at which the
divider is low.

``cmd_in`` is system-synchronous to ``core_clk``. Each bit lasts exactly three
core periods with its boundary on a rising ``core_clk`` edge, and the line
must settle within 12 ns of the boundary. The chip finds the sampling phase by
training, so the module only has to keep the skew between ``core_clk`` and
``cmd_in`` at the chip within that 12 ns.

Reset and start-up
------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Condition
   * - ``rst_n``
     - pin, low active, asynchronous
     - 100 ns
     - none, no clock needs to run while it is low
   * - ``CONTROL.rx_reset``
     - register write over the command lane
     - one core cycle (any write)
     - the receiver restarts once ``adc_clk`` runs
   * - ``CONTROL.link_reset``
     - register write over the command lane
     - two core cycles (any write)
     -
   * - ``bist_en``
     - pin, asynchronous
     - the test's own length (about 5,700 core cycles)
     - holds the functional units in reset while high

The minimum lengths are derived in the specification (Waikato-DHP
specification, Resets). A module starts a chip as follows:

1. Power both supplies, hold ``test_mode``, ``scan_en`` and ``bist_en`` low,
   and start ``core_clk`` and ``adc_clk``.
2. Hold ``rst_n`` low for at least 100 ns, then release it. The links start
   sending idle beats, and ``lnk_clk`` runs.
3. Send idle commas (K28.5) on ``cmd_in`` for at least 1,536 core cycles
   (12.8 us) while the command lane trains. ``STATUS.trained`` reads 1 once a
   phase is chosen and the first comma has aligned the symbols.
4. Load the pedestal table, which ``rst_n`` does not clear: a pedestal fill
   packet sets every pedestal in at most 1,024 core cycles, and pedestal row
   packets then upload the rows that differ. A full upload takes about 4 ms.
5. Write ``PED_OFFSET`` and ``THRESHOLD`` if the defaults (32 and 10) do not
   suit, then let the ADC send. The receiver opens the first frame at the
   first frame marker.

Training repeats by itself until a phase qualifies, and ``CONTROL.retrain``
starts it again at any time. The interface document gives the phase choice
and the packet formats (Waikato-DHP interface, Command lane).

Scan test
---------

Scan uses six chains that share the ADC and link pads. The tester drives
``core_clk`` at 25 MHz at most, and ``test_mode`` puts the ADC and link clock
domains on ``core_clk`` and passes ``rst_n`` around every reset synchronizer.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
     - Shift cycles
   * - 0
     - ``adc_data[0]``
     - ``lnk_data[0]``
     - 1,073
     - 1
     - 1,072
   * - 1
     - ``adc_data[1]``
     - ``lnk_data[1]``
     - 1,073
     - 2
     - 1,072
   * - 2
     - ``adc_data[2]``
     - ``lnk_data[2]``
     - 1,073
     - 1
     - 1,072
   * - 3
     - ``adc_data[3]``
     - ``lnk_data[3]``
     - 1,073
     - 1
     - 1,072
   * - 4
     - ``adc_data[4]``
     - ``lnk_data[4]``
     - 1,073
     - 1
     - 1,072
   * - 5
     - ``adc_data[5]``
     - ``lnk_data[5]``
     - 1,072
     - 1
     - 1,071

Every chain starts with falling-edge flops of the receiver's capture stage.
The first of them takes a bit on the falling edge of the cycle in which the
tester drives it, so a chain shifts in one cycle fewer than it has flops. The flow writes the
chains with every cell in order to ``scan_chains.json`` in the build folder.

To enter scan, the tester holds ``bist_en`` low, asserts ``rst_n``, sets
``test_mode`` to 1 and then releases ``rst_n``. ``test_mode`` must change only
while ``rst_n`` is low, since it bypasses the reset synchronizers and selects
the clock muxes, which are plain multiplexers, and a change under a running
clock can release a domain without recovery timing or cut a short clock
pulse. To shift, the tester sets ``scan_en`` to 1 and clocks ``core_clk``. It
drives the scan inputs after a rising edge and reads the scan outputs before
the next one. The shift constraints give the tester 10 ns of the 40 ns period
at the inputs and 10 ns at the outputs. 4,025 of the core flops sit behind
clock gates (``sg13g2_slgcp_1``) whose test enable is ``scan_en``, so every
gate passes the clock while the chains shift. A
capture cycle is one ``core_clk`` period with ``scan_en`` low and
``test_mode`` still high. In that cycle a gated flop loads only if its
gate's enable is true, as in functional operation, so a pattern generator
must model the gates. Every other input pin should be held steady through
the test. To leave scan, the tester lowers ``scan_en``, asserts ``rst_n``,
lowers ``test_mode`` and releases ``rst_n``, since the registers hold scan
data.

The project has no test patterns yet. The chains are checked by flushing
them, which the test results record (Test simulations on the final netlist).

Memory BIST
-----------

BIST runs at speed in the functional setting: ``test_mode`` and ``scan_en``
low, ``core_clk`` at 120 MHz, and ``rst_n`` released at least once since power
up.

1. Raise ``bist_en``. It is synchronized inside, so its edge may come at any
   time. The ADC may keep streaming, since the functional units are held in
   reset while ``bist_en`` is high.
2. Watch ``lnk_data[0]`` (done) and ``lnk_data[1]`` (fail). Both read 0 while
   the test runs, and the other four lanes stay at 0. Done rises about 5,700 core cycles (48 us) after
   ``bist_en`` (5,652 in the netlist simulation). Fail rises during the test
   at the first mismatch and stays high. Both come from registers on
   ``clk_link``, so they can be sampled with ``lnk_clk``. They show the
   controller's result two or three core cycles late, through copies on
   ``clk_core`` that change only between link edges (Waikato-DHP
   specification, Crossings between clk_core and clk_link).
3. Lower ``bist_en``. The links go back to idle beats, whose first symbol
   leaves 22 or 41 core cycles after the hold ends (Waikato-DHP interface,
   Resets), and the result stays in ``STATUS`` (bit 3 ``bist_done``, bit 4
   ``bist_fail``) and in ``BIST_FAIL`` (one bit a macro) until the next
   ``rst_n``. A register read
   packet on ``cmd_in`` returns them in a read-back frame.

A whole test runs once after each ``rst_n``, and raising ``bist_en`` again
only holds the units and shows the kept result. If ``bist_en`` falls before
done, the test stops, ``bist_done`` stays 0 and the run is not used up (Host
software). ``test_mode`` and ``bist_en`` must never be high together.

Host software
-------------

Every read gives a read-back frame or exactly one count: in
``BIST_REFUSALS`` when it meets the BIST hold, and in ``LINK_DISCARDS`` when
a full queue, a link reset or the start of a memory test stops it. Triggers,
fills and pedestal row packets that meet the hold are refused and counted in
``BIST_REFUSALS`` too. Read it after each test and send the refused commands
again, a pedestal row packet whole. ``LINK_DISCARDS`` also counts a frame
whose tail a link reset or a memory test cuts, and every read-back waiting
in the queue at either.

The start of a memory test still loses some work without a count: a trigger
that ``TRIGGERS`` has counted and that still waits in the trigger queue or is
being looked up, a fill that is still running, the frames in the hit ring
(the test clears the ring's index), and the row and frame that the receiver
has open. To let triggers and a fill finish, wait before raising ``bist_en``
until every trigger has been answered by a data or miss frame and
``STATUS.fill_busy`` reads 0.

After every reset each lane sends at least four idle beats (80 core cycles)
before the first start beat, so receivers can align on them, and a host that
times out on a read-back must allow for them.

A memory test is run as follows:

1. Keep ``bist_en`` high until done rises on ``lnk_data[0]``. Only a whole
   test sets ``bist_done``, and only a whole test uses up the run of that
   ``rst_n``.
2. After a stopped test, read ``BIST_FAIL`` before raising ``bist_en`` again
   if its faults matter, because the next test clears it as it starts.
   Raising ``bist_en`` again starts a whole test without ``rst_n``.
3. Send triggers, reads, fills and pedestal row packets only after
   ``bist_en`` has fallen. A packet that starts on ``cmd_in`` after that edge
   is never refused, because the units and the link leave reset within 20 core
   cycles of it, and the shortest such packet lasts 120 core cycles.
4. Load the pedestal table again after any test, whole or stopped. A stopped
   test leaves the macros unknown once it has raised their BIST enables.

Hand-off views
--------------

``make views`` builds the views from the final database and sign-off's
parasitics into ``views/`` in the build folder, and reads each back with the
tool that would use it. Nothing of it is committed. For run ``r16`` all 13
files were written and read back, and the pad order matched the committed
table.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
   * - Layout with pad ring, seal ring and fill
     - ``dhp_chip.gds``
     -
   * - Abstract with the bond pads as pins
     - ``dhp_chip.lef``
     -
   * - Timing model of the ports
     - ``dhp_chip_<corner>.lib``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
   * - Final netlist without and with supply pins
     - ``dhp_chip.v``, ``dhp_chip.pg.v``
     -
   * - Parasitics
     - ``dhp_chip_<corner>.spef``
     - the same three corners
   * - Constraints
     - ``dhp_chip_<mode>.sdc``
     - ``func``, ``shift``, ``bist``
   * - Pad order
     - ``pad_order.rst``
     - checked against the committed table

Each timing model is written in a session with only its corner loaded, from
the functional constraints without the board's driving cell. The corners are
the kit's: slow at 1.08 V and 125 C, typical at 1.2 V and 25 C, fast at 1.32 V
and -40 C (the SRAMs' fast view is at -55 C). The SDF for gate-level
simulation is not a view. The simulations write their own from the same
netlist and parasitics.

Open items
----------

On run ``r16`` sign-off passes 29 checks and leaves ``goals`` open, where
the wire length misses release 2.0's target by 0.8%, and every own check
passes but the clock gate plan (one leaf buffer 42.8 um from its gate, 40
allowed) and the port traces. The pending list (README) holds these three misses and one row on
sign-off itself: its drc reads no cut inside the kit's pad cells, so the
project's ``make check-pad-ring-drc`` stands in there, with the kit's main
and extra rules on the pad ring cut out of the GDS. What the release leaves
for integration:

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Effect for integration
   * - Margins
     - setup +0.275 ns at slow (func and bist), hold +0.096 ns (func and
       bist) and +0.093 ns (shift) at fast, ``lnk_data`` hold at fast
       +0.207 ns, clock slew 82.7 ps
     - none beyond the constraints
   * - BIST hold
     - the registers and macros that the hold does not clear no longer
       depend on when its clear arrives; the clear settles 27.9 ns before
       the first capture that relies on it (``make check-async-clear``)
     - none
   * - Pad cells
     - sign-off's drc does not see inside them (pending row
       ``pad_ring_drc``); ``make check-pad-ring-drc`` counts no marker that
       the ring cells alone do not give. The kit's bond pad and I/O cells
       as the flow abuts them give Pad.kR (TopVia2 under the bond pad's
       opening, 9,648 markers), Pad.fR (metal exit length at the bond pad's
       edge, 807 over six layers) and Pad.d1R (opening to Activ, 91) by
       themselves; the check lists them and does not count them
     - the ring comes with these markers; a rule check of the whole die
       inside the pad cells will report them, and whether to change the
       bond pad for them is not settled
   * - Port traces
     - at zero delay the final netlist differs from the RTL in the ``bist``
       run, where the bench changes ``bist_en`` in the time step of a core
       edge; with routed SDF, compared on run ``r15`` only, the ``bist`` and
       ``linkreset`` runs differ after a reset or a BIST hold (pending row
       ``port_trace``)
     - a timed gate-level simulation of the link after a reset or a hold
       may differ from the RTL by a core edge until the causes are settled
   * - Clock gate plan
     - one gate stands 42.8 um from its leaf buffer, 40 allowed (pending
       row ``clock_gates``); sign-off times the gate and its registers with
       the rest, in the margins above
     - none beyond the margins
   * - Power
     - 50.82 mW at the peak workload, measured over the bench's ``peak``
       run, which is about half idle after its six frames
     - with clock gates the supply current follows the activity; at a
       sustained full rate expect about 1.3 mW more, and steps of current
       when gated units start and stop
   * - Scan and test mode
     - capture cycles go through the clock gates' enables; ``test_mode``
       must change only while ``rst_n`` is low
     - the tester's patterns must model the gates, and the test program
       must keep that order
   * - Pad currents
     - split by pad only for run ``s3``
     - an estimate, since the grid load is now about 42% lower (Supplies)
   * - Test patterns
     - none generated; the chains are flushed only
     - the tester needs ATPG patterns
   * - Dynamic drop, ``IOVDD`` and ``IOVSS``
     - not analysed
     - module decoupling should allow for the clock's edges

The gate-level simulations list their own limits in the test results (Test
simulations on the final netlist).
