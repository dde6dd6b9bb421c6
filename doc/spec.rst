Waikato-DHP specification
=========================

.. The sections on rates, sizes, floorplan, clocking and resets are filled in
   around the unit boundaries below.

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
in stream order with the pixels and never share a cycle with them.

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
