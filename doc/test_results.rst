Test simulations on the final netlist
=====================================

Three of the project's own checks simulate the chip from its pins: the scan
shift check flushes the six scan chains, the memory BIST check runs the march
test to done, and the reset check looks for unknown outputs after reset in a
four-state simulation. A fourth compares the chip's port traces in the
twelve bench runs with those of the RTL, and a fifth replays two of them into
the final netlist with routed delays. They run in ``make signoff`` after the
sign-off command, the timed ones in ``make check-sdf`` and ``make
check-port-trace-sdf``. The table gives their results on the final netlist
of run ``r4`` (commit ``ddcbae8``), the run of release 1.2 (run record
Release 1.2 runs), and the sections after it those of release 2.1 (run
``r12``), release 2.0 (run ``r9``) and release 1.3, with the routed delays
from that run's extracted parasitics where the simulator can use them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Simulator and models
     - Delays
     - Result
   * - Scan shift
     - Verilator, cells built from the kit Liberty
     - none
     - PASS: six chains, lengths as the flow's chain list, 0, 1, 0011 and random flushed with 0 mismatches in 4 x 2,166 cycles
   * - Scan shift
     - Icarus, the kit's cell models
     - SDF, slow corner (max)
     - PASS: six chains, lengths as the flow's chain list, random flush with 0 mismatches in 1,100 cycles, no SDF error
   * - Scan shift
     - Icarus, the kit's cell models
     - SDF, fast corner (min)
     - PASS: six chains, lengths as the flow's chain list, random flush with 0 mismatches in 1,100 cycles, no SDF error
   * - Memory BIST
     - Icarus, cells built from the kit Liberty, the kit's SRAM models
     - none
     - PASS: done 5,650 core cycles after ``bist_en`` rose, fail 0
   * - Memory BIST
     - Icarus, the kit's cell and SRAM models
     - SDF, slow corner (max)
     - PASS: done 5,653 core cycles after ``bist_en`` rose, fail 0, no SDF error
   * - Memory BIST
     - Icarus, the kit's cell and SRAM models
     - SDF, fast corner (min)
     - PASS: done 5,652 core cycles after ``bist_en`` rose, fail 0, no SDF error
   * - Reset, four-state
     - Icarus, RTL as Yosys reads it
     - none
     - PASS: no unknown on ``lnk_clk`` from 1 ns after ``rst_n`` falls, nor on ``lnk_data`` from 16 cycles after release, 300 ``lnk_clk`` edges in 600 cycles
   * - Reset, four-state
     - Icarus, the kit's cell models
     - none
     - PASS: as on the RTL
   * - Port traces
     - Verilator, cells built from the kit Liberty, the locked testbench
     - none
     - PASS: all twelve runs identical to release 1.1's RTL (``277eec4``) at every ``core_clk`` and ``adc_clk`` edge; in ``resets`` from 16 cycles after the first reset (random start state), in ``linkreset`` without ``lnk_data`` in the 1,700 lines with ``test_mode`` high

Release 1.2 keeps release 1.1's RTL and puts 3,665 flops behind clock gates
(``sg13g2_slgcp_1``, whose test enable is ``scan_en``). The scan shift check
therefore also shows that every gate passes the clock in shift, and the BIST
runs that the controller's gated registers step as before: done comes at
the same cycle as on release 1.1's netlists. The port trace check
(``signoff/checks/port_trace.py``) shows that the gates do not change what
the pins see. It fails when one gate's enable is tied low (11 of the twelve
runs differ with the fine median counters' gate held), and the mutants
record (Clock gate enables) gives one such mutant for each kind of enable.
In ``linkreset`` the bench raises ``test_mode``, and the final netlist then
drives the scan chains' last flops on ``lnk_data``, which the RTL does not
have, so ``lnk_data`` is left out of exactly those lines.

Release 2.2
~~~~~~~~~~~

Release 2.2 changes what the registers and the macros take while the BIST
hold's clear is on its way (Waikato-DHP specification, Registers that the
hold does not clear). At zero delay the chip behaves as before: the port
traces of the new RTL and of release 2.1's (``29d2571``) are identical in all
twelve bench runs. The same checks as for release 2.1 ran on the final
netlist of the release run ``r15`` (commit ``0e07ecd``).

.. list-table::
   :header-rows: 1

   * - Check
     - Delays
     - Result
   * - Scan shift (Verilator)
     - none
     - PASS: six chains of 1,071 or 1,072 shift cycles, 0, 1, 0011 and random flushed with 0 mismatches
   * - Scan shift (Icarus)
     - SDF, slow and fast
     - PASS at slow and fast: random flush with 0 mismatches in 1,100 cycles, no SDF error
   * - Memory BIST
     - none; SDF, slow; SDF, fast
     - PASS: done 5,652, 5,653 (slow) and 5,652 (fast) core cycles after ``bist_en`` rose, fail 0
   * - Reset, four-state
     - none
     - PASS on the RTL and on the final netlist
   * - Port traces, RTL against release 2.1's RTL
     - none
     - PASS: 12 of 12 runs identical (run by hand, not a make target)
   * - Port traces, final netlist against the RTL
     - none
     - FAIL as in release 2.1: eleven of twelve runs identical; ``bist`` differs from 42,282,549 ps, where the bench changes ``bist_en`` in the time step of a core edge (pending row ``port_trace``)
   * - Port traces, RTL against release 2.0's RTL
     - none
     - PASS: 12 of 12 runs as predicted by ``tests/cases/port_trace_release_2_0.json`` (run by hand in the release clone, since the failing step above ends the target before it)
   * - Port traces, ``bist`` and ``linkreset`` to 200 us
     - SDF, slow and fast
     - FAIL as in release 2.1: at slow both differ from 579,213 ps; at fast ``bist`` from 39,582,333 ps and ``linkreset`` from 76,218,597 ps; 0 SDF errors (pending row ``port_trace``)
   * - Spare cells (``check-spares``)
     - none
     - PASS: 145 islands, every kind within 168.2 to 176.2 um of every logic cell, ties, open outputs and rows as planned
   * - Asynchronous clears (``check-async-clear``)
     - sign-off's parasitics, slow and fast
     - PASS (below)

Late clear
''''''''''

The unit bench ``dhp_hold_clear_tb`` holds ``rst_func_n`` high from before H
until 2 ns after H+1, as a slow clear tree would, and runs four cases once
with the clear on time and once late. The pins' counters (read through the
registers) and a pedestal word in its macro must be the same both ways and as
the interface document gives them.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Release 2.1's RTL, late clear
     - Release 2.2's RTL
   * - a read at H-1 meets a full read-back queue at H
     - ``BIST_REFUSALS`` 1, ``LINK_DISCARDS`` 4 (the waiting requests)
     - ``LINK_DISCARDS`` 5: the read is counted twice
     - as expected, both ways
   * - a pedestal word taken at H-1, test stopped before the BIST enables
     - the macro keeps its old word, ``BIST_REFUSALS`` 1
     - the new word is written
     - as expected, both ways
   * - a trigger at H
     - ``TRIGGERS`` 0, ``BIST_REFUSALS`` 1
     - ``TRIGGERS`` 1
     - as expected, both ways
   * - a frame marker opens a frame at H
     - ``FRAMES`` 0
     - ``FRAMES`` 1
     - as expected, both ways

On release 2.1's RTL the bench ends in ``BENCH FAIL: 8 errors``, all with
the late clear. It runs in ``make unit`` with the RTL's assertions on.

Asynchronous clears
'''''''''''''''''''

``make check-async-clear`` (``signoff/checks/async_clear.py``) times every
path that a clocked register starts through an asynchronous clear. It finds
the clear and preset pins by their Liberty arcs and the registers that drive
them through gates alone: ``u_mbist.bist_active`` (the BIST hold, into
``u_rst_func`` and the receiver's ``u_rst_adc``), ``u_link.hold_q`` (the
serializers' stop, into ``u_rst_link``) and ``u_rx.adc_reset_req`` (the
receiver's soft reset, into ``u_rst_adc``). With OpenSTA's preset and clear
arcs on, it times every endpoint behind them with sign-off's parasitics and
constraints, in func and bist mode at slow and fast, and sorts them:

- registers that the same clear clears, clock gates that feed only such
  registers, synchronizer first stages, scan data pins (``scan_en`` is 0 in
  these modes), captures on ``clk_adc`` (asynchronous to the source) and
  antenna diodes are not judged;
- the lanes' outputs after ``hold_q`` are judged by their mask: the
  serializers must be clear before ``stop_link_q`` can let them through, three
  core periods after the edge at which ``hold_q`` rises;
- for the BIST hold, the paths as built must settle before the capture at
  H+5 and meet hold at H, then ``units_reset`` is held at 1 and any endpoint
  still timed must meet setup at slow and hold at fast. The clear must reach
  the input registers of every SRAM wrapper and no macro pin;
- every endpoint that the clears reach must fall in one of these classes or
  have a timed path.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - release 2.1, rebuilt here as trial ``t9`` (``29d2571``, seven threads, sign-off's parasitics)
     - FAIL: 71 setup endpoints negative at slow, worst -3.790 ns at ``u_regs.link_discards[2]``; the clear reaches 624 macro pins, worst -0.094 ns at ``u_ped.u_bank_0.u_macro/A_DIN[34]``; settled 28.2 ns before H+5; hold at H +0.820 ns at fast; lanes' mask margin +15.4 ns
   * - release 2.2, run ``r15`` (``0e07ecd``)
     - PASS: under the case no endpoint is left to time (81 blocked, 340 behind clock gates held off, 7,017 cleared, 512 gates of cleared registers, 347 scan pins, 756 on ``clk_adc``); the clear settles 27.6 ns before H+5 at slow; hold at H +1.368 ns at fast; the lanes' serializers clear 9.655 ns after the core edge, 15.1 ns before their mask ends; no macro pin reached

Release 2.1
~~~~~~~~~~~

The same checks ran on the final netlist of the release run ``r12`` (commit
``823b8ea``), and the port traces are its one miss. The port traces of the final netlist are now compared with the
working tree's RTL, and the RTL's with release 2.0's (``140bf16``), where only
the classes of difference that ``tests/cases/port_trace_release_2_0.json``
predicts, each with its reason, may occur. The ``bist`` and ``linkreset`` runs
were also replayed into the final netlist with the routed SDF of the slow and
the fast corner (``make check-port-trace-sdf``), each ended at 200 us, since
a whole run takes 1 to 1.5 hours.

.. list-table::
   :header-rows: 1

   * - Check
     - Delays
     - Result
   * - Scan shift (Verilator)
     - none
     - PASS: six chains of 1,071 or 1,072 shift cycles, 0, 1, 0011 and random flushed with 0 mismatches in 4 x 2,176 cycles
   * - Scan shift (Icarus)
     - SDF, slow and fast
     - PASS at slow and fast: random flush with 0 mismatches in 1,100 cycles, no SDF error
   * - Memory BIST
     - none; SDF, slow; SDF, fast
     - PASS: done 5,652, 5,653 (slow) and 5,652 (fast) core cycles after ``bist_en`` rose, fail 0
   * - Reset, four-state
     - none
     - PASS on the RTL and on the final netlist
   * - Port traces, final netlist against the RTL
     - none
     - FAIL as committed: eleven of twelve runs identical; ``bist`` differs from 42,282,549 ps on, where the bench changes ``bist_en`` in the time step of a core edge and the zero-delay netlist takes it one edge later than the RTL (pending row ``port_trace``)
   * - Port traces, RTL against release 2.0's RTL
     - none
     - PASS: 12 of 12 runs as predicted (run by hand in the release clone, since the failing step above ends the target before it)
   * - Port traces, ``bist`` and ``linkreset`` to 200 us
     - SDF, slow and fast
     - FAIL: ``bist`` differs at slow from 579,213 ps (the lanes' first change after ``rst_n``, one core edge later at the core_clk edges where the comparison samples them) and at fast from 39,582,333 ps, after the first BIST hold; ``linkreset`` differs at slow from 579,213 ps and at fast from 76,218,597 ps; 0 SDF errors (pending row ``port_trace``)
   * - Spare cells (``check-spares``)
     - none
     - PASS: 145 islands, every kind within 167.6 to 172.2 um of every logic cell, ties, open outputs and rows as planned

Release 2.1's RTL moves the lanes' restart after ``rst_n`` and a link reset
by one beat and the stop and the BIST status by one or two core cycles
(Waikato-DHP specification, Crossings between clk_core and clk_link), so
every run differs from release 2.0's RTL. The comparison sorts each differing
line into a class (``port_trace.py``), and the classes that occur are these,
in lines:

.. list-table::
   :header-rows: 1

   * - Class
     - Runs
     - Lines
     - Reason
   * - same symbols at the other running disparity
     - all twelve
     - 35,238 (``rxreset``) to 294,401 (``registers``)
     - the first idle symbol after ``rst_n`` leaves one beat later, so one symbol fewer has been sent at every later time
   * - lanes not aligned
     - all twelve
     - 17 to 231
     - the lanes are still low where release 2.0's RTL sends its first idle beat, and after each link reset in ``linkreset``
   * - lanes outside frames
     - ``linkreset``, ``resets``, ``registers``, ``bist``
     - 21 to 335
     - the stop at a link edge and the later restart move idle beats
   * - BIST status on the lanes
     - ``registers``, ``bist``
     - 6, 8
     - done and fail pass the core copies that load only between link edges
   * - data frame cut elsewhere, data frame with a bad CRC
     - ``linkreset``, ``bist``
     - 9 and 1; 1,528
     - the lanes stop two or three core cycles after the reset is taken, so a frame in flight is cut at a later bit
   * - read-back of ``LINK_DISCARDS`` value
     - ``linkreset``, ``bist``
     - 71, 836
     - the frame-cut boundary moved from T+30 / T+31 to T+28 / T+29 (link reset) and T+29 / T+30 (BIST hold)
   * - stimulus and frames after the lanes differ (eleven classes)
     - ``bist``
     - 292,553 lines of changed stimulus
     - the bench reacts to BIST done on the lanes, one link period later, so its later commands, triggers and reads move

In ``bist`` the first differing line is at 409,315 ps, the first idle beat
after ``rst_n``. The comparison fails on a prediction with one class removed
from ``peak`` and a must-class added to ``rate``.

Release 2.0
~~~~~~~~~~~

The same checks ran on the final netlist of the release run ``r9`` (commit
``7cb3d1e``), with the routed SDF of that run's extraction where the simulator
can use them.

.. list-table::
   :header-rows: 1

   * - Check
     - Delays
     - Result
   * - Scan shift (Verilator)
     - none
     - PASS: six chains of 1,070 or 1,071 shift cycles, 0, 1, 0011 and random flushed with 0 mismatches in 4 x 2,174 cycles
   * - Scan shift (Icarus)
     - SDF, slow and fast
     - PASS at slow and fast: random flush with 0 mismatches in 1,100 cycles, no SDF error
   * - Memory BIST
     - none; SDF, slow; SDF, fast
     - PASS: done 5,650, 5,653 (slow) and 5,652 (fast) core cycles after ``bist_en`` rose, fail 0
   * - Reset, four-state
     - none
     - PASS on the RTL and on the final netlist
   * - Port traces
     - none
     - FAIL: eleven of twelve runs identical to release 1.3's RTL (``140bf16``); ``bist`` differs from 42.27 us on (the lanes low one core cycle late at BIST hold starts, one beat behind from about 300 us). The synthesized netlist is identical in that run
   * - Spare cells (``check-spares``)
     - none
     - PASS: 145 islands, every kind within 169.1 to 175.5 um of every logic cell, ties, open outputs and rows as planned

The 145 spare flops are on no chain and the scan check takes the chains
from the flow's chain list, so the spares do not change the flush. The port
traces are compared with release 1.3's RTL at ``140bf16``, the first commit
that holds it in ``rtl/``, in all twelve locked runs; sign-off's ``gatesim``
ran every bench run, the four behaviours' cases among them, on the
synthesized and the final netlist (24 of 24).

Release 1.3
~~~~~~~~~~~

The same checks ran on the ECO's final netlist of the release run ``r7``
(``build/eco``). The scan flush of the six chains, with the 23 new flops in
their chains (``build/eco/scan_chains.json``), the reset check on the patched
RTL and on the netlist, and the memory BIST pass, without delays and with the
routed SDF of the slow and the fast corner (BIST done 5,653 and 5,652 core
cycles after ``bist_en``; chains of 1,066 to 1,082 shift cycles). The port
traces of the patched RTL and of the final netlist are identical to release
1.2's RTL (``ddcbae8``) in all twelve locked runs, with no difference that the
prediction file (``signoff/checks/release_1_3_predicted_differences.json``)
would have allowed: the locked runs do not reach the changed cases. The new
cases are in the patched bench, which sign-off's ``gatesim`` ran on the
synthesized and the final netlist from four start states each (24 of 24
pass). In the first release run ``r5`` every run failed on the final netlist
at the end of the first read-back frame, because one register of the link
(``u_link.stage_q[0]``) differed from the patched RTL (run record Release 1.3
runs).

Scan chains
-----------

The flow writes every chain with its cells in order into ``scan_chains.json``
in the build folder, and the scan check reads the chains from it. It works out
from the cells' clock edges how many shift cycles each chain must take, and
fails when a chain shows another length. A chain starts with falling-edge
flops of the receiver's capture stage. The first of them takes a bit on the
falling edge of the cycle in which the testbench drives it, so every chain
shifts in one cycle fewer than it has flops. A lockup latch adds no cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops (falling edge)
     - Lockup latches
     - Shift cycles expected
     - Measured
   * - 0
     - ``adc_data[0]``
     - ``lnk_data[0]``
     - 1,068 (6)
     - 1
     - 1,067
     - 1,067
   * - 1
     - ``adc_data[1]``
     - ``lnk_data[1]``
     - 1,068 (6)
     - 2
     - 1,067
     - 1,067
   * - 2
     - ``adc_data[2]``
     - ``lnk_data[2]``
     - 1,068 (3)
     - 1
     - 1,067
     - 1,067
   * - 3
     - ``adc_data[3]``
     - ``lnk_data[3]``
     - 1,068 (5)
     - 1
     - 1,067
     - 1,067
   * - 4
     - ``adc_data[4]``
     - ``lnk_data[4]``
     - 1,067 (7)
     - 1
     - 1,066
     - 1,066
   * - 5
     - ``adc_data[5]``
     - ``lnk_data[5]``
     - 1,067 (6)
     - 1
     - 1,066
     - 1,066

The check first fills every chain with zeros for the longest length and 16
cycles more, then shifts ones until each output turns, which measures the
length. It then shifts four patterns through all chains at once (all 0, all 1,
0011 and a random pattern from the seed) and compares every bit that comes
out with the bit shifted in one length earlier. Shift mode is held with
``test_mode``, ``scan_en`` and ``rst_n`` at 1 and every other input at 0.
``core_clk`` runs at 40 ns, the inputs change 5 ns after a rising edge, and
the outputs are read 5 ns before the next one.

Routed delays
-------------

The SDF of each corner is written by OpenSTA from the final netlist, the
corner's Liberty (standard cells, pads and SRAMs) and the SPEF that sign-off
extracted from the same database. The writer refuses parasitics that
sign-off extracted from another layout. The slow corner annotates the
maximum of each delay and the fast corner the minimum.

Verilator cannot use an SDF. It has no timing simulation of cells: it ignores
specify blocks and has no ``$sdf_annotate``, so its runs have no delays, and
the flops come from the Liberty as nonblocking processes to keep the clock
tree from racing. Icarus reads the SDF with ``$sdf_annotate`` into the kit's
own cell models, which have the specify paths that the SDF names. Four
limits of Icarus shape what we annotate:

- Icarus drops an ``ifnone`` on an edge-sensitive path, which leaves every
  flop without a clock-to-output delay while ``SCE`` is low. The check
  therefore simulates a copy of the kit's model, generated into the build
  folder, in which those paths are unconditional. The SDF gives both the same
  values.
- Icarus splits an SDF port path at every dot, escaped or not, and the flat
  netlist's register names hold dots and brackets. The check generates a copy
  of the netlist and of the SDF in which every escaped name is made a plain
  one.
- Icarus cannot parse the SDF's conditional paths, its paths to single bits
  of an SRAM output bus, or a cell left with no path, and it does not
  evaluate timing checks. The copy leaves all of them out. OpenSTA writes
  every conditional path also without its condition, and that one stays. The
  SRAM models keep their own clock-to-output of 1 ns in place of the
  Liberty's 5.3 to 6.7 ns at the slow corner and 1.9 to 2.4 ns at the fast
  one.
- Icarus finds no net for the interconnects from the 47 ports to their pads,
  and cannot place those from tie cells (3,046 in run ``r4``, on the reset
  pins of flops without a reset and on the SRAMs' mask, spare data and delay
  pins). Both are left out. Tie nets never switch, and the port wires are
  the 0.2 to 0.3 ns of board-side wire in front of each pad.

A check fails when Icarus reports any SDF error in the annotation. With
no timing checks, a setup or hold miss shows only where it changes a
captured bit. Setup and hold are judged by sign-off's static timing.

The runs took these times on one core of this machine in run ``s3``:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
   * - SDF of one corner (OpenSTA)
     -
     - 14 s
   * - Memory BIST without delays (Icarus)
     - about 7,100 at 8.333 ns
     - 2.1 min
   * - Memory BIST with the SDF (Icarus)
     - the same
     - 18 min slow, 24 min fast
   * - Scan shift, lengths and four flushes without delays (Verilator)
     - about 10,500 at 40 ns
     - 100 s to compile, under 1 s to run
   * - Scan shift, lengths and the random flush without delays (Icarus)
     - about 3,200 at 40 ns
     - 1.3 min
   * - Scan shift, lengths and the random flush with the SDF (Icarus)
     - the same
     - 14 min slow, 22 min fast

With routed delays Icarus takes 8 to 17 times as long as without, and the
full scan flush of all four patterns, 3.3 times the cycles, would take 45 to 75
minutes a corner. So the delayed scan runs measure every length and flush the
random pattern alone for 1,100 cycles, and Verilator flushes all four patterns
without delays. The fast-corner runs shared their core with other runs for a
few minutes, so their times are a little long. In run ``r4`` the four runs
with the SDF ran together on seven cores, next to other jobs, and took
14.6 min (scan, slow), 15.0 min (scan, fast), 14.5 min (BIST, slow) and
17.1 min (BIST, fast).

Fast corner
-----------

In run ``s3`` chain 1 lost two bits at the fast corner, through two scan
links in the pedestal unit that missed hold by 8 ps and 1 ps. The first of
the ECO stage's five rounds now repairs hold in shift mode at every corner,
and in run ``r4`` every chain shifts its full length at the fast corner with
no mismatch, the clock gates passing the clock on ``scan_en``.

Failing inputs
--------------

Each check was run once on a bad input, on the build of an earlier run, to
see it fail. These runs were not repeated for run ``r4``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - final netlist with the scan input of one flop in the middle of chain 2 tied low
     - FAIL: ``chain 2 has no length within 1048 cycles``
   * - Scan shift
     - chain list with one cell taken out of chain 4
     - FAIL: ``chain 4 shifts in 1031 cycles, 1030 expected``, although every flush passed
   * - Memory BIST
     - expected done and fail of ``11`` instead of ``01``
     - FAIL: ``done and fail read 01 after the test, expected 11``, 200 errors
   * - SDF writer
     - the slow corner's SPEF beside a copy of another database (the routed one before the final stage)
     - FAIL: ``was extracted from another layout than`` the final database, before OpenSTA runs
   * - Reset, four-state
     - final netlist with the reset of the link clock divider tied off
     - FAIL: ``lnk_clk = x`` from 4.2 ns after ``rst_n`` fell, no ``lnk_clk`` edge after reset, 1,256 unknown samples
   * - Port traces
     - trial ``g1``'s synthesized netlist with the enable of the gate of ``u_cm.u_median.fine_count`` (144 flops) tied low
     - FAIL: 11 of 12 runs differ (``cmdlane`` sends no pixels), first in ``peak`` at 75,885,237 ps on ``lnk_data``
   * - Asynchronous clears
     - release 2.1's routed layout (trial ``t9``), whose registers and macros sample the units while the hold's clear is on its way
     - FAIL: 71 setup endpoints negative at slow, worst -3.790 ns at ``u_regs.link_discards[2]``, and 624 macro pins reached
   * - Late clear unit bench
     - release 2.1's RTL (``29d2571``)
     - FAIL: ``BENCH FAIL: 8 errors`` (the read counted twice, the macro word written, ``TRIGGERS`` and ``FRAMES`` counted)

What the runs do not cover
--------------------------

- No test pattern has been generated, so no capture cycle is simulated. The
  scan check shifts only, so the clock gates are seen passing the clock on
  ``scan_en`` but never closing in a capture cycle.
- The port traces are compared without delays, in Verilator, with the kit's
  latch model of the clock gate. The gates' enable timing is judged by
  sign-off's static timing alone.
- The scan inputs change 5 ns after the clock edge and the outputs are read
  5 ns before the next one, far from the edges, so the ports' timing in shift
  mode is judged by sign-off's static timing alone.
- Under the SDF the scan check flushes the random pattern alone, for 1,100
  cycles after the length measurement, which has already shifted zeros and
  then ones through every chain. All four patterns are flushed without
  delays.
- Icarus evaluates no timing check, and the SRAM models keep their own 1 ns
  from clock to output. A setup or hold miss shows only where it changes a
  bit that the testbench sees.
- The typical corner is not simulated with delays.
- The BIST check runs the passing case. A failing macro is not simulated on
  the final netlist in this run, and the wrong expectation above stands in
  for it.
- The reset check runs without delays, with ``rst_n`` alone at its minimum
  length and idle commas on the command lane.

Mutant survivors
----------------

Sign-off's mutant draw on release 1.3's RTL (``signoff run signoff/dhp.toml
--only lock,design,bench,coverage,mutants``) catches 27 of the 30 mutants
drawn over all modules and 20 of 20 in control logic, and the command proves
one more equivalent. Three survive, and the top-level bench cannot see any of
them at the chip's pins. Two change no output in any run that the
specification allows, and the third changes only what the memory test can find in a faulty
macro, while the bench's macro models have no faults. We therefore answer them
with a unit bench and two proofs of our own. Sign-off's draw runs only the
bench of ``design.json``, so it still lists all three. On release 2.1's RTL
(run ``r12``) the draw again catches 27 of 30, and the same three survive,
the second now numbered 16; the proof of ``link_next_valid`` was run again on
the changed ``dhp_link`` (the mutant proves, the control fails). On release
2.2's RTL (run ``r15``) the draw catches 27 of 30, and the survivors are 13,
16 and 28, the last being the link's ``next_valid_q`` again. Its proof drives
the new ``units_reset`` input of ``dhp_link`` as a free input shared by both
copies, and it proves, with the control failing.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test or proof that kills it
     - Run on the mutant and on the RTL
   * - 13: ``u_frame.u_ring.bist_a_wen_q`` inverted (``dhp_sram_ring``)
     - In the hit ring's macros every port A write of the march becomes an
       access with neither ``WEN`` nor ``REN``, and every read becomes a write
       of the expected word with ``REN`` high, which the macro returns as the
       read data. The test still passes on good macros and leaves every word
       at 0, but it cannot find a faulty cell in the hit ring.
     - Unit bench ``dhp_mbist_tb``, run ``faults``: a hit ring cell stuck at 0
       (macro 0, word 300, bit 7) must set bit 6 of ``BIST_FAIL``.
     - Mutant: ``faults: done after 5648 cycles, fail map 0100100010``, then
       ``BENCH FAIL: 2 errors``. RTL: fail map ``0101100010``, ``BENCH PASS``.
   * - 16 (17 before release 2.1): ``u_rx.u_alive_sync.meta`` without reset (``dhp_rx``,
       ``dhp_sync``)
     - The flop keeps taking the ADC side's alive flag while the receiver's
       core side is in reset, where the RTL holds it at 0.
     - Proof ``tests/formal/rx_alive_meta.sby``: the mutant's flop equals the
       RTL's whenever ``rst_func_n`` is high. Its only load,
       ``u_alive_sync.q``, reads it only then, so no output of ``dhp_rx``
       changes.
     - ``spec_clocks``: PASS (abc pdr, under 1 s). ``any_clocks``, with both
       clocks free: counterexample at step 7, as expected.
   * - 29: ``u_link.next_valid_q`` without reset (``dhp_link``)
     - The flop is cleared at the first core edge in reset, through ``halt``,
       instead of at once.
     - Proof ``tests/formal/link_next_valid.sby``: ``dhp_link`` against a copy
       with the mutant, every output in every step.
     - ``mutant``: PASS (abc scorr, then pdr, 10 s). ``control``, with the
       reset taken off ``divider_q`` instead: counterexample at step 1 on
       ``lnk_clk``, as expected.

Mutant 13 was applied by hand to a copy of the RTL and of the unit bench
outside the repository, with ``bist_a_wen_q`` taken from ``~bist_a_wen`` in
the bench's ``u_ring`` alone. The unit bench's planted faults already catch
it, which the run records of release 1.3 had argued only by reasoning.

We also tried a checker bound to the macro pins in the top-level bench. It
failed on the mutant at the first write of the march (``BIST port A access
with WEN 0 and REN 0``), and with it the draw caught 28 of 30, mutant 13 in
run ``test=registers``. Sign-off's design check refuses such a bench
(``bench/inside``: the bench reaches inside the design), so the checker is not
kept. What it checked besides the access kinds, the idle cycle on each side of
a change of the BIST enable, ``dhp_mbist_tb`` already checks on the BIST bus.

The proofs run in SymbiYosys with multiclock on, from a start of zeros like
sign-off's own proofs. Each task reads the RTL unchanged with read_slang and
makes the mutant in Yosys on a copy, by tying the reset pin of the one flop
inactive, which is how the draw applies a lost reset. The core clock has one
edge a step.

In ``link_next_valid`` every input of ``dhp_link`` is free in every step,
``test_mode`` and both resets among them. ``in_reset_q`` resets to 1, so
``halt`` is high as soon as ``rst_n`` falls and the mutant's flop takes 0 at
the first core edge. Until then ``in_frame_q`` is 0, and nothing reads
``next_valid_q``. The proof needs no assumption. The control task shows that
the same set-up finds a lost reset that does matter.

In ``rx_alive_meta`` the receiver sits behind its core reset synchronizer
``u_rst_func`` as in ``dhp_core``. ``rst_n``, ``bist_hold``,
``rx_soft_reset``, ``rx_ready`` and the ADC bus are free in every step, and
``test_mode`` is 0. Every level of ``adc_clk`` lasts at least two steps, one
core period, and may last for ever, as a stopped clock does. The
specification's clocks meet this with margin (9.875 ns against 8.333 ns).
Both sources of ``rst_func_n`` also reset the ADC side and clear the alive
flag at once. When the source releases, the core side leaves reset at the
second ``clk_core`` edge, and the flag rises at the third ``adc_clk`` edge at
the earliest, so it is 0 at every core edge in reset for any phase of the two
clocks. With an ADC clock faster than the core, which the specification never
gives, the flag can already be high at the release edge. That is the
counterexample of ``any_clocks``, and sign-off's own proof, which takes every
input as free, the clocks among them, leaves the mutant undecided.

Not covered: shift mode (``test_mode`` high) in ``rx_alive_meta``, where the
RTL drives ``lnk_data`` from the tied scan outputs, and start states other
than all zeros. The draw itself was not changed, and neither was the bench.
Sign-off measured its 12 runs at 4.2 s of simulation and 166 s for the bench
check with the build, and at 5.2 s and 199 s in a later run that shared its
two CPUs with other jobs.

.. code-block:: sh

   tests/formal/prove.sh                  # both proofs with their controls, about 25 s
   make build/unit/dhp_mbist_tb.pass      # the unit bench with the planted faults

Faults that sign-off does not show
---------------------------------

Two one-line faults passed every test in CI: a changed operator in the RTL
that the locked bench cannot see at the pins, and TopVia2 cuts that the flow
placed inside the kit's pad cells, where sign-off's drc reads no cut. Each now
has a test of its own, and each test has a ``[[fault]]`` entry in
``signoff/dhp.toml`` that plants the fault in a copy and must see the test
fail.

STATUS.rx_in_reset at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.rx_in_reset`` (bit 5) is ``rx_in_reset || units_reset`` in
``dhp_core``. With ``&&`` the bit reads 1 only during a BIST hold, when no
read is answered, so it always reads 0 at the pins. The locked bench expects
0 in bits 5 and 6 wherever it reads STATUS, so it passes either way.

The unit bench ``dhp_status_tb`` drives ``dhp_chip`` at its ports alone, with
the top-level bench's ADC, command and link models, and reads STATUS back
over the links (Waikato-DHP interface, Registers and Resets):

- ``rst_n`` released with ``adc_clk`` stopped: STATUS reads ``0022``
  (``trained``, ``rx_in_reset``), again after 2,000 core cycles, and
  ``0002`` once ``adc_clk`` runs;
- ``CONTROL.rx_reset`` set with ``adc_clk`` running: ``0022``; cleared:
  ``0002`` from the third core edge after the next ``adc_clk`` rise;
- ``CONTROL.rx_reset`` set and cleared while ``adc_clk`` is stopped: ``0022``
  until the clock runs again, then ``0002``;
- ``STATUS.link_in_reset`` (bit 6): a read of STATUS is answered only if the
  link is out of reset at the edge at which it acts, so the bench places one
  read on each core edge from 4 before to 14 after the end of a BIST hold, in
  two passes of opposite parity. It expects refused reads, then dropped ones,
  then one read-back with bit 6 set and the rest with it clear.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as committed
     - ``BENCH PASS``; the hold sweep reads ``RRRRDDDDDDD10000000`` (offsets -4 to 14), bit 6 read back as 1 at offset 7
   * - line 437 with ``&&`` (``tests/faults/rx_in_reset_seen.patch``)
     - ``BENCH FAIL: 4 errors``, each ``register 04 reads 0002, expected 0022``
   * - line 438 (``link_in_reset_seen``) with ``&&``, applied by hand to a copy
     - ``BENCH FAIL: 1 errors``, the read after the last dropped one shows ``link_in_reset`` 0

The bench simulates 424 us in under a second after a 40 s Verilator build,
and runs in ``make unit`` and so in CI.

TopVia2 inside the pad cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's pad strap stage had joined TopMetal1 and TopMetal2 wherever both
met, including inside the twelve supply pads' bond pads and under the six VDD
pads' TopMetal2 pins, which carry TopVia2 arrays of their own. The extra cuts
merge with the cells' own or stand closer than 1.06 um to them (TV2.a,
TV2.b). The stage now keeps only vias between the flow's own shapes
(Waikato-DHP floorplan, Power grid).

``make check-pad-ring-drc`` (``signoff/checks/pad_ring_drc.py``) cuts the pad
ring out of the GDS: every pad cell, I/O filler, corner and bond pad, and
10 um beyond them, in 75 boxes of 2.474 mm2 in all. It runs the kit's
``run_drc.py`` on it with the main rules and the extra rules (density left
out), and again on the same cut with the ring cells alone. A marker on a ring
cell that the ring cells alone do not give is counted, and the check fails on
any. The kit's cells break some recommended rules by themselves, among them
Pad.fR (exit length of the metal under the bond pad's edge), Pad.d1R (pad
opening to Activ) and Pad.kR (TopVia2 under the opening); they are listed
with their counts. Markers that touch no ring cell lie where the cut ends
shapes; sign-off's drc judges that area on the whole die, and they are listed
apart. A run whose decks do not all log their end, whose merged report is
missing, or which takes over 30 minutes is run once more, and the check fails
if the second run is no better (with the time-out set to 20 s it did).

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - trial ``t11``: grid stage of ``687db15`` (the flow before the change), streamed with fill and seal ring
     - FAIL: 39,156 markers, TV2.a 4,584, TV2.b 19,824, Pad.kR 13,068 and Pad.gR 1,680, among them the places where the fault was reported
   * - trial ``t12``: grid stage of ``c6465aa``, streamed the same way
     - PASS: no marker counted
   * - ``t12`` with ``tests/faults/bond_pad_vias.py`` (35 x 35 cuts over the lowest west bond pad)
     - FAIL: 2,039 markers, TV2.a 200, TV2.b 610, Pad.kR 1,089 and Pad.gR 140
   * - final GDS of the release run ``r16`` (``c6465aa``)
     - PASS: no marker counted; the ring cells alone give Pad.kR 9,648, Pad.fR 807 over six layers and Pad.d1R 91, listed

The main deck and the extra rules both hold TV2.a and TV2.b, so one place can
count in each.

Commands
--------

The Makefile runs the checks in ``make own-checks`` on the build folder's
final database. By hand, from the project root:

.. code-block:: sh

   python3 signoff/checks/scan_shift_sdf.py BUILD/final.v SIGNOFF/parasitics/slow_1p08V_125C.spef slow_1p08V_125C BUILD/sdf/slow_1p08V_125C.sdf
   python3 signoff/checks/scan_shift.py BUILD/final.v --chains BUILD/scan_chains.json --simulator verilator
   python3 signoff/checks/scan_shift.py BUILD/final.v --chains BUILD/scan_chains.json --sdf BUILD/sdf/slow_1p08V_125C.sdf --delay max --flush-cycles 1100
   python3 signoff/checks/mbist.py --netlist BUILD/final.v
   python3 signoff/checks/mbist.py --netlist BUILD/final.v --sdf BUILD/sdf/slow_1p08V_125C.sdf --delay max
   python3 signoff/checks/reset_xcheck.py
   python3 signoff/checks/reset_xcheck.py --netlist BUILD/final.v
   python3 signoff/checks/port_trace.py --rtl-commit 277eec4 --label release_1_1
   python3 signoff/checks/port_trace.py --netlist BUILD/final.v --label final --reference build/own/port_trace/release_1_1

``BUILD`` is the flow's build folder and ``SIGNOFF`` the sign-off command's
output folder for it. The fast corner takes ``fast_1p32V_m40C`` and
``--delay min``.
