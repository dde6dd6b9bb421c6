Release 1.3 runs
================

Release 1.3 changes four reset behaviours of release 1.2 as a functional ECO
on release 1.2's routed database (``doc/eco.rst``). This record keeps the
first release run, ``r5``, which did not sign off; the release run is now
``r7`` (run record Release 1.3 release run r7). Run ``r5`` was
a clean clone of ``main`` beside the specification's lock with an empty build
folder, in which ``make gds`` rebuilt release 1.2's database at commit
``168db3d`` (the same RTL, flow and scripts as ``ddcbae8``), and the ECO
stages and their sign-off then ran on it after the clone was brought to the
release commit. Those later commits touch no file that release 1.2's stages
read, so ``make`` rebuilt none of them.

Release 1.2's database in ``r5`` is not bit for bit run ``r4``'s: the
repair and antenna buffers of its last route differ in about 80 cells and the
fill follows them (81,749 components against 81,722), although the netlist
from synthesis to the clock tree is the same. Runs of the multithreaded
router repeat only nearly. Release 1.2's sign-off was not repeated on it; the
ECO's ``frozen`` check takes it as the start.

Changed registers and the transplant
------------------------------------

The transplant compared the ungated netlists of the patched and release 1.2
RTL and found 183 changed registers and 23 new ones, 6,429 in all. Its own
check found no difference on the second set of patterns. From the report
(``build/eco/reports/transplant.txt``):

.. code-block:: text

   registers: 6406 in release 1.2, 6429 patched, 183 changed, 23 new, 0 gone
   gate    2 copies take a new enable for 9 registers (u_core.u_link.fetch_left_q[0] ...)
   gate    2 copies take a new enable for 16 registers (u_core.u_link.u_crc.crc[0] ...)
   corrections: 22 and, 12 and_not, 2 hold_high, 65 hold_low, 6 or, 17 or_not
   check: 0 of 6429 registers differ from the patched netlist
   cells: 693 added (23 registers), 166 removed

The first version copied every changed register's cone whole: 2,158 cells
added and 1,340 removed, most of them the link's 64-bit word register (860
cells) and the register read multiplexer (480). Reusing the nets that the
database already computes, a single correction cell where one suffices, and
new enables on two clock gates brought it to 707 and 175. The read
multiplexer kept its cells once ``BIST_REFUSALS`` was read beside it, and the
command lane's registers other than its state once the row refusal became an
override after the case statement (407 changed registers before, 183 after).

Routing
-------

The first ECO runs routed only the changed nets and kept every other wire.
The database carries release 1.2's global routes, and the global router
skips nets that have wires, so the changed nets were detail-routed along
their release 1.2 guides. After twelve iterations about 220 shorts remained,
most of them changed nets against the row buffer's Metal4 supply pins:

.. code-block:: text

   violation type: Short
           srcs: net:_13019_ net:VDD
           bbox = (1518.1400, 794.4950) - (1518.3400, 797.7250) on Layer Metal4

A reroute of every net on the same old guides left 48 Metal5 shorts after
48 iterations. With the guides taken off first, the changed nets alone got
fresh global routes (1,117 nets, 139,176 um), but the router met about 870
violations in its first iterations, 727 of them Metal2 shorts of new wires
against kept wires over the new cells. The route stage now takes the guides
and wires off every net and routes all of them again, as the flow's own route
stage does.

New cases on release 1.2's RTL
------------------------------

Each new case of the top-level bench (``eco/bench.patch``) was run on release
1.2's RTL before the RTL patch existed, and each unit case on release 1.2's
RTL of its unit. Four runs of the top-level bench failed (``bist``,
``linkreset``, ``registers``, ``resets``), the other eight passed. First lines
of each kind:

.. code-block:: text

   bist      BENCH ERROR 143082.3 ns: full test after a one-cycle request: BIST never done
   bist      BENCH ERROR 877091.0 ns: trigger at the start of the hold, offset -3: acted 0, BIST_REFUSALS +0, LINK_DISCARDS +0
   bist      BENCH ERROR 1103359.1 ns: read at the start of the hold, offset -3: acted 0, BIST_REFUSALS +0, LINK_DISCARDS +0
   bist      BENCH ERROR 1240845.1 ns: link: frame start beat (0010010111 ...) after 1 idle beats since the lanes left reset
   bist      BENCH ERROR 1970536.8 ns: frame 0: 48 payload words, expected 46
   registers BENCH ERROR 69576.4 ns: register 13 reads 0000, expected 0001 (mask ffff)
   resets    BENCH ERROR 454740.5 ns: link: first symbol not K28.5 (0011011010 ...) after 0 idle beats since the lanes left reset
   linkreset BENCH ERROR 418045.9 ns: link reset at offset -20, 1 reads queued: LINK_DISCARDS +0, expected +2 (frame received whole 0, 0 reads answered)
   dhp_link_tb   0 idle symbols before the first start symbol (sdddddiiiiiiiiiiii), expected 4
   dhp_link_tb   reset 30 edges after the last beat of a frame: counted 0, lanes whole 0, expected 1 and 0
   dhp_chip_tb   trigger taken 0 edges after bist_hold rose (held for 3): refused 0, acted 0, discarded 0
   dhp_mbist_tb  restart after a stopped run: done

The first patched RTL failed two of the new cases, and both were RTL faults:
reads whose read-backs were queued when the hold started were lost without a
count (``bist``, offsets 4 to 10), and a link reset between a frame's last
beat and its departure, with a read-back frame already started, counted one
frame for two (``linkreset``, offsets -18 to -7). The hold now counts on the
link side what it discards, and the cut count adds the frame tail to the frame
being sent.

Mutants of the new logic
------------------------

Sign-off's mutant draw seldom lands on the few new lines, so 22 one-line
mutants of the new and changed lines, four behaviours together, were judged
by the twelve runs of the patched bench and the unit benches. 19 were caught
at first. Mutant 18 (the frame manager's count at the hold's start) survived
because no case started a hold with frames queued; a case in ``bist`` with a
frame being sent and two in the FIFO (``LINK_DISCARDS`` +3) now catches it.
Mutant 3 (``hold_starting`` one cycle longer) is equivalent: everything it
feeds is already held by ``rst_func_n`` in that cycle. Mutant 11 (the frame
tail's mark set during ``halt``) survived because the released logic was
wrong there: a BIST hold starting within about 30 cycles of a link reset that
had cut a frame's last beat counted that frame twice. The marks now clear
while the link is halted, and a ``dhp_link_tb`` case (counted 2 before, 1
now) catches the mutant of that line. Final count: 21 of 22 caught, one
equivalent.

The release run's ECO stages ran more than once in the clone; each restart
came from a commit that changed a stage script, and ``make`` redid the stages
from the changed one. What each one met:

.. list-table::
   :header-rows: 1

   * - Stage
     - What stopped it
     - Change
   * - route, antenna repair
     - ``repair_antennas`` stopped with signal 11 at its first diode, four
       times. It names a diode ``ANTENNA_`` and the count of such cells, and
       the transplant had removed ``ANTENNA_12`` with its dead net, so the
       next name was an existing one.
     - placeholders take the missing numbers while the repair works
   * - shift and func repair
     - with every start cell kept as it was, ``repair_design`` stopped at
       RSZ-3006 and hold repair at the scan enable pad, the new high-fanout
       nets stayed unbuffered and func setup read -3.8 ns at slow
     - repair may size any cell, only new cells move
   * - last route
     - after the func repair round had read +0.599 ns with the nets it
       changed unrouted, the routed database read -2.58 ns at slow on the new
       cone of the frame manager's descriptor count
     - a setup round on the routed database before the last route
   * - setup round
     - on extracted wires rebuffering found no global route for its nets
       (RSZ-0075) and the round stopped at -0.347 ns; on the calibrated wire
       model it reached +0.151 ns, and six upsized start cells overlapped
       kept neighbours
     - the calibrated wire model, and overlapping upsized start cells return
       to their old size
   * - last route of the changed nets alone
     - after the last setup round, the router stopped on kept wires that it
       read back as diagonal steps (DRT-1010, nets at the macros' pins), as
       release 1.2's own ECO stage had found
     - the last route takes every net again

Setup closure took three rounds after the first routed result. The func
repair round after the first route read -2.453 ns at slow before and
+0.599 ns after its changes, but it saw the nets that it changed unrouted,
and the next route read -2.58 ns. A round on the calibrated wire model
reached +0.151 ns (the model reads the descriptor count's new cone about
1.4 ns faster than the extracted wires), and the route after it -1.217 ns.
The last round, on the extracted wires of that route, sized cells to
+0.127 ns; with the 24 upsized start cells that overlapped a neighbour
returned to their old size it read -0.746 ns, so they keep their new size
and move instead. After the last route the flow's final report reads:

.. code-block:: text

   final: slow setup 0.021 ns hold 0.205 ns
   final: fast setup 2.955 ns hold -0.000 ns

Sign-off of the ECO database
----------------------------

``make eco-signoff-run`` with ``signoff/dhp_eco.toml`` on the last database
did not pass. The first failures, from the sign-off log:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 6429 registers' next states differ from the synthesised netlist: u_core.u_link.stage_q[0]
   FAIL  slack        54 of 57 items passed
           fail hold/func/fast_1p32V_m40C: -0.0001 ns (at least 0), u_core.u_link.divider_q$_DFF_PN0_/Q to u_core.u_link.link_count_q[0]$_DFFE_PN0N_/D
   FAIL  frozen       4 of 7 items passed
           fail placement: 189 changes: _23245_ (was 2159.04 1054.62 MX, is 2164.32 1054.62 MX), ...
           fail clock_tree: 20 changes: clkbuf_3_6_0_u_core.clk_adc (... at 2261.28 400.68 R0, is ... at 2257.92 408.24 R0), ...
           fail listed: 1 frozen.except names that match no change: ANTENNA_12
   ERROR power        the workload test=peak fails on the final netlist: BENCH ERROR 19705.7 ns: link: lane 4 after the CRC is not K28.5

Of the rest, ``drc``, ``lvs``, ``routing``, ``antenna``, ``placement``,
``structure``, ``crossings``, ``grid``, ``macros``, ``electrical``,
``clocks``, ``corners``, ``parasitics``, ``sdc``, ``constrained``,
``exceptions``, ``bench`` and ``coverage`` pass. The equivalence check is
the one that matters. The transplant corrected
``stage_q[0]`` (a bit of the link's one-hot frame stage) with one cell whose
other input it chose by its value on 65,536 random patterns, and the function
is wrong in states that neither that set nor the independent check set hit.
On the final netlist the first read-back frame after training does not end
after its CRC, so every bench run fails there (own port-trace check on the
final netlist, and the same on the transplant's own database ``1_netlist``),
and the power and IR checks have no workload. The ECO's gate-level change is
therefore not signed off, and release 1.2 stays the signed-off release. The
fix is in the transplant, not in the RTL: each correction must be proved
before it is used (a SAT proof of the chosen cell's function, or the whole
cone where the proof fails), and the random patterns kept only for the
choice.

The other failures have causes that the next run can remove. The frozen
placement and clock-tree changes are cells that the repair rounds legalised
without locking them: the upsized start cells of the last setup round, which
the plan allows, and clock-tree cells whose placement status was not
``PLACED``, which it does not. ``ANTENNA_12`` is in the exception list,
although the frozen check does not count diodes. The hold miss of 0.1 ps is
an unchanged path of the link's beat counter, which the last setup round's
sizing moved.
