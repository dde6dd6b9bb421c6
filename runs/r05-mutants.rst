Mutants and coverage
====================

The first landing run of coverage and mutants (commit ``ba2dd8c``, 32 bins)
passed both checks with five survivors. They were read one by one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
     - Action
   * - 12: ``u_frame.u_ring.bist_a_wen_q`` inverted
     - Only the BIST sees it. The controller drives the expected word on the
       data pins during reads, so a read turned into a write stores and
       returns the expected word, and the march passes.
     - listed; a test would need a macro with a fault, which the bench cannot plant
   * - 17: ``u_rx.u_alive_sync.meta`` never reset
     - The flop follows its input within one cycle, and every reset lasts many
       cycles, so no output differs after a reset of the specified length.
     - listed
   * - 20: ``test_mode`` stuck at 0 in the link reset mask
     - A real gap: no run checked that test mode masks the soft resets.
     - the linkreset run now holds a copy with ``link_reset``, raises
       ``test_mode`` and checks the discard (commit ``64a1791``); caught since
   * - 29: ``u_link.next_valid_q`` never reset
     - The link holds its framer in the halt state after a reset, which clears
       the flop before it is read.
     - listed
   * - 104: a write-enable bit of the common-mode token queue stuck at 1
     - The bit is bit 12 of a frame number, which a short run never reaches.
     - listed (a long counter)

After the change (commit ``64a1791``, 16 bins) the run gave::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 247 s

with survivors 12, 17, 29 and 104 as read above: 27 of 30 caught over all
modules and 19 of 20 in control logic.

The pedestal unit's extra stage (commit ``f73e42e``) moved the draw. The run
on that commit passed with 26 of 30 over all modules and the same control
figure. The new survivor, 18, makes the comparison ``bin <= i`` of the
histogram increment always true. It was first read as the comparison at
``i = 15``, which is always true anyway, but that reading was wrong (see
below). The bar was met exactly, with no margin.

Tests for the survivors
-----------------------

On the RTL of commit ``d035376`` (pedestal read path) the same mutants
survive, numbered 12, 16, 18, 29 and 103. The proof for mutant 1
(``u_cm.queue`` never reset) now stops at its frame limit (``Reached limit on
the number of timeframes (8)``), so the tool counts 1 as a survivor too, and
with the bench of that commit the check fails::

    FAIL  mutants      1 of 2 items passed, 313 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

We read every survivor again in the netlist that the check simulates
(``mutants/mutated.v``), where the mutant's select bit shows the exact signal,
and gave the bench a run wherever an output can differ.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
     - Answer
   * - 18: ``bin[p] <= i`` stuck at 1 in ``dhp_cm_hist``
     - In the netlist it is pixel 1's bin against 5 (``_02555_[15:12] <= 3'h5``),
       not against 15. Bin 5's cumulative count then takes pixel 1 of every
       group whatever its bin, 64 pixels a row. A row whose median lies in
       coarse bin 6 or above (96 ADU and up) gets a fine-pass base 64 too high
       and a wrong median. Every bench row had a common mode of 40 to 63 ADU.
     - The commonmode run ends with a frame whose row levels step from 0 to
       252 ADU by 4, so that some median falls in every coarse bin. Caught:
       ``frame 1 word 53: a000161860030000, expected a000161861030000``
       (median 0x60 for 0x61).
   * - 103 (104 before): write enable of bit 116 of the common-mode token
       queue stuck at 1
     - Bit 116 is bit 12 of the frame number in queue entry 4, which then
       follows the incoming token in every cycle. It shows only when a token
       of a frame below 4096 waits in entry 4 while one of frame 4096 or
       above arrives, and no run came near frame 4096.
     - The framing run counts frames up to 4095 with frames of one short row
       (about 245 us of ADC time). Frame 4095 ends with a full row and three
       short rows whose tokens wait in entries 2 to 6 for the full row's median
       while frame 4096 opens, and frames 4094 to 4096 are triggered. Caught:
       ``frame 4095 word 6: a1fff14100000000, expected a0fff14100000000``.
   * - 12: ``u_frame.u_ring.bist_a_wen_q`` inverted
     - Every march write on port A of the hit ring becomes no access, and
       every march read becomes a write of the expected word, which the kit's
       model returns on ``A_DOUT``. The last element (r0) writes 0 to every
       word before the port B pass reads 0. With good macros the result, the
       contents after the test and every output stay the same. Only a bad cell
       shows the difference, and the top-level bench cannot plant one, since it
       may not reach into the design.
     - The BIST unit bench (``tb/unit/dhp_mbist_tb.sv``) now also plants a
       stuck-at-0 cell in the ring, which the port B pass cannot see. It passes
       on the RTL and fails with the mutation made by hand in a copy of
       ``dhp_sram_ring.sv`` (fail map ``0100100010`` for ``0101100010``).
       Sign-off runs no unit bench, so 12 stays a survivor there.
   * - 16 (17 before): ``u_rx.u_alive_sync.meta`` never reset
     - The flop carries ``adc_alive`` into the receiver's core side. Whatever
       resets the core side (``rst_n``, the BIST hold) also resets the ADC side
       at once, which clears ``adc_alive``, and ``adc_alive`` rises again only
       at the third ``adc_clk`` edge after the reset ends, later than the core
       side's release at the second core edge. So with ``core_clk`` running
       the flop samples 0 in the reset and holds 0 at its end, as a reset
       would leave it. It differs only for a reset shorter than one core cycle
       or with ``core_clk`` stopped, which the interface rules out.
     - Equivalent under the interface's reset rule; listed.
   * - 29: ``u_link.next_valid_q`` never reset
     - Only the word prefetch reads it, and only while ``in_frame_q`` is set.
       A reset sets ``in_reset_q``, so ``halt`` is high at the first core edge
       after any reset and clears the flop before a frame can start. No output
       can differ, whatever the reset's length.
     - Equivalent; listed.
   * - 1: ``u_cm.queue`` never reset
     - Entries are read only while ``queue_count`` is not zero, so every entry
       read after a reset has been written since.
     - Equivalent; listed.

Other bench changes in the same pass:

- The resets run starts with ``rst_n`` high and both clocks running, so the
  chip runs from its start state before its first reset. The bench turns the
  RTL assertions off at time 0 and on once ``rst_n`` has been applied. Then
  every reset is applied at its minimum length in mid-traffic, while a frame
  is on the links and the next one streams in: ``rst_n`` alone, the two soft
  resets alone and together, and all three together. After ``rst_n`` every
  register reads its reset value and the first link beat must be K28.5 coded
  for a negative disparity. A soft reset lasts one write packet (about
  1.75 us), the shortest the command lane can give, against 200 ns and
  100 ns in the interface.
- The registers run drives ``EXTRA_ROWS`` with 65,534 one-word rows outside a
  frame and reads 0xFFFE, then 0xFFFF after three more rows and again after
  three more, and 0 after ``clear_counters``.
- With bench seeds other than 1 the linkreset run could stop on the
  receiver's ``a_no_overflow`` assertion (seed 3 at 254.5 us, also with the
  bench of ``d035376``). While ``test_mode`` is high the capture flops run on
  ``core_clk`` and caught the ADC model's glitches before each half settles
  as words. The ADC bus is now held at 0 in that window.

Each new check was seen to fail on a copy of the RTL with a planted fault:
a serializer that starts at positive disparity (``lane 0 starts with
1100000101 after reset``), a counter that wraps (``register 08 reads 0001,
expected ffff``), and ``last_median`` without a reset (``register 11 reads
00a4, expected 0000``). The last one passes from the zero state and fails only
from a random one.

Sign-off's bench step starts a run from the zero state unless the run asks
otherwise, and the mutant check from all ones. The resets run carries
``+verilator+rand+reset+2 +verilator+seed+7`` in ``design.json``, so sign-off
runs it from a random start. Further random starts were run by hand: every
run with bench seeds 1 to 6, each with its own Verilator seed, and the resets
run with five more Verilator seeds, all passing.

With these tests, on ``d035376``, ``signoff run signoff/dhp.toml --only
lock,design,bench,coverage,mutants`` gave::

    PASS  bench        16 of 16 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 316 s
            note: survivor 1 (all): rtl/dhp_cm.sv:258: u_core.u_cm.queue is never reset
            note: survivor 12 (all): rtl/dhp_sram_ring.sv:69: u_core.u_frame.u_ring.bist_a_wen_q inverted
            note: survivor 16 (all): rtl/dhp_sync.sv:13: u_core.u_rx.u_alive_sync.meta is never reset
            note: survivor 29 (all): rtl/dhp_link.sv:329: u_core.u_link.next_valid_q is never reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of ``d035376``
     - With these tests
   * - Mutants over all modules
     - 25 of 30 (fail)
     - 26 of 30
   * - Mutants in control logic
     - 19 of 20
     - 20 of 20
   * - Line coverage
     - 99.2% (1,735 of 1,749)
     - 99.2% (1,735 of 1,749)
   * - Branch coverage
     - 97.6% (724 of 742)
     - 97.6% (724 of 742)
   * - Simulated time, twelve runs
     - 3.9 ms
     - 6.0 ms
   * - Wall time of the twelve runs in the mutant check
     - 6.1 s
     - 9.1 s

The new runs reach no line or branch that was not reached before.

The same command on the RTL of commit ``f32561b`` (BIST fail flag and row
buffer read select changed since) settled the proof for mutant 1 again::

    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 421 s
            note: survivor 12 (all): rtl/dhp_sram_ring.sv:69: u_core.u_frame.u_ring.bist_a_wen_q inverted
            note: survivor 16 (all): rtl/dhp_sync.sv:13: u_core.u_rx.u_alive_sync.meta is never reset
            note: survivor 29 (all): rtl/dhp_link.sv:329: u_core.u_link.next_valid_q is never reset

with ``90 % (at least 85), 27 of 30 caught (1 others proved equivalent)``
over all modules, 20 of 20 in control logic, and 99.2% of lines (1,733 of
1,747) and 97.6% of branches (724 of 742). The margin is one mutant, and it
depends on a proof that settled on one RTL and not on the other. The
survivors left are equivalent or need a bad macro cell, so no top-level run
can catch them.

Clock gate enables
------------------

Release 1.2 gates the core clock. Synthesis (Yosys's ``clockgate``) places one
``sg13g2_slgcp_1`` ahead of every set of eight or more core-clock flops that
share an enable, 138 gates over 3,665 flops, and the RTL is unchanged. A gate
whose enable is stuck low freezes its flops. One stuck high makes them load
their D input in every cycle, which does no harm only where the value loaded
outside the enable is never read. So each kind of enable gets both mutants.

We grouped the gates by what their enable means, from the flop names and the
RTL, and took one gate of each kind. That is the gate with most flops, and
among equal gates of an array the one of entry 0, which every run fills first
after a reset. A mutant ties the gate's ``GATE`` pin to a constant in the
synthesized netlist of release 1.2's trial g1, runs the twelve runs of
``design.json`` with ``signoff/checks/port_trace.py`` and compares every port
trace with those of release 1.1's RTL. It is caught when a run fails or any
trace differs. The ``resets`` run starts from a random state and is compared
from 16 cycles after its first reset. For example, with the g1 netlist as
``--netlist``::

    python3 signoff/checks/port_trace.py --netlist synth.v --label mut__40839__1 \
        --force-gate _40839_=1 --reference build/own/port_trace/r11_rtl --cpus 8-14

In the table, a caught mutant is given with its first failing run in
``design.json`` order and the number of the twelve runs that fail or differ.
The last two rows are the other stages of the pedestal word line, tied high as
a check on the argument below.

.. list-table::
   :header-rows: 1

   * - Kind (gates, flops)
     - Gate
     - Flops
     - Example registers
     - Held low
     - Held high
   * - Pixel or hit pipeline stage valid (12, 901)
     - ``_40839_`` (``increment_valid``)
     - 144
     - ``u_cm.u_median.fine_count``
     - caught, ``peak`` (11)
     - survives
   * - Pedestal word take (3, 207)
     - ``_40797_`` (``word_take``)
     - 69
     - ``u_ped.line_data``, ``line_col``, stage 0
     - caught, ``peak`` (11)
     - survives
   * - Hit result slot write (24, 384)
     - ``_40812_``
     - 16
     - ``u_cm.u_hits.entry_hits``, entry 0 slot 0
     - caught, ``peak`` (11)
     - caught, ``peak`` (11)
   * - Queue or FIFO push (24, 596)
     - ``_40730_``
     - 35
     - ``u_frame.dq_frame``, ``dq_words`` and flags, entry 0
     - caught, ``peak`` (11)
     - caught, ``overwrite`` (2)
   * - Event or frame descriptor update (25, 455)
     - ``_40761_``
     - 28
     - ``u_frame.idx_number``, ``idx_start``, slot 0
     - caught, ``rxreset`` (3)
     - caught, ``peak`` (11)
   * - Pedestal upload or fill write (6, 231)
     - ``_40801_`` (``ped_wr_valid``)
     - 75
     - ``u_ped.upload_addr``, ``upload_bank``, ``upload_data``
     - caught, ``commonmode`` (2)
     - survives
   * - Command-lane decode or packet field (13, 182)
     - ``_40737_``
     - 24
     - ``u_cmd.payload_q``
     - caught, ``peak`` (12)
     - caught, ``peak`` (11)
   * - Configuration register write (3, 32)
     - ``_40802_``
     - 16
     - ``u_regs.scratch``
     - caught, ``registers`` (2)
     - caught, ``registers`` (1)
   * - Counter pulse (9, 144)
     - ``_40798_``
     - 16
     - ``u_regs.counter``, ``FRAMES``
     - caught, ``rxreset`` (4)
     - caught, ``rxreset`` (4)
   * - Pointer or sequence number step (9, 108)
     - ``_40732_``
     - 21
     - ``u_frame.cp_count``, ``cp_read``
     - caught, ``peak`` (11)
     - caught, ``peak`` (11)
   * - Link symbol, beat or word load (5, 248)
     - ``_40781_``
     - 64
     - ``u_link.next_q``
     - caught, ``peak`` (11)
     - caught, ``peak`` (11)
   * - Link framer not halted (1, 64)
     - ``_40782_``
     - 64
     - ``u_link.word_q``
     - caught, ``peak`` (12)
     - survives
   * - Receiver word or event (2, 94)
     - ``_40775_``
     - 64
     - ``u_rx.rx_data``
     - caught, ``peak`` (11)
     - caught, ``peak`` (11)
   * - BIST step (2, 19)
     - ``_40863_``
     - 10
     - ``u_mbist.bist_addr``, ``bist_data``
     - caught, ``bist`` (1)
     - survives
   * - Pedestal word take, stage 1
     - ``_40796_``
     - 69
     - ``u_ped.line_data``, ``line_col``, stage 1
     - not run
     - survives
   * - Pedestal word take, stage 2
     - ``_40795_``
     - 69
     - ``u_ped.p_pixel``, ``p_col``
     - not run
     - caught, ``peak`` (11)

Every held-low mutant is caught, so no enable needs a new test for that. Nine
fail in every run with pixel data, which is all but ``cmdlane``, and the other
five only in the runs that exercise their registers (uploads, scratch writes,
counter reads, the BIST, a second frame in one index slot). The frame index
slot is the subtle one. Held low, slot 0 keeps its reset contents (frame 0,
start 0), which are exactly frame 0's entry after a reset, so only a run that
triggers a later frame of slot 0 sees it: frame 8 in ``rxreset`` and
``resets``, frame 4096 in ``framing`` (``trigger 8 of frame 8 answered by a
miss``).

Nine of the fourteen held-high mutants are caught. Five survive, and so does
stage 1 of the pedestal word line. None of them is equivalent in the strict
sense, because in each the registers load a new value in some cycle in which
the enable is low. But in each the new value is never read before the next
enabled load replaces it, so no port or register read can show it and no test
can kill it. We list them as equivalent at the ports, for these reasons (line
numbers of the current RTL):

- ``_40839_``, fine counters (``dhp_cm_median.sv`` lines 95-193).
  ``fine_rd_en`` stays high for exactly 32 cycles after each start, and the
  read-valid pipe only delays it, so ``increment_valid`` covers the 32 words
  of a pass without a gap. With the gate high the counters keep adding the
  last ``increment_q`` after the pass. The search result is loaded into
  ``median`` only in the ``fine_done`` cycle, which follows the last increment
  at once, and the next pass starts from zero with ``increment_first``.
- ``_40797_`` and ``_40796_``, stages 0 and 1 of the pedestal word line
  (``dhp_ped.sv`` lines 63-72 and 246-278). With the gate high, stage 0
  follows ``rx_data`` and ``rx_col`` in every cycle (the receiver loads
  ``rx_data`` whenever its FIFO has a head), and stage 1 follows stage 0. For
  a word taken in cycle t, stage 1 reads stage 0 in cycle t+1 and stage 2
  (``p_pixel``) reads stage 1 in cycle t+3. With stage 0's gate high, stage 0
  holds in cycle t+1 what it loaded at the end of cycle t, which is the taken
  word. With stage 1's gate high, stage 1 holds in cycle t+3 what stage 0 held
  in cycle t+2, still the taken word, because ``rx_ready`` is low in cycle t+1
  and no word is taken then.
- ``_40801_``, pedestal upload buffer (``dhp_ped.sv`` lines 81-98 and 135-155,
  ``dhp_cmd.sv`` lines 305-310). The buffer is read only through
  ``upload_write``, which needs ``upload_pending``, and only ``ped_wr_valid``
  sets that, loading the buffer in both netlists. The command decoder changes
  ``ped_wr_row``, ``ped_wr_col`` and ``ped_wr_data`` only in the cycle in
  which it raises ``ped_wr_valid``, so the buffer keeps the same word until
  the next upload. The registers differ only after a reset of the functional
  units alone (the BIST hold) that follows an upload. The buffer then takes
  the decoder's last word in place of 0 while ``upload_pending`` is low.
- ``_40782_``, framer word register (``dhp_link.sv`` lines 272-397). This
  gate's enable is not a load condition but "framer not halted" (neither
  ``link_reset`` nor ``link_in_reset``), high in 99.94% of the ``peak`` run's
  cycles, and the load conditions stay in the flops' D logic. With the gate
  high, ``word_q`` can shift or reload in the first cycle of a halt, while
  ``in_frame_q`` is still set. Outside a frame nothing reads ``word_q``, since
  ``emit`` and the CRC update need ``produce``, and every frame begins with
  ``frame_start`` loading the header, which cannot happen during a halt.
- ``_40863_``, BIST address and data (``dhp_mbist.sv`` lines 162-218). With
  the gate high, ``bist_addr`` and ``bist_data`` also load outside ``MARCH``
  and ``PORT_B``, and ``bist_addr`` moves for example to address 0 after the
  port B pass. The wrappers register both next to each macro, and a macro uses
  its BIST address and data only while ``BIST_MEN`` is high. The controller
  registers ``BIST_MEN`` from the same two states, in which both netlists load
  the same values.

The extra runs show that the argument holds for a gate and not for its kind.
Stage 2 of the same word line (``_40795_``) is caught held high. Its upper
half is used two cycles after its load, and with the gate high it has by then
taken stage 1 again, which already holds the next word when words come two
cycles apart (``frame 0: 226 payload words, expected 256`` in ``peak``).

We did not mutate the other 122 gates, and a held-high result can differ
between gates of one kind, as the word line shows. The netlist has no scan
chains yet (``SCE`` tied low), so shift is not simulated, and the simulation
has zero delay with the kit's latch model of the gate. Each mutant took 3 to 4
minutes, almost all of it the Verilator build (164 to 215 s), and two ran at a
time.
