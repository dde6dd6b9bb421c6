Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the case that failed on the plan as first written,
its severity, the change now in the specification, and the bench run or flow
run that covers it. Bench runs are named by their ``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A row with a common mode of -4 ADU: unsigned saturating subtraction
       clamps most pixels to 0, the median reads 0, and a 9 ADU hit comes out
       as 5 and is lost at a threshold of 6.
     - high
     - The corrected value is ``clamp(pixel - pedestal + PED_OFFSET, 0, 255)``
       with ``PED_OFFSET`` 32 by default; the median removes the offset.
     - ``commonmode`` (rows from -24 to +24 ADU against the model's frame)
   * - With the FIFO full, a copy paced by the link is overtaken by the ring
       writer at word 187, and words of a later frame go out with a good CRC.
     - high
     - A copy starts only with room for a whole frame and then moves a word a
       cycle; it never reads an unfinished record; a frame whose first record
       is overwritten before the copy starts is sent as a miss.
     - ``overwrite``
   * - A receiver reset with two words in the FIFO drops the write pointer
       alone; the read side reads stale words and the write side reports full.
       The link reset has the same fault with the framer.
     - high
     - The receiver reset clears both FIFO sides and the row assembly, and
       releases the read side after the write side acknowledges; the link
       reset clears the framer, both FIFO pointers and the copy.
     - ``rxreset``, ``linkreset``
   * - A late frame marker gives a 65-row frame that overwrites row 0 of an
       indexed frame; a row cut at word 20 makes both passes read stale words.
     - high
     - Every FIFO word carries its column; a row of other than 32 words leaves
       a header-only record with the bad-length flag; a frame closes at 64
       rows and later rows are counted until the next marker.
     - ``framing``
   * - Soft-reset bits and reset synchronizers are scan cells, so a flush
       pattern resets receiver and link flops in mid-chain.
     - medium
     - In test mode every domain reset comes from ``rst_n`` through a bypass
       and the soft resets are masked.
     - scan shift flush of every chain on the final netlist (``signoff/checks/scan_shift.py``, six chains of 1,067 or 1,068 flops in the netlist of release 1.1, 0, 1, 0011 and random)
   * - BIST enable and the first march access change together, and a
       row-buffer write can land in the cycle before; STA has no arc for it.
     - medium
     - The controller holds the functional units in reset, registers
       ``BIST_EN`` and leaves an idle cycle with the enables low on each side.
     - ``bist`` on RTL; ``signoff/checks/mbist.py`` on the final netlist with the ADC streaming
   * - BIST done and fail launched on ``clk_core`` against ``clk_link_out``
       miss by about 0.3 ns; with only ``clk_core`` in bist mode the capture
       registers are unclocked.
     - high
     - Done and fail are registered on ``clk_link`` next to the output mux,
       and bist mode defines all four clocks.
     - sign-off timing in bist mode at every corner (``runs/r03-early-signoff.rst``)
   * - At a 20 ns ADC clock rows come every 76.8 cycles and the 76-cycle case
       is never timed or shown.
     - medium
     - ``clk_adc`` is constrained at 19.75 ns and the rate run drives the ADC
       at that period.
     - ``rate`` (``FIGURE row_cycles``, goal at most 76)
   * - Triggers at a fixed 1.4 frames outrun the links by about four words a
       trigger, and after some 120 triggers every copy is overrun.
     - medium
     - The peak workload paces triggers by the frames seen on the links and
       prints the miss and overrun counts.
     - ``peak``
   * - Ten SRAMs with 40 um channels and about 1,400 live macro inputs that
       each need hold cells crowd the macro edges.
     - medium
     - Channels of at least 80 um with soft blockages, room for hold cells in
       the pin-edge bands, and mask pins tied to all ones.
     - floorplan check in CI; global route with no overflow (``runs/r07-second-pass.rst``)
   * - Without priority on the row buffer's read port, each median slips a few
       cycles a row without bound.
     - medium
     - The fine pass always has priority over the second pass on port B.
     - ``rate`` and the 48-cycle assertion in every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A receiver reset or a lost row strobe leaves a frame that never reaches
       64 rows; its copy waits for a record that never comes, and every later
       trigger queues behind it.
     - high
     - A receiver reset or an early frame marker closes the open frame as a
       short frame; its copy ends at its last finished record, and the next
       frame starts at row 0.
     - ``rxreset``, ``framing``
   * - A link reset that clears only the read pointer makes the FIFO look full
       and frame A is sent again with a good CRC; setting the read pointer to
       the write pointer breaks a copy in progress.
     - high
     - The link reset clears both FIFO pointers, the descriptor queue and the
       copy in progress together; discarded frames are counted; queued
       triggers are kept.
     - ``linkreset``
   * - Every fixed sampling phase decodes commas with a constant delay, so
       training may pick the phase 8.33 ns after the bit start, which fails
       once the arrival moves.
     - high
     - Training samples every cycle, counts transitions per phase and picks
       the phase with none after the last phase with some; this is always 2
       or 3 cycles after the bit start, which the multicycle constraint
       covers for any arrival from 0 to 12 ns.
     - ``cmdlane`` (arrival moved over 0 to 12 ns after training)
   * - A fill takes at least 17 us in address order, and uploads that follow
       it are overwritten by the fill.
     - medium
     - A fill writes all four banks together and ends within 1,024 cycles
       under full traffic; a pedestal row packet that starts during a fill is
       rejected and counted.
     - ``pedestal``

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two frames at the hit limit fill the ring exactly. A copy of the older
       one started when its first word is not yet overwritten can still read
       a word that the writer overwrites in the cycles before the copy's
       first read.
     - medium
     - A copy starts only if the frame's first word is at least eight words
       ahead of the writer; otherwise the trigger is answered by a miss. The
       interface states the margin.
     - ``overwrite``
   * - A link reset while the link sends a frame lost that frame without a
       count, although the interface counts every discarded frame.
     - low
     - The link reports the cut frame and ``LINK_DISCARDS`` counts it.
     - ``linkreset``
   * - No run checked that test mode masks the soft resets (a surviving
       mutant showed it).
     - medium
     - The linkreset run holds a copy back with ``link_reset`` and raises
       ``test_mode``.
     - ``linkreset``
   * - The pedestal word of the read bank and the pixel word were selected
       over 64 bits by one register each, with the four banks spread along
       the core, so the selects fanned out over 3.5 mm in front of the
       adders (setup -2.10 ns in run ``s3``).
     - high
     - The pixel word runs through a line of registers loaded one cycle
       apart, each bank has a read enable per byte, and the banks are
       combined in pairs into registers between them. The latency is
       unchanged.
     - unit bench ``dhp_ped_tb``, every bench run, the release run's timing
   * - Synthesis merged the equal BIST input registers of all ten macro
       wrappers into one set that drove every macro's BIST pins (BIST
       address slew at bank 1 in run ``s3``).
     - medium
     - Each wrapper's BIST registers are kept.
     - ``bist`` run, the release run's electrical check
   * - The BIST fail flag ORed the compares of all ten macros in front of one
       register, and the row buffer's read select drove all 64 bits of its
       read word along both macros (setup -0.68 ns in run ``p4``).
     - medium
     - The fail flag is the OR of the registered fail map, and the row
       buffer's select is copied per byte. Both keep their outputs cycle for
       cycle.
     - unit benches ``dhp_mbist_tb`` and ``dhp_cm_tb``, ``bist`` run
   * - A status counter was never driven to its saturation, and no run
       started from a random state.
     - medium
     - The registers run drives ``EXTRA_ROWS`` to 0xFFFF, and the resets run
       starts from a random state with every reset at its shortest.
     - ``registers``, ``resets``
   * - The receiver loaded its 64-bit ``rx_data`` register only on word
       events, so the load enables of flops spread over 2 mm along the ADC
       pads hung behind the FIFO head's flag bits and the framing logic, on
       the crossing's 6 ns bound (setup -0.162 ns in run ``s7``, -0.660 ns in
       run ``p6``).
     - medium
     - ``rx_data`` takes the head word whenever one is present and the event
       register is free. It is defined on word events only, and a word event
       always carries the head word, so every event is unchanged.
     - unit bench ``dhp_rx_tb``, every bench run, the release run's timing

Release 1.1 floorplan and clock tree
------------------------------------

The changed floorplan and core clock tree (``doc/floorplan.rst``) were
reviewed against the requirements and the plan alone before any run. The
reviewer took wire figures from the kit's LEF and extraction fit and delays
from its Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Taps on the common-mode and frame bands served strips half the core
       high. The sinks of the receiver band lie behind the pedestal row,
       which only three channels cross, so the tap at (110, 380) um reached
       a sink at (110, 68) um over 1,680 um of wire instead of 312, and
       such detours gave 0.56 to 1.45 ns of spread and 0.27 to 0.44 ns of
       slew at the clusters.
     - high
     - One H-tree line in each of the four logic bands, each sink served
       from the line of its own band, and arms from the centre to the lines
       through the channels only.
     - trial runs ``q1`` and ``q2``, the own clock-skew check and sign-off's
       clock slew in the release run
   * - Without the 0.8 ns early macro clock, a macro read has about 0.75 ns
       (512x32) to 0.9 ns (512x64) at slow for buffer and wire to its
       register, and a BIST compare of raw ``DOUT`` bits 1.76 mm from the
       controller fails by 0.4 to 1.2 ns.
     - high
     - Every ``DOUT`` is registered in its wrapper next to the pins, and the
       BIST controller compares those registers three cycles after the read,
       so no compare sees raw ``DOUT``. The plan now gives the read budget.
       A compare register in each wrapper remains the fix if the
       controller's paths limit setup.
     - setup from the macros' clock pins in the trial runs and the release
       run
   * - The 882 um first-level branches, driven as a pair by one buffer, give
       0.15 to 0.40 ns of slew at slow on the kit's Metal2 and Metal3.
     - medium
     - Each such branch has a repeater at its middle, on every line, so
       the tree stays symmetric.
     - sign-off's clock slew in the release run
   * - The FIFO faces the frame band while its reader was said to stand
       under the lane pads, so every read bit would go round the top row
       (814 um on average).
     - medium
     - The framer reads the registers at the FIFO's pins from the frame band
       beneath them. Only the six 10-bit lane symbols climb to the
       serializers.
     - ``flow/bus_lengths.py`` in the trial runs
   * - The plan gave the ring-to-FIFO copy as 785.5 um a bit. With FIFO 0 at
       487.5 um and ring 0 at 2058.5 um it is 1,571 um.
     - medium
     - Text corrected. The trial runs compare the grouped and the
       interleaved order on wire, buffers and the slack of this path.
     - trial runs ``q1`` and ``q2``
   * - The plan said the new order brings the ring 1 mm nearer the middle.
       The ring pair's middle is 1,029 um from the core's middle whether it
       stands at the east or the west end.
     - medium
     - Claim removed. The BIST path from the ring's select register is
       judged by the trial runs' timing.
     - trial runs ``q1`` and ``q2``, the release run's setup
   * - The plan counted 12 buffers from the pad to a sink where its table
       gave 11.
     - low
     - Recounted for the tree as now planned (13).
     - the tree stage's report
   * - The scan table gave 116 or 117 rising-edge receiver flops a chain,
       which counts the 33 falling-edge flops too.
     - low
     - Corrected to 111.
     - the scan shift simulation on the final netlist
   * - Ring 1 at 2844.0 um would end 0.05 um outside the core.
     - low
     - The flow snaps every macro down to the 0.48 um grid (2843.7 um).
     - ``flow/check_floorplan.py`` in CI
   * - Paths that ``clk_link`` captures stay out of hold repair in every
       session with several corners, and no session repairs them at the
       fast corner alone.
     - low
     - None in the plan at first, since the last ECO round repairs them at
       slow alone and release 1.0 met hold at every corner (run ``s11``).
       Run ``p7`` then missed hold at typ by 0.002 ns on a lane's symbol
       register into its shift register, so the ECO now repairs func at the
       typical and the fast corner alone before the last round.
     - runs ``p7`` (the miss) and the release run's hold at every corner

Release 1.2 clock gating and link clock
---------------------------------------

The gating plan (Waikato-DHP specification, Clock gating, and the power and
floorplan documents) was reviewed from the requirements, the specification
and the changed plan alone. The cases that held are the first cycle after an
enable rises or falls (the latch passes or blocks exactly the edge that the
enable multiplexer would load on, and the gated clock cannot glitch), scan
shift and capture through the gates, BIST at speed, every reset asserting
behind a closed gate (all resets of gated flops are asynchronous), a change
of ``bist_en``, the gates' hold at fast, the skew of gated against free
leaves, the link clock's hold across its boundary and the clock slew of the
planned cells. Nine faults were found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The saving takes 4.6 uW for a flop's clock pin. The Liberty's
       clock-pin energy of ``sg13g2_sdfrbp_1`` at typ (about 0.0107 pJ on
       each edge) gives 2.6 uW at 120 MHz, so the flops would save 8.4 mW and
       not 15.1 mW.
     - medium
     - OpenSTA, which sign-off uses, reports 5.5 uW for one idle
       ``sg13g2_sdfrbp_1`` clocked at 120 MHz in a session of its own, and
       sign-off read 5.2 uW for each idle register flop of release 1.1. The
       plan now states that its figures are sign-off's, which is what the
       target is judged by, and gives the Liberty arithmetic beside them.
       The factor of two between the two is noted and not resolved.
     - the release run's ``power_mw``
   * - The ``peak`` run streams six frames in about 246 us and then drains
       the links with the ADC idle, so the enable duties, and with gating
       the power, are averages over a run that is about half idle. At a
       sustained full rate the datapath duties roughly double and the saving
       falls by about 1.3 mW.
     - medium
     - The power document says that with gates the figure follows the
       activity, and gives the estimate at a sustained rate. The workload
       is the locked bench's, so sign-off's figure stays the measure. The
       grid keeps its margin at the higher figure (IR drop 0.45% against
       1.6%, current density 30.8% against 70% in release 1.1).
     - the release run's power and IR drop; a sustained-rate run is not
       made (listed in the README)
   * - The enable's budget counts one stage between the gate's latch and its
       flops. There are two (the gate and the leaf buffer, 0.31 to 0.33 ns at
       slow), which leaves about 7.5 ns after uncertainty and setup.
     - low
     - Text corrected. Sign-off times the gating check itself.
     - sign-off's gating slack in the release run
   * - The plan prices a gate copy two ways, leaves out the ``sg13g2_buf_1``
       of each free leaf, and describes the link's 64-bit word register as
       loading at half the cycles, while its gate is open 99.9% of the time.
     - low
     - One cost model, the trial database's power estimate, which times
       every copy and buffer. The word register's enable is the link's halt
       (it holds only while halted), so its eight copies save nothing and
       cost about 20 uW. They stay, since a flop that synthesis gated has no
       enable multiplexer left.
     - ``flow/power_estimate.tcl`` on trials ``g2`` and ``g5``, the release
       run's power
   * - The tree stage stops above 512 sinks a tap, but 64 leaves a tap is the
       real limit, and gated leaves average 5.9 sinks, so a strip of 450
       sinks would need 10 clusters against the fanout limit of 8.
     - low
     - The stage stops above 64 leaves a tap (at most 8 clusters). Text
       corrected. The largest tap holds 283 sinks.
     - the tree stage's report in every run
   * - The taps stand 220.5 um apart, so a tap serves a strip 220 um wide,
       not 110 um.
     - low
     - Text corrected.
     - \-
   * - Counts disagree: 5,639 flops on ``clk_core`` against 5,635 in the
       plan, 759 against 699 on ``clk_adc``, and the free flops that load in
       every cycle do not sum to 2,741.
     - low
     - Recounted from the scan stage's domain split: 5,639 flops on
       ``clk_core`` besides the divider, 699 on ``clk_adc``, 67 on
       ``clk_link``. The free flops are split by kind.
     - the scan and tree stages' reports
   * - The feed to the divider cannot both have buffers about 500 um apart
       and one buffer less than the first trial, since its length is fixed.
     - low
     - The feed count is set from the timed trial (one buffer over 527 um in
       trial ``g5``, link flops 0.08 ns after the core flops at slow and 0.03
       ns at fast). Its slew is judged by the clock slew figures.
     - trial ``g5``, sign-off's clock slew in the release run
   * - ``test_mode`` rising while the BIST hold or the link reset holds a
       domain releases that domain through the reset synchronizers' bypass
       without recovery timing, and the plain clock muxes can cut a runt
       clock pulse.
     - low
     - The integration notes require ``test_mode`` to change only while
       ``rst_n`` is low. The locked testbench does not assert it.
     - none (listed in the README)

Release 1.3 reset behaviours
----------------------------

The requirements, the changed sections of the specification and the
interface, and the ECO plan (Waikato-DHP release 1.3 ECO plan) were reviewed
by working concrete cases through them, from the documents alone and
independently of the work on the patch and the plan. The review raised the
twelve cases below, two of which the RTL already handled.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A read-back frame on the lanes with two requests queued when the BIST
       hold starts added at least 3 to ``LINK_DISCARDS`` under the ECO plan and 0
       under the specification and the interface.
     - medium
     - The hold now counts on the link side what it discards, as a link
       reset does: the frame being sent, a frame whose last beat has not
       left the lanes, the queued read-backs, and the frame manager's
       descriptor queue and copy, all at H. The documents say so and name
       what is still lost.
     - ``bist`` (reads before the hold counted once), unit bench
       ``dhp_chip_tb``
   * - A link reset from T+20 to T+30, after the next frame has started,
       cuts two frames, and ``frame_cut`` counted one.
     - medium
     - ``frame_cut`` adds the frame being sent and the tail of the last one
       instead of ORing them.
     - ``linkreset`` (offsets from -46 to 0 around the edge at which a
       frame has left the lanes, 0 to 4 read-backs queued), unit bench
       ``dhp_link_tb``
   * - A read that acts at H-1 while the link is in reset or its queue is
       full could be counted in both ``BIST_REFUSALS`` and
       ``LINK_DISCARDS``.
     - medium, conditional
     - None needed. When the queue is full or the link is in reset, the
       ``rb_drop`` flop takes the read-back at H, but the hold clears it
       right after, before the registers sample it at H+1, so the read is
       counted once, as a refusal.
     - ``bist`` (each read of the sweep acts or is counted exactly once),
       unit bench ``dhp_chip_tb``
   * - A test stopped in the march could resume at the element and address
       where it stopped and still report a whole test.
     - high, conditional
     - None needed. Every test passes through ``LEAD``, which clears the
       element, address and second-operation registers before the march,
       and ``GAP`` clears the address before the port B pass.
     - unit bench ``dhp_mbist_tb`` (a stop in the march, then a whole test),
       ``bist`` (a stopped test, then a whole test that reports done and
       pass)
   * - A register behind a clock gate that must change while its old enable
       is low cannot be corrected by any of the transplant's corrections.
     - medium, schedule
     - None. The transplant's check stops the stage in that case, and the
       register must then move to an ungated leaf. This ECO has no such
       register.
     - the transplant's final check
   * - A correction chosen on the 65,536 random patterns was checked on the
       same patterns, so a difference that they miss would show only in
       sign-off's equivalence check after routing.
     - low
     - The transplant's final check draws a second, independent set of
       65,536 patterns, and sign-off's equivalence check proves the result.
     - the transplant's final check, sign-off's ``equiv``
   * - A kept net whose wires the clearance removes has no guides and
       could stay open, and a clock net could be removed.
     - low
     - The clearance is gone. The route stage routes every net again on
       fresh global routes, so no kept wire remains over a new cell.
     - sign-off's LVS and DRC in the ECO sign-off
   * - The frozen check's list of clock tree cells removed and added is
       written by the transplant that it checks, so a new register put on
       a gated leaf or a full one would be accepted.
     - low
     - Kept. The list is committed, compared with the transplant's output
       before every sign-off run and bounded by the plan's estimate, and
       the frozen check still fails on any other start cell moved or
       removed.
     - sign-off's frozen check
   * - A trigger that acts at H-1 is counted in ``TRIGGERS`` and then
       cleared at H with no frame, miss or refusal, and the host note named
       only reads as lost at the start of a test.
     - low
     - The interface and the integration notes say what the hold counts
       (frames and read-backs) and what it still loses (queued triggers, a
       running fill and the frames in the hit ring).
     - \-
   * - A row packet that straddles a short hold was said to be accepted,
       while the specification said that the hold clears an upload in
       progress.
     - low
     - Wording corrected. The hold clears a fill in progress and any word in
       the upload buffer. The command lane gives every word its row and
       position, so a row packet whose words all land outside the held
       cycles is written whole.
     - ``bist`` (a row packet whose opcode came during a hold, then a frame
       through every row), unit bench ``dhp_cmd_tb``
   * - ``rst_n`` falling while a pedestal word is read or written can
       corrupt that word, since it clears the wrapper's enable and address
       registers asynchronously.
     - low, release 1.2
     - Not changed in this ECO, and listed as open.
     - none
   * - The ECO plan named no bench cases for the new cycle boundaries, and
       the equivalence check proves the netlist only against the patched
       RTL.
     - low to medium
     - The plan lists the top-level and unit bench cases of each behaviour
       (Waikato-DHP release 1.3 ECO plan, Tests).
     - ``bist``, ``linkreset``, ``resets`` and ``registers`` of the patched
       bench, and the unit benches

The cases that held are the edges of the refusal window and of the read
window, pedestal words caught in the upload buffer, ``bist_en`` pulses of one
and two cycles, the margin of a packet sent after ``bist_en`` falls, the cut
boundary of a link reset at T+30 and T+31, the link's release after a link
reset and its shortest length, the idle beats after each reset, the counter
widths, ``BIST_REFUSALS`` against ``clear_counters``, overlapping resets, the
lengths of packets, frames and the march, the count of new registers, test
mode, scan insertion and the timing of the hold's start into the wrappers.

Release 2.0 plan
----------------

The requirements, the specification's changed sections (Resets, BIST hold,
Memory BIST, and the interface's Resets, Registers, Link frames and Memory
BIST) and the release 2.0 plan with the floorplan's Spare cells section were
reviewed from the documents alone, by working the cases below through them.
No tool was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Coverage was measured only over the cells present at the spare stage.
       A buffer that a later stage puts in a channel, for example at
       (2823.5, 887.5) between the two ring macros, stands at least 207.6 um
       from every kind.
     - medium
     - The stage also measures every 30 um of every second free row outside
       the macros and halos, soft-blocked channels included, and adds islands
       there.
     - ``make check-spares`` on the release run's final database
   * - The stage allowed 10 um for legalization, while detailed placement
       moved islands up to 37.6 um, so a cell measured at 189 um could end at
       up to 226.6 um.
     - medium
     - Not changed: the final database is judged by ``make check-spares``
       with the 200 um rule, and its worst distance per kind is recorded.
       The islands are locked after their one legalization.
     - ``make check-spares`` on the release run's final database
   * - The margins rested on global-route trials. No run combined the flow
       without the length rule, the spares and the new hold margin, and a
       0.1 ns hold margin less a route loss of up to 0.08 ns leaves 0.02 ns.
     - medium
     - Trial ``t3`` ran the flow without the length rule to sign-off (setup
       +0.271 ns, hold +0.052 ns), and its misses were fixed (runs record
       Release 2.0 runs). Both hold rounds keep 0.1 ns. The release run
       combines everything.
     - trial ``t3``, release runs ``r9`` and ``r10`` (run record Release 2.0 runs)
   * - A spare flop used in an ECO kept RESET_B on the tie-low net, so Q
       would stay 0, and a flop without reset breaks the reset rule. Its clock
       leaf was not specified beyond "nearest".
     - medium
     - The metal-only method says how a spare flop is connected: D from the
       logic, CLK from a leaf of the same branch chosen for hold slack,
       RESET_B from its domain's reset, SCD and SCE tied low.
     - none until an ECO uses a flop (listed in the README)
   * - The AND-OR had every input tied high, so as an AND2 with B1 tied its
       output is 1, and moving B1 to tie-low gives that net nine loads.
     - low
     - B1 is tied low and the inverter's input high, so each tie still drives
       eight pins and the AND-OR serves as AND2, OR2 or AND-OR without a
       change of tie.
     - ``make check-spares`` (ties within the island)
   * - ``make check-spares`` requires every spare to be tied and open, so it
       fails on any database after an ECO that uses a spare.
     - low
     - Not changed yet. An ECO must give the check its list of used spares.
     - none (listed in the README)
   * - A spare input of 0.2262 um2 gate area allows about 226 um of unjoined
       metal at the antenna ratio limit, about the 200 um reach, and an ECO
       may add no diode.
     - low
     - The metal-only method runs ``check_antennas`` before it writes.
     - none until an ECO
   * - The ``[frozen]`` table froze only the TopMetal layers, while the grid
       also uses Metal5 stripes, Metal1 rails and via stacks.
     - low
     - Only signal nets may change, and the ECO script compares the supply
       nets' special wiring before and after.
     - none until an ECO
   * - The pedestal write-data cure was costed at "at least 256 flops, about
       16,000 um2", against release 1.2's 874 buffers rather than the 215
       that remain without the length rule.
     - low
     - Restated as about 224 flops (15,400 um2) against 215 buffers (about
       2,800 um2). The decision to keep the RTL stands.
     - document only
   * - The naming example put the channel between pedestal banks 0 and 1 in
       column 05, where most of it lies in column 04.
     - low
     - Example corrected.
     - document only

The cases that held are an island beside the densest channel and under the
straps (no island stands under a Metal5 macro stripe, and the TopMetal
straps lie above the signal layers), an unused spare flop in every mode (Q
stays 0, no reset bypass, clock mux or ``scan_en`` reaches it, and the chain
lengths do not change), a tie net shared by an island (eight loads, under
30 um), the kinds and counts for a read-multiplexer term or a new sticky
status bit, the timing of a 200 um leg at 120 MHz (about 0.3 to 0.4 ns for
two legs and a gate), the pedestal write data under ``rst_n`` and the BIST
hold (release 1.3's RTL, unchanged), and the arithmetic of the census, the
island geometry, the grid and the utilization.

Release 2.1
-----------

The link crossings and lane stop (the specification's Crossings between
clk_core and clk_link, Link reset and BIST hold, and the interface's Resets)
and the scan enable tree (floorplan, Scan enable tree, with the stitching,
scan enable, ECO and electrical stages and the shift constraints) were
reviewed by working the cases below through the RTL and the scripts cycle by
cycle. We also ran the unit benches ``dhp_link_tb`` and ``dhp_chip_tb`` on
the RTL (both pass) and the equivalence proof of the link's surviving reset
mutant (``tests/formal/link_next_valid.sby``: the mutant proves, the control
fails as it must). No flow stage, extraction or timing run was made for the
review, so every figure of the scan enable tree below is the floorplan
document's.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The last electrical stage buffers every driver that misses a slew,
       capacitance or fanout limit, and it judges hold and setup not at all:
       it prints the worst slack of each mode and corner and stops as soon as
       no electrical miss is left. The tree's nets are free again at that
       point (each ECO round releases them), and the repair neither skips a
       dont_touch driver nor a ``scan_enable_`` net. A leaf that missed
       would get an ``sg13g2_buf_4`` halfway, so its near pins see a faster
       edge while the far ones gain a stage, and shift hold can fall below
       the release's 0.05 ns unseen until sign-off. The stage's own note
       records such a loss (a buffer behind ``hold7087`` took shift hold at
       fast from +0.095 to +0.030 ns).
     - medium
     - The repair stops with an error on a tree driver or net, since the
       tree must then be fixed at its own stage, and the stage fails when
       the worst hold of any mode and corner falls below 0.05 ns or setup
       below 0 after a repair.
     - the release run's electrical stage log and sign-off's ``slack``; a
       repair run on a copy with a planted miss on a leaf (not run)
   * - The unit benches check the frame-cut boundary of the BIST hold only
       through the link reset (L = T+28 cut, T+29 whole). No case starts the
       hold itself at H = T+29 or T+30, where the stop comes from
       ``hold_starting`` or from ``bist_hold`` depending on the divider
       phase. By reading, H = T+29 forces the lanes low at T+30 and counts
       the frame, and H = T+30 stops them at T+32 after the last sample, as
       the specification states.
     - low
     - Add hold starts at T+28, T+29, T+30 and T+31 to ``dhp_link_tb``,
       checking ``frame_cut`` and the whole frame at the receiver.
     - unit bench ``dhp_link_tb``
   * - ``rst_n`` falling during a hold is simulated only with ``bist_en``
       still high at the release, where the test runs again. The release
       after ``bist_en`` has fallen is checked by reading only (an ordinary
       chip reset: ``hold_q`` falls at the fourth core edge and the first
       idle symbol loads at the 41st).
     - low
     - Add that order to ``dhp_chip_tb``.
     - unit bench ``dhp_chip_tb``
   * - The scan enable stage takes the first path that
       ``find_timing_paths`` returns, without ``-sort_by_slack``. That is
       the worst only while shift mode has one path group, which it has
       today.
     - low
     - Sort by slack, so that a second group (for example a gating check
       group) cannot hide a worse pin.
     - the scan enable stage's report in the release run
   * - The change renumbers the mutant survivors (13, 16 and 29), while the
       README and the test results still answer 13, 17 and 29.
     - low
     - Rename 17 to 16 in both. The proof itself still holds on the changed
       RTL.
     - ``make formal`` (run for this review), sign-off's mutant draw

The first and fourth fixes are in the flow of release 2.1: the electrical
stage stops on a miss at a ``scan_enable_`` driver and fails when a repair
leaves setup below 0 or hold below 0.05 ns in any mode and corner, and the
scan enable stage sorts the paths by slack. The fifth is in the README and the
test results of release 2.1. The second and third cases are open: no unit
case starts the hold at the boundary, and the release of ``rst_n`` after
``bist_en`` has fallen is checked by reading only.

The cases that held are the following.

BIST hold at each divider phase, by reading and in ``dhp_chip_tb``. With
``divider_q`` high before H, ``stop_q`` takes ``hold_starting`` at H, the
lanes are low from the link edge at H+1, ``hold_q`` sets at H+2 and lanes 0
and 1 show done and fail from H+3. With ``divider_q`` low before H,
``stop_q`` takes ``bist_hold`` at H+1, the lanes are low from H+2, ``hold_q``
sets at H+3 and the status shows from H+2. The bench printed done from H+2
and H+3, lanes low from F+2 and F+3 and the first idle symbol at F+22 and
F+41, which matches the table of the specification. ``stop_q`` and
``hold_q`` can never be 0 and 1, so the serializers' asynchronous clear
always finds the lanes forced low. ``LINK_DISCARDS`` takes ``frame_cut`` in
the cycle before H, where ``last_beat_out_q`` is still 1 up to T+29, so the
count and the stop agree at the boundary.

``rst_n`` during a hold, by reading and in ``dhp_chip_tb``. The pin sets
``stop_link_q`` and clears the status flops at once, so the lanes drop
asynchronously, which is the one stated exception. When ``bist_en`` is still
high at the release, ``hold_q`` falls at the fourth core edge and sets again
at the eighth, so the serializers leave reset for one core cycle behind
lanes that ``stop_link_q`` still forces low. Nothing is loaded in that
cycle, since ``sending_q`` is clear.

``test_mode`` entry with ``scan_en`` high, by reading. Under the integration
notes' order ``rst_n`` is low across the change, so every synchronizer and
its bypass give 0 on both inputs of the select, the new term of
``rst_link_in_n`` is 0 as well, and a short pulse cut by a clock mux only
reaches flops held in reset. ``scan_en`` then only opens the gates and
selects the scan inputs, which the reset overrides. No flop sees a glitch
or a reset that the tester did not ask for. Changing ``test_mode`` with
``rst_n`` high stays forbidden, as before.

Shift-mode hold from ``scan_en``, by reading. Liberty gives
``sg13g2_slgcp_1`` a hold check on ``SCE`` against the rising ``CLK``, so
the stage's timing covers the gate copies and the scan flops alike, after
the copies have been moved to their final leaves. A copy's clock arrives one
gate and leaf ahead of its flops' clock, so for the same enable arrival the
worst pin is a flop, as the floorplan names it. At the fast corner that pin
needs the enable after 1.14 + 0.05 - 0.10 = 1.09 ns, and pad, delay and tree
give 0.13 + 0.57 + 0.59 = 1.29 ns, so +0.20 ns. Every pin, near the root or
at the far end, passes the delay cells and all five buffer levels, so the
nearest pin differs only in wire, and the stage takes the minimum over all
of them. The final database's +0.17 ns at fast is well above the release's
0.05 ns.

A cell added by an ECO round, by reading. Every tree net but the one into
the root is dont_touch through each round's repairs, so a hold cell can
only go there, where it drives the root alone. The tree cells stay
dont_touch, ``buffer_weak_drivers`` skips them, and
``strengthen_gate_drivers`` acts only on ``sg13g2_buf_1`` and
``sg13g2_buf_2``. The last electrical stage is the exception above.

Not checked here: a layout of release 2.1's RTL and a simulation of it with
routed delays. The new ``stop_link_q`` drives all six ``lnk_data`` selects,
so its place next to the pads, the link tree and the output budget are first
judged in that release run.

Release 2.2
-----------

The BIST hold's gate for the registers that the hold does not clear (the
specification's Registers that the hold does not clear, ``units_reset`` in
``dhp_mbist``, the gating in ``dhp_core`` and ``dhp_link``, and the SRAM
wrappers' idle input) and the new timing check ``make check-async-clear``
were reviewed by working the cases below through the RTL cycle by cycle at
H, H+1, F+2 and F+3, and by running the check on a placed database of the
changed RTL with the flow's wire model and probing single paths in OpenSTA.
The cases worked through without a fault: a ``bist_en`` pulse of one cycle
(F at H+2, ``units_reset`` high from H to H+4), ``bist_hold`` rising again at
F+1 or F+2, ``rst_n`` during the hold, a pedestal word at H-1 or H-2, reads
acting at H+1 and at F+2, a link reset write acting at H, the lanes' stop and
restart, test mode and the BIST guard cycles. Every gate gives the value that
the clear gave at zero delay, and the only registers outside ``rst_func_n``
whose input or enable comes from a unit are ``load_q`` and ``symbol_q``, both
gated. No zero-delay simulation was made for the review. The port traces of
all twelve bench runs were compared with release 2.1's RTL separately (12 of
12 identical).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The check set both outputs of ``units_reset`` to 1, so ``Q_N`` at 1
       stood for ``units_reset`` at 0. ``macro_idle`` and part of the gating
       saw 0, and the placed database failed with 301 false setup misses,
       worst -9.855 ns at ``u_ped.u_bank_2.addr_q[5]``.
     - high
     - Each output pin gets its own value from its Liberty name, ``Q`` 1 and
       ``Q_N`` 0.
     - ``make check-async-clear`` on run ``r15``
   * - The check required the hold's clear to reach the inputs of all ten
       macros, which the change had moved off ``rst_func_n``, so it could
       never pass.
     - medium
     - The clear must reach the D pins of every wrapper's input registers,
       the case must leave none of them timed, and any macro pin that the
       clear reaches fails the check.
     - ``make check-async-clear`` on run ``r15``, and on release 2.1's layout,
       where it fails on the macro pins
   * - The reach pass ran under the case, so a gate input held by a
       constant (``_41181_/B``) was reported as reached and untimed.
     - low
     - The reach pass runs before the case is set.
     - ``make check-async-clear`` on run ``r15``
   * - Nothing bounded the clear's own arrival. The case holds only for
       captures from H+1 to F+2, F is H+2 at the earliest, and the hold
       checks at H, where ``units_reset`` is still low, were hidden by it.
     - low
     - The paths as built are timed against the capture at H+5 and for hold
       at H before the case is set.
     - ``make check-async-clear`` on run ``r15``
   * - The specification gave about 4,300 cleared flops (3,960 after the
       change) and said that ``units_reset`` is high exactly while
       ``rst_func_n`` is low, which fails with delays when ``bist_hold``
       rises again at F+2 or ``rst_n`` rises close to a core edge.
     - low
     - Both cases are described, with why neither reaches a register.
     - the specification, Registers that the hold does not clear
