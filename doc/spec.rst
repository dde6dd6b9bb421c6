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

The core-to-link handoff is synchronous. The link's core side holds the six
10-bit symbols for twenty core cycles and the serializers load them at a
symbol boundary that the core side knows from its own phase counter.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - everything
     - nothing
     - 100 ns with ``core_clk`` and ``adc_clk`` running
   * - ``CONTROL.rx_reset``
     - both sides of the receiver FIFO, the DDR capture, row assembly and frame state
     - pedestals, the rows already past the receiver, the hit ring, the link
     - 200 ns with ``adc_clk`` running
   * - ``CONTROL.link_reset``
     - framer, CRC, encoders, serializers, read-back queue, descriptor queue, triggered-frame FIFO, the copy in progress
     - trigger queue, hit ring and its index, receiver, registers
     - 100 ns
   * - ``bist_en``
     - holds the receiver, pedestal, common-mode, frame and link units in reset while high
     - registers, command lane, BIST result
     - the test's own length (about 5,700 cycles)

``rst_n`` is asserted asynchronously everywhere and released by a two-flop
synchronizer in each domain. The 100 ns minimum covers two edges of the
slowest clock (``adc_clk``) for the synchronizers to fill, plus the divider
that makes ``clk_link``, which restarts with ``clk_core``.

The receiver reset comes from a register bit in the core domain. It asserts
the ADC-side reset asynchronously through a reset synchronizer on
``clk_adc``, and holds the core side at once. When the bit falls, the ADC side
is released after two ``clk_adc`` edges and then raises an acknowledge, which
crosses back through a two-flop synchronizer. Only then does the core side
leave reset, so it never reads a FIFO whose write side is still being cleared.
Two ``clk_adc`` edges plus two core cycles is about 60 ns, and 200 ns leaves
margin for the ADC clock's phase. If ``adc_clk`` stops, the receiver stays in
reset until it runs again. When the reset hits an open frame, the open row
gets a row end with the bad flag and the frame a frame end with the short flag,
so the common-mode unit and the frame manager close what they hold.

The link reset is a level in the core domain. It clears the framer, both
pointers of the triggered-frame FIFO, its descriptors and the copy in progress
in one cycle, and resets the serializers through a synchronizer on
``clk_link``. Two ``clk_link`` cycles are 33 ns, and 100 ns leaves margin.
After release the link sends idle beats and starts only whole frames.

Resets that overlap act as the wider reset: ``rst_n`` during a soft reset
clears everything, and a receiver and a link reset together clear both units
independently. In test mode every domain takes ``rst_n`` through the bypass of
its synchronizer and the soft resets are masked, so shifted data never resets a
flop.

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
A reset of the receiver while a row is open sends that row's end with the bad
flag, then frame end with the short flag. ``dhp_ped`` takes at most one word
event every two cycles. It takes the other events in any cycle.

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
``link_reset`` (level, from ``dhp_regs``, already masked in test mode) clears
the FIFO, the descriptor queue and the copy in progress in the same cycle in
``dhp_frame`` and in ``dhp_link``. ``discard_count`` (3) gives the number of
frames discarded in the cycle that ``link_reset`` rises.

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

Counter pulses
~~~~~~~~~~~~~~

``dhp_rx`` gives ``frame_opened``, ``bad_row``, ``extra_row`` and
``short_frame``. ``dhp_frame`` gives ``trigger_accepted``, ``trigger_miss``,
``trigger_overrun`` and ``discard_count``. ``dhp_rx`` also gives ``in_frame``
and ``rx_in_reset``, and ``dhp_link`` gives ``link_in_reset``.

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
