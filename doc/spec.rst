Waikato-DHP specification
=========================

Waikato-DHP is the data handling chip of a pixel-detector module. It reads one
ADC companion chip that digitizes 256 sensor channels per rolling-shutter row,
subtracts a pedestal from every pixel, removes each row's common mode, keeps
the pixels above threshold in a hit ring of about two frames, and sends the
frames that a trigger asks for over six 8b/10b links. Configuration, pedestal
uploads and triggers arrive on one command lane. A module carries four chips.
The chip is built in IHP SG13G2 with a 120 MHz core clock. What is seen at the
pins is in the interface document (Waikato-DHP interface). This document is the
plan: the rates and sizes behind it, the units and their boundaries, the
clocking and the resets. The floorplan and power grid are derived in the
floorplan document (Waikato-DHP floorplan).

Rates and the row slot
----------------------

The ADC sends eight pixels per 20 ns cycle, four on each edge, so it delivers
400 Mpixel/s and a 256-pixel row in 32 cycles (640 ns). At 8.333 ns that is
76.8 core cycles. We size the chip for one row every 76 core cycles (633 ns),
which leaves 0.8 cycles of margin a row at the nominal ADC rate. To make the
76-cycle case a timed one, ``clk_adc`` is constrained at 19.75 ns, where a row
takes 632 ns or 75.8 core cycles, and the rate run drives the ADC at that
period.

The core takes four pixels a cycle, so a row occupies the ingest path for 64 of
its 76 cycles. The receiver's FIFO is written at most once per ADC cycle
(50.6 M words/s at 19.75 ns) and read at most once every two core cycles
(60 M words/s), so it drains faster than it fills and eight words absorb the
synchronizer latency and the clock phase. A frame is 64 rows, 16,384 pixels,
and takes 41.0 us at 20 ns.

Common-mode latency
-------------------

The median of row ``n`` must be ready no more than 48 cycles after the row's
last word is written to the row buffer. In that time the coarse search ranks
the finished histogram, the fine pass reads the 32 words of the row on port B
of the row buffer (one a cycle, three cycles of read latency) and counts the
values inside the median's coarse bin, and the fine search gives the exact
value. The 32 reads take 32 of the 48 cycles, so the searches, the read
latency and the registers share 16. The measured split is in the common-mode
unit's section below. An assertion in the RTL checks the bound on every row in
every bench run.

The second pass reads the same 32 words again in the port-B cycles that the
fine pass leaves free. Per 76-cycle slot the row buffer sees 32 writes on port
A and 64 reads on port B. The fine pass always has priority, because a second
pass that took the port first would delay each median by a few cycles a row,
and the delay would grow without bound at full rate.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Size
     - Derivation
   * - pedestal table
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 16,384 pedestals
     - 256 channels by 64 rows; bank ``row[5:4]``, word ``{row[3:0], column[7:3]}``, eight pedestals a word
   * - row buffer
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8 rows of 32 words
     - a row's second pass ends about 110 cycles after its last word, so at most three rows are in flight
   * - hit ring
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 words
     - a row at the hit limit of 12 is 1 + 3 words, a frame 256 words, so the ring holds two frames
   * - triggered-frame FIFO
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 words
     - two frames at the hit limit
   * - receiver FIFO
     - flip-flops
     - 8 words
     - 64 data bits, column and markers

The hit limit of 12 follows from the links. Six lanes at 60 Mb/s carry
288 Mb/s of payload. A frame at the hit limit is an 8-byte header, 256 words
and a 2-byte CRC, 2,058 bytes, which with its start beat is 344 beats of
20 core cycles, 57.3 us. A frame of data arrives every 41.0 us, so saturated
links drain one triggered frame for every 1.40 frames of data. The peak
workload therefore paces its triggers by the frames that it sees on the links.

Every macro's read access at the slow corner (5.3 ns for 256x32, 6.7 ns for
512x32 and 512x64, of the 8.333 ns period) leaves no room for logic, so the
wrappers register all macro inputs and register ``DOUT`` with nothing in front.

``COARSE_BINS`` sets the histogram's size (16 to 64 bins, 32 planned). It moves
the cell count and leaves the throughput alone. Its value is set at the first
synthesis to come nearest 31,000 cells as placed, and the run record says which
value was taken.

The RTL was frozen at commit ``f73e42e`` with ``COARSE_BINS`` at 16. Its size
is 28,640 logic cells as synthesized and about 43,700 cells as placed (run
``s3``), well above the 31,000 that were planned, because every flop carries a
reset and a scan twin and the repair and clock buffers come on top. That is
the design's size. It is neither padded nor cut to meet the plan. The outline
was fixed at freeze from the south pad pitch and 52% utilization: a die of
4240.00 x 1810.62 um (7,677,100 um2). Changes after the freeze each name the
report, review or failing test that asked for them in their commit message.
Release 1.3's four reset behaviours were made first as an ECO on release 1.2's
routed database. From release 2.0 they are in the RTL (commit ``140bf16``),
and the chip is built from it like any other release.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk_core``
     - pad ``core_clk``
     - 8.333 ns; 40 ns in scan shift
     - every unit but the capture side of the receiver
   * - ``clk_adc``
     - pad ``adc_clk`` through ``u_adc_clk_mux``
     - 19.75 ns as constrained, asynchronous to ``clk_core``
     - DDR capture and the write side of the receiver FIFO, both edges
   * - ``clk_link``
     - divide-by-2 of ``clk_core`` in ``dhp_link``, generated on the link clock mux
     - 16.667 ns
     - the six serializers and the BIST status flops
   * - ``clk_link_out``
     - generated on port ``lnk_clk``
     - 16.667 ns
     - forwarded link clock

In test mode both muxes select ``clk_core``, so all six scan chains shift on
one clock. The receiver's DDR capture sits at the middle of the south edge,
next to the ``adc_clk`` pad, to keep its tree small. The link's output flops
sit next to the north pads and the forwarded clock leaves through a matching
output pad, so data and clock share their pad delay.

Clock gating
~~~~~~~~~~~~

Registers of ``clk_core`` that load only under an enable sit behind a clock
gate (``sg13g2_slgcp_1``) that passes the clock in exactly the cycles where
the enable is true, so a register behind a gate holds its value in the other
cycles just as it would with its enable multiplexer. Synthesis makes one gate
for each enable that eight or more registers share (138 enables, 3,665 of the
6,406 flops), and the clock tree copies it next to each group of up to eight
of its registers. Registers that load in every cycle, registers of
``clk_adc`` and ``clk_link``, synchronizers and enables of fewer than eight
registers stay free. The gates' test enable is ``scan_en``, so every
register shifts in scan, while in capture and in BIST each gate follows its
own enable. Gating is not visible at the ports or in any register read.

.. list-table:: Registers behind a gate, by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Enables
     - Typical enables
   * - ``u_cm``
     - 1,971
     - 1,600
     - 51
     - a pixel or hit stage holding data (``px_valid_q``, ``s1_valid``), a histogram bin update, queue push
   * - ``u_frame``
     - 1,222
     - 723
     - 37
     - frame start, trigger queue push, frame index update
   * - ``u_link``
     - 524
     - 417
     - 11
     - symbol load at a beat, read-back push
   * - ``u_cmd``
     - 335
     - 297
     - 15
     - a decoded symbol, a pedestal word or a register write
   * - ``u_ped``
     - 1,193
     - 299
     - 6
     - a pedestal word taken from a bank, an upload write
   * - ``u_regs``
     - 220
     - 200
     - 13
     - a configuration register write, a counter pulse
   * - ``u_rx``
     - 869
     - 110
     - 3
     - a word leaving the receiver FIFO
   * - ``u_mbist``
     - 67
     - 19
     - 2
     - BIST address and pattern steps

The core-to-link handoff is synchronous. The link's core side holds the six
10-bit symbols for twenty core cycles and the serializers load them at a
symbol boundary that the core side knows from its own phase counter.

Crossings between clk_core and clk_link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_link`` is the output of the divider flop ``divider_q``, so a rising
edge of ``clk_link`` follows every core edge at which ``divider_q`` is low,
and none follows the core edges at which it is high. Static timing checks
every path from ``clk_core`` to ``clk_link`` for hold and removal at the
coincident edge, so in the layout a link flop takes, at that edge, the value
that the core flop held before it. A zero-delay simulation updates the
divider and the core flops in one time step, and there a link flop could take
the new value one ``lnk_clk`` period early. We therefore launch every value
that crosses at a core edge that no link edge follows (``divider_q`` high
before the edge), so that the link flops see it for a whole core cycle before
they sample it, in simulation as in the layout. The assertion of ``rst_n``
is the only exception. The table lists every crossing. The unit benches of
``dhp_link`` and ``dhp_chip`` check the launching edges, what the link flops
take, and that ``lnk_data`` never changes at a core edge that no link edge
follows, outside test mode.

.. list-table::
   :header-rows: 1

   * - Launching register
     - Captured by
     - Core edges at which it changes
     - How it is met
   * - ``u_link.load_q``
     - the load enable of ``shift_q`` in each ``u_lane``
     - without a link edge
     - loads only while ``divider_q`` is high, and ``rst_func_n`` does not reach it
   * - ``u_lane.symbol_q`` (six)
     - ``u_lane.shift_q``
     - without a link edge
     - loads when ``encode_q`` is high, at the edge after a handoff, and a handoff edge has a link edge. ``rst_func_n`` does not reach it
   * - ``u_link.stop_q``
     - ``u_link.stop_link_q``, which forces the six lanes low
     - without a link edge
     - changes only while ``divider_q`` is high
   * - ``u_link.hold_q``, clearing
     - release of ``u_rst_link`` (recovery and removal)
     - without a link edge
     - clears only while ``divider_q`` is high
   * - ``u_link.hold_q``, setting
     - asynchronous clear of ``u_rst_link``, and through it ``shift_q``
     - without a link edge, one core cycle after the link edge that sets ``stop_link_q``
     - the clear drives the lanes low while ``stop_link_q`` already does, so it is never seen at the pads
   * - ``u_mbist.bist_hold`` (``bist_active``)
     - ``u_link.active_core_q``, then ``active_q`` on ``clk_link``
     - any, into the core copy
     - the core copy loads only while ``divider_q`` is high
   * - ``u_mbist.bist_done``
     - ``u_link.done_core_q``, then ``done_q``
     - any, into the core copy
     - as ``bist_active``
   * - ``u_mbist.bist_fail_map`` (``bist_fail``, its OR)
     - ``u_link.fail_core_q``, then ``fail_q``
     - any, into the core copy
     - as ``bist_active``
   * - ``u_rst_link`` (``rst_link_n``), on ``clk_link``
     - ``u_ready_sync`` on ``clk_core``
     - launched by a link edge, first taken at the next core edge
     - a link flop changes after the core edge that makes its clock edge, so the core side first samples it one edge later in simulation as in the layout, and the two flops of ``u_ready_sync`` add margin

The other link flops (``shift_q``, ``stop_link_q``, ``done_q``, ``fail_q``,
``active_q``) drive only the ``lnk_data`` pads. ``stop_q``, ``hold_q``,
``load_q`` and the six ``symbol_q`` are reset by ``rst_divider_n`` and not by
``rst_func_n``, because the BIST hold asserts ``rst_func_n`` at H, which can be
an edge with a link edge. ``rst_n`` reaches ``u_rst_divider``,
``u_rst_link`` and ``u_rst_status`` from the pin and is synchronized in each
of them. In test mode ``clk_link`` is ``clk_core`` and nothing crosses.
Release 2.0 launched the clearing of ``hold_q`` and the three status bits at
any core edge. In a zero-delay simulation its serializers could then leave
reset one ``lnk_clk`` period before the layout's, and its status flops take
the new status one period early (BIST hold). Release 2.0 also set ``hold_q``
at any core edge, and through ``rst_func_n`` right after H, and the lanes went
low only through the asynchronous clear of the serializers. That path takes
about 5 ns after the core edge at the fast corner and 12.8 to 13.5 ns at the
slow one in a simulation with routed delays, so the first core edge that saw
the lanes low differed by corner at four of the seven hold starts simulated. The lanes now
stop at a stated ``lnk_clk`` edge (Link reset, BIST hold).

Resets
------

Every flop that holds state has an asynchronous reset from one of six reset
synchronizers (``dhp_reset_sync``). A synchronizer asserts its output as soon
as one of its sources asserts, and releases it at the second rising edge of
its own clock after the last source releases. In test mode each passes
``rst_n`` straight through and the other sources are masked, so shifted data
never resets a flop. Edge counts below that cross a synchronizer from an
asynchronous event can be one edge longer, when the event lands close to the
sampling edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer and clock
     - Sources
     - Reaches
   * - ``rst_core_n``
     - ``u_rst_core``, ``clk_core``
     - ``rst_n``
     - command lane, registers, BIST controller, the ``bist_en`` synchronizer, the SRAM wrappers' input registers
   * - ``rst_func_n``
     - ``u_rst_func``, ``clk_core``
     - ``rst_n``, ``bist_hold``
     - core side of the receiver, pedestal unit, common-mode unit, frame manager (all but the SRAM wrappers' input registers), core side of the link
   * - ``adc_rst_n``
     - ``u_rx.u_rst_adc``, ``clk_adc``
     - ``rst_n``, ``adc_reset_req``, ``bist_hold``
     - DDR capture, word assembly, FIFO write pointer and the synchronizer of the read pointer
   * - ``rst_divider_n``
     - ``u_link.u_rst_divider``, ``clk_core``
     - ``rst_n``
     - the divider that makes ``clk_link``, the core copies of the BIST status, ``stop_q``, ``hold_q``, ``load_q`` and the six ``symbol_q``
   * - ``rst_link_n``
     - ``u_link.u_rst_link``, ``clk_link``
     - ``rst_n``, ``hold_q`` (``link_reset``, ``bist_hold`` or ``rst_func_n``, registered)
     - the six serializers
   * - ``rst_status_n``
     - ``u_link.u_rst_status``, ``clk_link``
     - ``rst_n``
     - the BIST status flops and ``stop_link_q`` at the link pads

A few registers have no reset. The receiver FIFO's storage is never read
before it is written. The wrappers' BIST input registers take the controller's
cleared bus, and their read data registers the macro outputs, at the next core
edge, while the units that use them are still held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - every flop with a reset in the three domains, among them both soft-reset bits and the BIST result
     - the contents of the ten macros, so the pedestal table
     - 100 ns
   * - ``CONTROL.rx_reset``
     - the whole ADC domain and the receiver FIFO's read pointer, after closing the open row and frame
     - the frame numbering, every unit behind the receiver, registers and counters
     - one core cycle
   * - ``CONTROL.link_reset``
     - the FIFO pointers, descriptor queue and copy of ``dhp_frame``, and the framer, read-back queue, idle-beat count, running disparity and serializers of ``dhp_link``, after counting in ``LINK_DISCARDS`` every frame and read-back request that it stops
     - the trigger queue and trigger numbering, the hit ring and its index, the link clock and beat counter, the units before the frame manager, registers and counters
     - two core cycles
   * - BIST hold
     - everything on ``rst_func_n``, ``adc_rst_n`` and ``rst_link_n``, among it the ring index, the trigger queue, the FIFO pointers, descriptor queue and copy, the read-back queue, the frame and trigger numbering, a fill in progress, a word in the upload buffer and ``LAST_MEDIAN``, after counting in ``LINK_DISCARDS`` every frame and read-back request that it stops (BIST hold)
     - registers and counters (``BIST_REFUSALS`` among them), the command lane and its training, the BIST controller and its result until the next test starts, the link clock
     - four core cycles, set by the controller

What the pins show during each reset, and when they take the first transfer after it,
is in the interface document (Waikato-DHP interface, Resets).

Chip reset
~~~~~~~~~~

No reset acts on the core domain alone. ``rst_n`` clears all three domains
at once and the synchronizers release them in turn. The core domain leaves
reset at the second rising edge of ``clk_core`` after ``rst_n`` rises, and
the divider starts at the third, so ``clk_link`` is low until then. The ADC
domain leaves reset at the second rising edge of ``adc_clk`` after ``rst_n``
rises. ``hold_q`` falls at the fourth core edge, the first after the core
domain's release that no ``clk_link`` edge follows, and the serializers leave
reset at the second rising edge of ``clk_link`` after that (the seventh core
edge).

Two handshakes make the release order safe for any phase of the clocks. The
receiver's core side waits in its ``WAKE`` state until the ADC side's alive
flag, set at the first ``adc_clk`` edge out of reset, has crossed a two-flop
synchronizer. The link's core side keeps its framer stopped (``halt``) until
the release of the serializers has come back through the two flops of
``u_ready_sync``. The command lane trains for 1,536 cycles after its release.

While ``rst_n`` is low nothing waits for a clock. In the functional modes the
pin reaches only the synchronizers, within the 6 ns to which the constraints
bound it. Each of them clears at once and then holds its domain for two more
edges of its own clock, and the handshakes order the releases. The logic therefore needs
``rst_n`` low only for as long as a synchronizer flop takes to clear, and no
clock has to run. The 100 ns minimum is margin over that and over the input
pad. If ``adc_clk`` is stopped when ``rst_n`` rises, the receiver stays in
``WAKE`` until it runs.

Receiver reset
~~~~~~~~~~~~~~

``CONTROL.rx_reset`` is a register bit in the core domain. The receiver's
core side runs the sequence below whenever it sees the bit in ``RUN`` or
``WAKE``, and completes it whatever the length of the bit.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Action
   * - ``FLUSH``
     - at the core edge after the bit rises
     - ``adc_reset_req`` rises, which resets the ADC side at once and clears its alive flag. The core side stops reading the FIFO, so the words in it are dropped. It sends the open row's end with the bad flag and then the open frame's end, with the short flag unless the frame already has 64 rows, each as soon as ``dhp_ped`` takes an event.
   * - ``HOLD``
     - at the edge after nothing is open
     - The read pointer is held at 0 until the alive flag has fallen through its synchronizer and the bit is 0.
   * - ``WAKE``
     - at the edge after both
     - ``adc_reset_req`` falls. The ADC side leaves reset at the second rising edge of ``adc_clk``, and sets its alive flag at the next one with its write pointer at 0.
   * - ``RUN``
     - at the third core edge after the alive flag rises
     - The core side reads the FIFO again. It drops rows until a frame marker opens a frame.

``STATUS.rx_in_reset`` is 1 in every state but ``RUN``. The ADC side is held
through ``FLUSH`` and ``HOLD`` however short the bit is, so both FIFO pointers
restart together and the core side never reads a FIFO whose write side is
being cleared. One core cycle of the bit is therefore enough. A longer bit
keeps the sequence in ``HOLD``. The command lane cannot set and clear the
bit less than one write packet apart (180 core cycles).

The alive flag clears asynchronously with the ADC side, so the sequence
reaches ``WAKE`` even while ``adc_clk`` is stopped, and the receiver then waits
there until the clock runs again. The frame number is not reset, so the next
frame continues the count. A bit that is set again in ``FLUSH`` or ``HOLD``
joins the running sequence, and one that is set in ``WAKE`` starts it again.

Link reset
~~~~~~~~~~

``CONTROL.link_reset`` reaches ``dhp_frame`` and ``dhp_link`` as a level. In
every cycle in which it is 1, ``dhp_frame`` clears the pointers of the
triggered-frame FIFO, the descriptor queue and the copy in progress, and the
copy engine returns to idle with the trigger that it was looking up still
queued. ``dhp_link`` stops its framer, clears the read-back queue and resets
the running disparity of every lane. We call L the edge at which the bit
rises, so L+1 is the first edge that takes it.

The lanes stop at a ``lnk_clk`` edge. ``stop_q`` sets at the first core edge
from L+1 on that no link edge follows, and ``stop_link_q`` takes it at the
next link edge, from which the select drives every lane low. That is L+2 when
a link edge follows L, and L+3 when none does. ``hold_q`` sets one core edge
later (L+3 or L+4) and resets the serializers, whose asynchronous clear
reaches the pads only while they are already forced low. For example, when a
link edge follows L, ``stop_q`` sets at L+1, the lanes are low from the
``lnk_clk`` edge at L+2 and the serializers are cleared from L+3 on. A bit
that has fallen before ``hold_q`` sets still sets it for two core cycles, and
``stop_q`` stays high until ``hold_q`` falls, so even the two-cycle minimum
clears the serializers behind the forced-low lanes.

In the first cycle of the reset (the cycle after L) ``dhp_frame`` gives
``discard_count`` and ``dhp_link`` gives ``frame_cut``, which count what the
reset stops (Counter pulses). ``frame_cut`` is the sum ``in_frame_q +
(last_beat_q || last_beat_out_q) + rb_count_q``. ``in_frame_q`` covers a frame
up to the handoff T (end of phase 7) at which its last beat goes to the
encoders. ``last_beat_q`` is set at T and cleared at the next handoff (T+20),
and ``last_beat_out_q`` copies it at every end of phase 16 (T+9 and T+29), so
the middle term stays high in the cycles after T up to T+28. The beat's
symbols load into the serializers at T+12 and their last bit is launched at
T+30 and sampled at T+32. T is an edge with a link edge, so L = T+28 stops
the lanes at T+30 and cuts the frame, and L = T+29 stops them at T+32, after
the sample. The frame is therefore counted when, and only when, L is T+28 or
earlier (Waikato-DHP interface, Resets).

The two frame terms are added because the next frame, data or read-back, can
start at T+20 while the tail of the last one is still on its way to the
lanes. A reset from T+20 to T+28 then cuts both, and ``in_frame_q`` and
``last_beat_out_q`` count one each. For a single frame the two terms are
never both 1, since ``in_frame_q`` falls at the T at which ``last_beat_q``
rises.

``rb_count_q`` adds every request still in the read-back queue, pushed at L or
earlier and not popped. A request popped at L has started its frame and
counts as that frame, and one whose ``rb_valid`` is high in the cycle after L
is dropped with ``rb_drop`` as before. Both units form the same counts in the
cycle before the BIST hold starts (BIST hold). Release 1.2 counted
``in_frame_q`` alone, so a frame reset in the 31 cycles after its last
handoff, and the queued requests, were lost without a count.

When the bit falls, ``hold_q`` falls at the next core edge that no
``clk_link`` edge follows, which is the first or second edge after the bit
(Crossings between clk_core and clk_link). The serializers leave reset at the
second rising edge of ``clk_link`` after that, and the release comes back
through ``u_ready_sync``. ``halt`` falls 7 or 8 core edges after
the bit. The divider and the beat counter are not reset, so beats keep their
phase through the reset.

A receiver takes its lane alignment after four K28.5 in a row, so the link
sends at least four idle beats before its first frame. ``idle_beats_q`` (3 bits) is
cleared while ``halt`` is high and counts the handoffs at which ``halt`` is
low, stopping at 4. ``start_readback`` and ``desc_ready`` also need
``frame_allowed``, which is ``idle_beats_q[2]``. The beats handed at the first
four handoffs after ``halt`` falls are therefore idle beats, and the earliest
start beat is handed at the fifth, a read-back frame first. ``rst_n``,
``CONTROL.link_reset`` and the BIST hold all end through ``halt``, so the rule
holds after each of them. ``STATUS.link_in_reset`` still falls with ``halt``,
and read requests from then on are queued and wait. A beat handed while
``halt`` was still high but encoded after it fell can put a fifth idle beat on
the lanes, which the rule allows. Release 1.2 started whatever waited at the
first beat boundary without ``halt``.

The bit must stay at 1 for two core cycles. With one, ``halt`` would drop for
one cycle before the reset of the serializers had come back through
``u_ready_sync``. The command lane gives at least one write packet.

BIST hold
~~~~~~~~~

``bist_en`` crosses ``u_bist_sync`` into ``bist_req``, and ``bist_hold``
rises at the next core edge. Its next-state term ``hold_next`` is high while
``bist_req`` is high or the controller is in a state other than ``IDLE`` and
``FINISHED``, so the hold lasts until the controller has finished the tail of
its test. The functional units leave reset at the second core edge after
``bist_hold`` falls, the ADC side at the second rising edge of ``adc_clk``,
and the serializers as after a link reset.

Only a whole test uses up the run of an ``rst_n``. ``done_run`` is set by the
port B read of the last word with ``bist_req`` high, and only then does
``TAIL_GUARD`` go to ``FINISHED``, where the controller sets ``bist_done`` and
stays until ``rst_n``. A test stopped earlier goes back to ``IDLE``, from
``HOLD`` if ``bist_req`` falls there and otherwise from ``TAIL_GUARD`` after
its guard cycles. A stopped test holds the units for the same hold and guard
cycles as a whole one. The compare pipeline
drains in the tail, and ``bist_fail_map`` keeps the faults found before the
stop. When ``IDLE`` sees ``bist_req`` high it clears ``bist_fail_map`` and
``wait_count`` as it enters ``HOLD``. The second clear is needed because a test
stopped in ``HOLD`` or ``GAP`` leaves ``wait_count`` non-zero, and the next
test would then leave ``HOLD`` early and raise ``BIST_EN`` sooner than a first
test does. A ``bist_en`` pulse that the synchronizer catches for one cycle
holds the units for four core cycles and leaves the controller in ``IDLE``.

A trigger, fill, read-back or pedestal word is taken by its unit at the edge
R that ends its pulse (``trig_valid``, ``ped_fill_start``, ``rb_valid`` or
``ped_wr_valid``). With H the edge at which ``bist_hold`` rises and F the edge
at which it falls, the units on ``rst_func_n`` are reset from just after H and
``u_rst_func`` releases them at F+2. A pulse whose R lies from H to F+2 is
therefore lost, at H because the input is cleared right after it is taken.
``units_held`` in ``dhp_mbist`` marks these cycles, so one window serves
all four commands. In the cycle before R it is ``hold_next || bist_hold ||
hold_delayed[0] || hold_delayed[1]``, that is ``bist_hold`` after R, R-1, R-2
and R-3, where ``hold_delayed`` holds ``bist_hold`` one and two cycles back.
``dhp_core`` forms the counter pulse ``bist_refusal`` for ``BIST_REFUSALS`` as
``units_held && (trig_valid || ped_fill_start || rb_valid || ped_wr_valid) ||
upload_lost``. Packets act one at a time, so at most one of these is high in a
cycle (assertion ``one_refusal``) and one increment is enough.

A pedestal word can also meet the hold in the one-word upload buffer of
``dhp_ped``. A word taken at H-1, or at H-2 when a pixel read of its bank made
it wait a cycle, would reach the wrapper's input registers at H, which go
idle at that edge instead (Registers that the hold does not clear).
``dhp_ped`` brings out ``upload_pending`` for this, and ``upload_lost``
(``upload_pending && hold_starting && !units_reset``, where ``hold_starting``
is ``hold_next && !bist_hold``) counts such a word at H. An upload
waits at most one cycle, because a row packet is refused while a fill is busy
and a fill cannot start inside a row packet. ``dhp_cmd`` forms ``row_refused``
as ``ped_wr_valid && units_held || upload_lost`` and goes to ``STATE_DISCARD``
at the edge at which the refusal is counted. The rest of the packet is then
ignored as after a packet error, without a ``cmd_error`` pulse. Words come
eight symbols apart, so a refusal never meets a decoded symbol (assertion
``refusal_between_symbols``). Register writes are not held and act as before.
The windows in packet terms are in the interface document (Waikato-DHP
interface, Resets).

The hold also stops the frame manager and the link, and counts what they lose
as a link reset does. In the cycle before H, in which ``hold_starting`` is
high, ``dhp_frame`` gives ``discard_count`` (``dq_count + copy_active``) and
``dhp_link`` gives ``frame_cut`` as in the first cycle of a link reset (Link
reset), and the sum reaches ``LINK_DISCARDS`` at H. ``stop_q`` takes
``hold_starting`` at H when no link edge follows H, and ``bist_hold`` at H+1
otherwise, so the lanes are forced low from the first ``lnk_clk`` edge after
H, and the hold cuts and counts a frame exactly as a link reset with L at H-1
would. A frame is counted when H is T+29 or earlier, and is whole from T+30.
``units_reset`` stops the serializer loads from the first core edge after H,
so the symbol on the lanes at H runs on until the stop. A read whose
read-back reaches ``dhp_link`` at H is refused, and when the queue is full or
the link is halted the ``rb_drop`` flop takes it at H as well. ``dhp_regs``
sees that flop through ``units_reset`` from H+1, so the read is counted once,
in ``BIST_REFUSALS``. What the hold still clears without a count is every
trigger in the trigger queue, the one being looked up among them, a fill in
progress, the ring index, so the frames in the hit ring can no longer be
found, the row and frame that the receiver has open, and the counter pulses
that the receiver and the frame manager raised at H.

Registers that the hold does not clear
''''''''''''''''''''''''''''''''''''''

The hold clears the units on ``rst_func_n`` through ``u_rst_func`` and a
buffer tree to about 4,000 flops, so the clear reaches the last of them
several nanoseconds after H, at the slow corner more than a core period after
it. The registers on ``rst_core_n`` and ``rst_divider_n`` and the macros
sample the units at H+1, so none of them may depend on when the clear
arrives. ``units_reset`` in ``dhp_mbist`` loads with ``bist_hold`` at H and
falls at F+2, when ``u_rst_func`` releases the units, so in a zero-delay
simulation it is high exactly while ``rst_func_n`` is low (assertion
``units_reset_window`` in ``dhp_core``). Two cases differ with delays, and
neither reaches a register. When ``bist_hold`` rises again at F+2,
``u_rst_func`` releases and is cleared again a few nanoseconds later, while
``units_reset`` stays high throughout. When ``rst_n`` rises close to a core
edge, ``u_rst_core`` and ``u_rst_func`` can resolve one edge apart, and the
assertion can fire in a timed simulation. While ``units_reset`` is high the
units' reset values take the place of their outputs:

- ``dhp_core`` gives ``dhp_regs`` and ``dhp_cmd`` ``fill_busy`` and
  ``in_frame`` at 0, ``rx_in_reset`` and ``link_in_reset`` at 1,
  ``LAST_MEDIAN`` at 0, and no counter pulse, discard count, ``rb_drop`` or
  ``upload_lost``.
- ``dhp_link`` holds ``load_q``, the lanes' ``symbol_q`` and ``stop_q``,
  whose terms ``sending_q``, ``encode_q`` and ``!rst_n`` come from the units.
- The SRAM wrappers' input registers are on ``rst_core_n``. While
  ``macro_idle`` (``hold_starting || units_reset``) is high their enables
  load 0 and their address and data hold, so the macros are idle from H on
  and never see the clear. Address and data need no value then, since a
  macro ignores them while its enables are low, and holding them costs a
  clock gate per register group where clearing them cost a gate on every
  bit.

At zero delay these are the values that the clear itself gives, so the pins
behave as before. The shortest hold, from a ``bist_en`` pulse that the
synchronizer catches for one cycle, has F at H+2, so ``units_reset`` covers
every capture from H+1 to H+4, and the clear must have settled everywhere for
the capture at H+5. ``make check-async-clear`` times every path that a
clocked register starts through a clear, with OpenSTA's preset and clear arcs
on. For the hold it times the paths as built against H+5 and for hold at H,
then holds ``units_reset`` at 1, which the assertion justifies, and fails on
any endpoint that still depends on the clear's arrival and misses setup at
slow or hold at fast (Test simulations on the final netlist, Asynchronous
clears).

The lanes follow the hold as below, counted in core edges from H and F. A
link edge follows H (or F) when ``divider_q`` is low before it, so the counts
differ by one between the two divider phases. The table gives the core edge
whose rising edge of ``lnk_clk`` makes the change, with the change on
``lnk_data`` just after it.

.. list-table::
   :header-rows: 1

   * - Event on the lanes
     - Link edge follows H or F
     - No link edge follows
     - Cause
   * - all six lanes low
     - H+2
     - H+1
     - ``stop_link_q`` takes ``stop_q``. ``hold_q`` follows one core edge later (H+3 or H+2) and clears the serializers behind it
   * - lanes 0 and 1 show done and fail
     - H+2
     - H+3
     - ``active_core_q`` loads at the first edge without a link edge, and ``active_q`` takes it at the next
   * - lanes 0 and 1 low again
     - F+2
     - F+3
     - as above, with ``bist_hold`` falling
   * - ``hold_q`` falls
     - F+3
     - F+4
     - ``u_rst_func`` releases the link's core side at F+2
   * - serializers leave reset
     - F+6
     - F+7
     - ``u_rst_link``, two link edges
   * - first idle symbol loaded, its bit ``a`` on the lanes
     - F+22 (the eleventh rising edge of ``lnk_clk`` after F)
     - F+41 (the twenty-first)
     - ``link_count_q`` restarts at F+2. ``halt`` falls at F+9 or F+10, before the handoff at F+10 in the first case and after the one at F+9 in the second, so the first encoded beat is one beat later there

Done and fail are 0 in a test that has not finished, so in a first test every
lane stays low from the stop at H+1 or H+2 to the first idle symbol.

Overlapping resets
~~~~~~~~~~~~~~~~~~

``rst_n`` overrides every other reset. It clears both soft-reset bits and the
BIST state, and if ``bist_en`` is still high when the core domain is released
the test runs again. A write that sets both soft-reset bits starts both
sequences, which run independently and end on their own schedules. A unit
under a soft reset and the BIST hold at once leaves reset only when both have
ended. When the first cycle of a link reset is also the cycle before H, the
link side is counted once, and a link reset that rises during the hold counts
nothing, since the hold has already counted and cleared that side. The
receiver comes out of the BIST hold in ``WAKE``, goes straight through
``FLUSH`` and ``HOLD`` if its bit is still set, and waits there for the
bit. The link keeps ``hold_q`` while either is high. Test mode masks both
soft resets and the BIST hold.

Unit boundaries
---------------

All signals below are in the ``clk_core`` domain unless stated. A pulse is high
for one cycle. Widths are fixed; ``COARSE_BINS`` changes only the inside of
``dhp_cm_hist`` and ``dhp_cm_median``.

Receiver to pedestal unit
~~~~~~~~~~~~~~~~~~~~~~~~~

``dhp_rx`` delivers an ordered stream of events with a valid and ready
handshake. An event stays on the bus until ``rx_ready`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_valid``
     - 1
     - an event is present
   * - ``rx_ready``
     - 1
     - from ``dhp_ped``: the event is taken this cycle
   * - ``rx_kind``
     - 2
     - 0 word, 1 row end, 2 frame start, 3 frame end
   * - ``rx_row``
     - 6
     - row index in the frame
   * - ``rx_col``
     - 5
     - word index in the row (word events)
   * - ``rx_data``
     - 64
     - eight pixels, pixel ``k`` in bits ``8k+7:8k`` (word events)
   * - ``rx_flag``
     - 1
     - row end: bad length; frame end: short frame
   * - ``rx_frame``
     - 16
     - frame number, valid on every event of the frame

``rx_data`` follows the FIFO's head word whenever one is present and the
event register is free, so outside word events it carries no meaning.

Within a frame the stream is: frame start, then for each row its words in
column order followed by one row end, then frame end after the 64th row end or
when the frame is closed early. A short row has fewer than 32 words before its
row end, a long row has 32 (the extra words are not passed on) and a bad flag.
A receiver reset closes the open row and frame with flagged events (Resets,
Receiver reset). ``dhp_ped`` takes an event in any cycle but the one after a
word, so words come at least two cycles apart.

Pedestal unit to common-mode unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dhp_ped`` delivers four corrected pixels a cycle with no back-pressure. The
two halves of a word arrive in consecutive cycles, half 0 first. Events travel
in stream order with the pixels and never share a cycle with them. A word taken
in cycle ``t`` leaves as half 0 in cycle ``t + 6`` and half 1 in cycle
``t + 7``, and an event taken in cycle ``t`` leaves in cycle ``t + 6``.

The four pedestal banks sit in one row along the core, so the unit has no
multiplexer whose select would have to reach all four. A word's pedestals
arrive from the read bank's registers three cycles after the word is taken.
Each bank's read data is masked by enable flops of its own, one per byte, and
banks 0 and 1, and banks 2 and 3, are ORed and registered between the two banks
of each pair. Since only the read bank is enabled, the pair registers are zero
between words, and the stage in front of the subtractors ORs the two pairs into
half 0 and, a cycle later, into half 1. The pixel word waits in a line of three
registers, each of which holds a word until the next word reaches it. Words
come at least two cycles apart, so neither path needs a select.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``px_valid``
     - 1
     - four corrected pixels are present
   * - ``px_data``
     - 32
     - pixel ``j`` of the half in bits ``8j+7:8j``; channel ``8 * px_col + 4 * px_half + j``
   * - ``px_half``
     - 1
     - 0 for pixels 0 to 3 of the word, 1 for pixels 4 to 7
   * - ``px_col``
     - 5
     - word index in the row
   * - ``px_row``
     - 6
     - row index in the frame
   * - ``ev_valid``
     - 1
     - a row end, frame start or frame end event is present
   * - ``ev_kind``
     - 2
     - as ``rx_kind`` (never 0)
   * - ``ev_flag``
     - 1
     - as ``rx_flag``
   * - ``ev_row``
     - 6
     - row index
   * - ``ev_frame``
     - 16
     - frame number

Pedestal writes come from ``dhp_cmd``. ``ped_wr_valid`` is a pulse with
``ped_wr_row`` (6), ``ped_wr_col`` (5) and ``ped_wr_data`` (64, pedestal of
channel ``8 * col + k`` in bits ``8k+7:8k``). It is always accepted, and comes
at most once every 100 cycles. ``ped_fill_start`` (pulse) with
``ped_fill_value`` (8) starts a fill. ``ped_fill_busy`` is high from the cycle
after ``ped_fill_start`` until the last fill write. ``ped_offset`` (8) comes
from ``dhp_regs``.

Common-mode unit to frame manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dhp_cm`` delivers row records a word at a time, and frame events in stream
order with them, with no back-pressure. The words of a record come in
consecutive cycles, header first.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rec_valid``
     - 1
     - a record word is present
   * - ``rec_data``
     - 64
     - the word, in the row record format of the interface
   * - ``rec_last``
     - 1
     - the last word of the record
   * - ``fev_valid``
     - 1
     - a frame event is present (never with ``rec_valid``)
   * - ``fev_kind``
     - 1
     - 0 frame start, 1 frame end
   * - ``fev_frame``
     - 16
     - frame number
   * - ``fev_short``
     - 1
     - frame end: the frame was closed early

``threshold`` (8) comes from ``dhp_regs``. ``last_median`` (8) goes to it.

Frame manager to link
~~~~~~~~~~~~~~~~~~~~~

``dhp_frame`` offers frame descriptors and FIFO words on two valid and ready
streams. The link takes a descriptor, then exactly ``desc_words`` words.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``desc_valid``, ``desc_ready``
     - 1, 1
     - a descriptor is offered, and taken
   * - ``desc_frame``
     - 16
     - frame number
   * - ``desc_trigger``
     - 8
     - trigger number
   * - ``desc_miss``, ``desc_short``
     - 1, 1
     - flags of the frame header
   * - ``desc_words``
     - 9
     - payload words, 0 to 256
   * - ``word_valid``, ``word_ready``
     - 1, 1
     - a FIFO word is offered, and taken
   * - ``word_data``
     - 64
     - the word

A descriptor is offered only once all its words are in the FIFO.
``link_reset`` (level, from ``dhp_regs``, already masked in test mode) acts on
both units in the same cycle (Resets, Link reset). ``discard_count`` (3) gives
the number of descriptors queued and copies running in the cycle that
``link_reset`` rises and in the cycle before ``bist_hold`` rises
(``hold_starting``).

Command lane to other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``reg_wr``
     - 1
     - pulse: write ``reg_wdata`` (16) to ``reg_addr`` (8)
   * - ``reg_rd``
     - 1
     - pulse: read ``reg_addr``; ``dhp_regs`` answers the next cycle
   * - ``rb_valid``
     - 1
     - pulse from ``dhp_regs`` to ``dhp_link``: ``rb_addr`` (8), ``rb_data`` (16)
   * - ``rb_drop``
     - 1
     - pulse from ``dhp_link``: the read-back queue was full
   * - ``trig_valid``
     - 1
     - pulse to ``dhp_frame`` with ``trig_frame`` (16)
   * - ``cmd_trained``, ``cmd_phase``
     - 1, 2
     - status to ``dhp_regs``
   * - ``cmd_error``, ``ped_reject``
     - 1, 1
     - counter pulses to ``dhp_regs``
   * - ``retrain``
     - 1
     - pulse from ``dhp_regs``
   * - ``units_held``
     - 1
     - from ``dhp_mbist``, high in the cycle before an edge at which the BIST hold keeps the units in reset (BIST hold)
   * - ``hold_starting``
     - 1
     - pulse from ``dhp_mbist`` to ``dhp_core``, ``dhp_frame`` and ``dhp_link``, the cycle before ``bist_hold`` rises
   * - ``upload_pending``
     - 1
     - from ``dhp_ped``, a pedestal word waits in the upload buffer
   * - ``upload_lost``
     - 1
     - pulse from ``dhp_core``, the waiting word meets the start of the BIST hold
   * - ``bist_refusal``
     - 1
     - counter pulse from ``dhp_core`` to ``dhp_regs``, a command refused under the BIST hold

Counter pulses
~~~~~~~~~~~~~~

``dhp_rx`` gives ``frame_opened``, ``bad_row``, ``extra_row`` and
``short_frame``. ``dhp_frame`` gives ``trigger_accepted``, ``trigger_miss``,
``trigger_overrun`` and ``discard_count``. ``dhp_rx`` also gives ``in_frame``
and ``rx_in_reset``. ``dhp_link`` gives ``link_in_reset`` and ``frame_cut``
(3 bits), the frames and the queued read-back requests that a link reset or
the start of the BIST hold stops (Link reset). ``discard_count`` is at most 5,
four descriptors and one copy, and ``frame_cut`` at most 6 (1 + 1 + 4).
``dhp_core`` adds them into ``discard_total``, the ``discard_count`` input of
``dhp_regs``, which is 4 bits wide (at most 11). With ``rb_drop``,
``LINK_DISCARDS`` can therefore add twelve in one cycle. ``dhp_core`` also
gives ``bist_refusal`` (BIST hold). In release 1.2 ``frame_cut`` was one bit
that marked a frame being sent, the sum was 3 bits, and there was no
``bist_refusal``.

Memory wrappers
~~~~~~~~~~~~~~~

``dhp_sram_ped`` holds one RM_IHPSG13_1P_512x64_c2_bm_bist. ``dhp_sram_rowbuf``
holds two RM_IHPSG13_2P_256x32_c2_bm_bist as one 256-word, 64-bit memory.
``dhp_sram_ring`` holds two RM_IHPSG13_2P_512x32_c2_bm_bist as one 512-word,
64-bit memory and serves the hit ring and the triggered-frame FIFO. The upper
half of a 64-bit word is in macro 1.

Every wrapper registers all macro inputs, functional and BIST, and registers
``DOUT`` with no logic in front. A read requested in cycle ``t`` (enable,
address) gives its data on the wrapper's output in cycle ``t + 3``. A write
requested in cycle ``t`` is in the array for a read requested in cycle
``t + 1`` or later. Mask pins are tied to all ones, and ``A_DLY`` and ``B_DLY``
to 1. The functional ports of a two-port wrapper are port A for writes and
port B for reads.

The BIST bus from ``dhp_mbist`` is common to all wrappers: ``bist_en``,
``bist_a_men``, ``bist_a_wen``, ``bist_a_ren``, ``bist_b_men``, ``bist_b_ren``,
``bist_addr`` (9) and ``bist_data`` (1, copied to every data bit). A 256-word
wrapper drops the enables when ``bist_addr[8]`` is 1. Each wrapper returns its
registered read data (64 bits, port B data for a two-port wrapper while
``bist_b_ren`` was used) to ``dhp_mbist``, which compares it three cycles after
each read. Each 64-bit wrapper output counts as one or two macros in
``BIST_FAIL``: the upper half is macro 1.

Clock and reset wrappers
~~~~~~~~~~~~~~~~~~~~~~~~

``dhp_sync`` is a two-flop synchronizer with an asynchronous clear.
``dhp_reset_sync`` asserts its output asynchronously, releases it after two
clock edges, and passes ``rst_n`` straight through when ``test_mode`` is 1.
``dhp_clock_mux`` instantiates ``sg13g2_mux2_2`` and ``dhp_clock_gate``
instantiates ``sg13g2_slgcp_1``.

Shared memories and queues
--------------------------

Several memories and queues have more than one requester. The table gives
the rule that keeps them apart inside the design. The outcomes seen at the
pins are in the interface document (Waikato-DHP interface, Requests that
meet).

.. list-table::
   :header-rows: 1

   * - Resource
     - Requesters
     - Rule
   * - pedestal bank
     - pixel word read, upload write, fill write
     - A read has the bank. An upload waits in a one-word buffer for a cycle in which its bank is not read, at most one cycle since words come two cycles apart, and for any fill to end. A fill writes one address in all four banks in every cycle without a read. A fill start drops an upload that is still waiting, and a fill start during a fill restarts it at address 0.
   * - row buffer
     - writes of the row being ingested (port A), fine pass and second pass reads (port B)
     - Port A writes only the slot of the row being ingested. Port B reads only slots of complete rows, with the fine pass first. A slot is written again only eight complete rows later, long after its second pass has ended, so the ports never address one word in one cycle.
   * - hit ring
     - record writer (port A), frame copy (port B)
     - The copy reads only committed words, below the end of the last finished record or the frame's end. It starts only when its first word is at most 504 words behind the writer and then reads a word in every cycle in which one is committed, so it stays at most 506 words behind and never reads the word being written or one that is already overwritten.
   * - triggered-frame FIFO
     - copy writes (port A), link reads (port B)
     - The link reads only words of frames whose descriptor is queued. A copy starts only with room for 256 words, so the FIFO never holds more than 512 and the two ports never share an address.
   * - trigger queue
     - command lane (push), copy engine (pop)
     - A push and a pop in one cycle leave the count. A push that finds four entries is an overrun, even in a cycle with a pop. The copy engine pops a trigger only when its lookup ends without a frame start event in the meantime, and never while ``link_reset`` is 1.
   * - descriptor queue
     - copy engine (push), link (pop)
     - A descriptor is pushed for a miss at once and for a copy when its last word is written, and the link pops one at a beat boundary. A link reset and the start of the BIST hold count the descriptors in it and the copy in progress. Release 1.2 counted them only at a link reset.
   * - read-back queue
     - registers (push), link (pop)
     - A push that finds four entries, or comes while the link is halted, is dropped with ``rb_drop``. The link pops at a frame boundary ahead of any descriptor, from the fifth beat after ``halt`` falls. ``halt`` empties the queue. A link reset and the start of the BIST hold count the requests in it (Link reset, BIST hold). Release 1.2 counted them in neither case.
   * - every macro
     - BIST controller, functional units
     - The functional units are held from the cycle in which ``bist_hold`` rises, and the wrappers' input registers go idle at the same edge (``macro_idle``). The controller's registered ``BIST_EN`` reaches the macros six cycles later, and it leaves at least one cycle with ``MEN`` low on each side of every change. The units leave reset only after ``BIST_EN`` has fallen.
