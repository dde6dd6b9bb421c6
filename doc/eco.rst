Waikato-DHP release 1.3 ECO plan
================================

Release 1.3 changes four reset behaviours of release 1.2 (Waikato-DHP
specification, Resets; Waikato-DHP interface, Resets and Memory BIST) as a
functional ECO on release 1.2's routed database. The committed RTL, flow and
locked bench stay release 1.2's, so ``make`` still rebuilds release 1.2. The
RTL and test changes are patches in ``eco/`` that ``make`` applies to a copy in
``build/eco/src``, and the gate-level change is a scripted stage on
``build/dhp/final.odb`` with its own sign-off configuration,
``signoff/dhp_eco.toml``.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Logic that changes
     - Registers
   * - commands under the BIST hold
     - ``dhp_mbist`` gives ``units_held`` and ``hold_starting``, ``dhp_core``
       forms ``bist_refusal`` and ``upload_lost``, ``dhp_cmd`` sends a refused
       row packet to its discard state, ``dhp_regs`` counts ``BIST_REFUSALS``
       and reads it beside the read multiplexer
     - new ``hold_delayed[1:0]``, ``bist_refusals[15:0]``; changed
       ``u_cmd.state_q``, ``u_regs.rb_data``
   * - link reset at a frame's end
     - ``dhp_link`` marks a frame's last beat until its last bit has left the
       lanes and counts it with the queued read-backs, at a link reset and
       when the BIST hold starts; ``dhp_frame`` counts its queue when the hold
       starts too
     - new ``last_beat_q``, ``last_beat_out_q``; changed
       ``u_regs.link_discards``
   * - first beats after a reset
     - ``dhp_link`` counts four idle beats after ``halt`` falls before a frame
       may start
     - new ``idle_beats_q[2:0]``; changed ``word_q``, ``stage_q``,
       ``byte_left_q``, ``fetch_left_q``, ``in_frame_q``, the read-back queue
       pointers, the CRC and the lanes' byte registers of ``dhp_link``, and
       the descriptor queue pointers of ``dhp_frame``
   * - a short ``bist_en`` pulse
     - ``dhp_mbist`` returns to ``IDLE`` after a stopped test and clears
       ``wait_count`` and ``bist_fail_map`` as a test starts
     - changed ``u_mbist.state``, ``wait_count``, ``bist_fail_map``

The patch is written for a small gate-level change. ``BIST_REFUSALS`` is a
register of its own, since a tenth element of the counter array would have
renamed every existing counter bit. It is read beside the read multiplexer,
which then stays as it is. The refusal of a row packet overrides only
``state_q``, after the command lane's case statement, so that the other
registers of ``dhp_cmd`` keep their next-state functions.

Deriving the gate-level change
------------------------------

``make eco-synth`` synthesizes the patched RTL three times in the flow's way:
with clock gates, which gives ``build/eco/synth.v`` for sign-off's ``equiv``,
and without clock gates, for both the patched and release 1.2's RTL, so that
every register's enable stays inside its next-state cone. Register names are
the same in all of them and in the database. The patched RTL's ungated
synthesis, whose cells the transplant copies, maps for delay (``ABC_AREA=0``)
rather than for area as the flow does: its cones go into gaps between kept
cells and get longer wires than the flow's, and in run r5 the
area-mapped copy of the ``LINK_DISCARDS`` adder and its saturation set the
worst setup path (+0.021 ns at slow).

``eco/transplant.py`` then works on release 1.2's final database:

1. It finds the registers whose next-state function changed by simulating
   both ungated netlists on the same 65,536 random patterns, with every
   register output, macro output and pad input a named random source. A
   register that the patterns find unchanged is proved unchanged (below).
   New registers are those that release 1.2 lacks.
2. For each changed register it takes the cheapest of three corrections. A
   clock gate whose registers all reach their new next state from their old
   D pins under the patched netlist's own enable gets that enable on all its
   copies. Otherwise one cell in front of the D pin (an OR, an AND or a hold
   on a condition) with the cone of its other input replaces the old
   function, when such a condition exists among the nets of the patched cone
   or as an OR or AND of two of its registers. Otherwise the whole cone of the
   patched netlist is copied in, cell for cell.
3. Every net of a copied cone whose function a net of the start database
   already computes is taken from there. Nets of rare or constant value,
   buffers, delay cells, clock nets and kept nets are never tapped.
4. Cells that fed the old D pins or old gate enables and now drive nothing
   are removed, back through their inputs.
5. The database's next state of every register, with clock gates read as
   enables and scan off, is compared with the patched netlist's on a second,
   independent set of 65,536 patterns, and the stage stops on any
   difference. Sign-off's ``equiv`` judges the result against
   ``build/eco/synth.v``.

The patterns only choose. Every choice taken from them is proved before it
is used: a register left as it was (its next state in release 1.2's and the
patched ungated netlist), a gate's new enable (each register behind the gate,
old D pin under the new enable, against its patched next state), a one-cell
correction (the old D function with the cell and its term, through the
register's clock gate, against the patched next state) and each net of the
start database that stands in for a net of the patched netlist. Each proof is
a combinational module over the leaves that states the equality, proved by
Yosys's ``sat -prove`` with a time limit of 60 s; proofs go in batches of 48,
and a batch that fails is proved one by one. A choice whose proof fails or is
not decided is dropped: the register takes its next cheapest correction, after
three refused corrections its whole cone, and a refused net is built from the
patched netlist's cells. The rounds repeat until every choice in use is
proved. In run r5 the transplant chose a one-cell correction
for ``u_link.stage_q[0]`` on patterns alone, and the choice was wrong in
states that neither pattern set reached; ``equiv`` failed on it, and the final
netlist failed the bench. With the proofs that correction is refused and the
register takes its cone. The proof modules and logs stay in
``build/eco/eco_proof_*``.

Placement, clock and scan
-------------------------

Each new cell is seeded at the mean place of the cells that drive its inputs
and take its output, and ``eco/place.tcl`` legalizes the new cells with every
start cell locked, with one free site on each side. Fill cells are removed
first and put back at the end, and no start cell moves here. The transplant
lists the start cells that stay (``build/eco/start_cells.txt``: every logic,
clock and pad cell of release 1.2 that it kept), and every later stage keeps
them where they are.

New registers go on the core clock tree as the tree's own leaves do. A
register joins an ungated leaf (``clock_leaf_*``) with fewer than eight sinks
whose buffer is within 150 um. Where none is, the transplant adds a leaf in
the tree's own form, an ``sg13g2_buf_1`` stage and an ``sg13g2_buf_8`` leaf
beside the nearest cluster buffer that has room. The own clock-skew check then
holds the core tree to 0.5 ns with the new leaves.

Each new register takes the asynchronous reset net of its nearest register on
the same reset and goes into a scan chain in front of its nearest core scan
flop, taking that flop's scan input and test enable. ``build/eco/scan_chains.json``
records the new chain order and lengths, and the scan checks flush every
chain with the new flops.

Routing and repair
------------------

Every signal and clock net is routed again on fresh global routes, as the
flow's own route stage does, so the frozen figure ``nets_rerouted`` counts
them all. The database carries release 1.2's global routes, and the global
router skips a net that has wires, so ``eco/route.tcl`` takes the guides and
wires off every net first. Routing the changed nets alone was tried first: on
the old guides about 220 shorts remained, and on fresh guides about 870 in the
first iterations, most of them new Metal2 wires against kept ones over the new
cells. After a repair round, a route of its changed nets alone stopped on kept
wires that the router read back as diagonal steps (DRT-1010), as release 1.2's
own ECO stage had found (run record r15).

Antenna repair in each route places its diodes with every placed cell
locked. It legalises the diodes it adds, and in run r5 it moved
166 start cells out of their way over the four routes.

Repair follows the first route in shift mode and in func mode at the slow,
typical and fast corners (``eco/repair.tcl``). It may size any cell and add
buffers. Legalisation moves only the cells that the ECO added; every start
cell is locked whatever its size, and a start cell that repair made wider
keeps its new size only where it overlaps no other start cell and no fixed
cell, and goes back to its old size otherwise. In run r5 the
last round let such cells move instead (23 of them), which the frozen check
counted. Repair sees the nets that it changes without wires, so its figures
are optimistic, and the new cone of the frame manager's descriptor count read
-2.58 ns at slow after the next route. Two setup rounds therefore follow, each
before a route of every net: one on the flow's calibrated wire model, where
rebuffering works, and a last one on the extracted wires. That last one
repairs setup with the slow corner alone loaded, and then hold in a round of
its own with the fast corner alone loaded and 0.08 ns to spare: with several
corners in one session a divided clock takes the slow corner's latency up to
its divider at the fast one too, and in run r5 a round with
both loaded read +0.054 ns of hold at fast, and sign-off -0.0001 ns after the
last route, on a path from the link's clock divider.

On extracted wires, repair estimates the nets that it adds or changes on the
calibrated wire model, and the extracted parasitics stand for every routed
net. Without that estimate such nets counted with no wire at all, and in a
trial the last setup round put an ``sg13g2_buf_1`` on a clock gate enable of
eight gates that read 1.14 ns once routed.

Each route on fresh global routes moved the worst slack by tenths of a
nanosecond: in run r6 the last setup round read +0.302 ns at
slow and the route after it -0.100 ns, and the hold round +0.080 ns at fast
and the route -0.004 ns. A last fix round therefore follows the last full
route (``9_route``): setup at slow with 0.3 ns to spare, hold at fast with
0.12 ns, and a route that keeps the global routes of every unchanged net,
gives the changed nets new ones and routes every net again in detail along
them (``ECO_ROUTE_SCOPE=guides``, written as ``9_eco``). No wire is kept:
the router cannot read back some of its own wires at the pins of macros and
pads (DRT-1010), and a trial that kept the unchanged nets' wires ended with
about 390,000 violations. The flow's own final stage and GDS script finish
the database.

Sign-off
--------

``make eco-signoff`` runs the sign-off command with ``signoff/dhp_eco.toml``
and every own check on ``build/eco``. The configuration has release 1.2's
limits, modes, corners and crossings, the patched RTL and bench through
``build/eco/design.json``, and a ``[frozen]`` table on release 1.2's final
database that keeps placement, the clock tree, ports, pins, pin order and
outline. ``signoff/dhp_eco_frozen.toml`` lists the cells that the ECO removes
and adds to the clock tree, written by the transplant and compared with its
new output before every sign-off run.

Tests
-----

Every behaviour has new cases in the top-level bench and in the unit bench of
the unit it touches. The locked bench has twelve runs already, so the cases go
into the runs whose subject they share, after their existing steps. They are
``eco/bench.patch`` and ``eco/unit.patch``, and each failed on release 1.2's
RTL before the RTL patch was applied (``runs/r15-release-1-3.rst`` gives the
lines).

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Top-level bench (run)
     - Unit benches
   * - commands under the BIST hold
     - triggers, fills and reads swept edge by edge across the start and the
       end of a hold, short row packets with their first word on each edge
       of either end, a row packet refused at word 20 and one whose opcode
       came during a hold, a frame through every row written, and the
       counter kept by soft resets and cleared by ``clear_counters`` and
       ``rst_n`` (``bist``); the register's address and clear (``registers``)
     - ``dhp_chip_tb`` (each command at each edge from H-4 to H+8),
       ``dhp_cmd_tb``, ``dhp_regs_tb``
   * - link reset at a frame's end
     - link resets at every offset from 46 cycles before to the edge at which
       a frame's last beat has left the lanes, with 0 to 4 read-backs queued,
       over ten passes that move the beat phase (``linkreset``)
     - ``dhp_link_tb`` (resets from T to T+40, with queued read-backs)
   * - first beats after a reset
     - a watch in the link monitor of every run that wants K28.5 and four
       idle beats after each reset, with a frame waiting at the end of a link
       reset (``resets``) and of a hold (``bist``)
     - ``dhp_link_tb``
   * - a short ``bist_en`` pulse
     - pulses of one and two cycles, a test stopped in the march and
       ``rst_n`` during a request, each followed by a whole test that must
       report done and pass (``bist``)
     - ``dhp_mbist_tb``, ``dhp_chip_tb``

CI runs the patched copy's model tests, unit benches and the bench, coverage
and mutants of ``signoff/dhp_eco.toml`` (``make eco-model-test eco-unit
eco-bench``).

Estimate
--------

A trial of the stages on release 1.2's database gave the figures below. The
release run's figures are in its run record.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - registers changed, new
     - 183, 23
   * - cells added, removed
     - about 800, about 180 (about 700 and 180 with the area-mapped copy)
   * - nets changed
     - about 1,200 before repair
