Waikato-DHP interface
=====================

This document gives what is seen at the pins of ``dhp_chip``: the ports, the ADC
bus, the command lane and its packets, the registers, and the link frames. It is
written to be verified from. The reference model in ``model/`` implements every
format here bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Function
   * - ``adc_data[31:0]``
     - in
     - south
     - ADC pixel bus, double data rate against ``adc_clk``; ``adc_data[5:0]`` are the scan inputs in test mode
   * - ``adc_strobe``
     - in
     - south
     - row and frame markers, double data rate
   * - ``adc_clk``
     - in
     - south
     - forwarded ADC clock, 50 MHz nominal, asynchronous to ``core_clk``
   * - ``core_clk``
     - in
     - north
     - core clock, 120 MHz (8.333 ns); 25 MHz during scan shift
   * - ``cmd_in``
     - in
     - north
     - command lane, 8b/10b at 40 Mb/s, system-synchronous to ``core_clk``
   * - ``lnk_data[5:0]``
     - out
     - north
     - six 8b/10b link lanes at 60 Mb/s; scan outputs in test mode; BIST done and fail on lanes 0 and 1 in BIST mode
   * - ``lnk_clk``
     - out
     - north
     - forwarded 60 MHz link clock
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - west
     - test mode: every clock domain on ``core_clk``, resets from ``rst_n`` only
   * - ``scan_en``
     - in
     - east
     - scan shift enable, used with ``test_mode``
   * - ``bist_en``
     - in
     - east
     - memory BIST request, asynchronous

``test_mode``, ``scan_en`` and ``bist_en`` are static while the chip works.
``test_mode`` and ``bist_en`` must never be high together.

Operating modes
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - 0
     - normal data taking
   * - scan shift
     - 1
     - 1
     - 0
     - six chains shift from ``adc_data[5:0]`` to ``lnk_data[5:0]`` on ``core_clk`` at 40 ns
   * - scan capture
     - 1
     - 0
     - 0
     - one capture cycle between shifts
   * - memory BIST
     - 0
     - 0
     - 1
     - functional units held in reset, march test of all ten macros

ADC bus
-------

The ADC sends eight 8-bit pixels per ``adc_clk`` cycle, four on each edge. The
half launched by the rising edge carries pixels 0 to 3 of the cycle's word and
strobe bit ``sa``. The half launched by the falling edge carries pixels 4 to 7
and strobe bit ``sb``. Pixel ``k`` of a half is on ``adc_data[8k+7:8k]``. Data
and strobe settle at most 4 ns after the edge that launched them and stay
until the next edge. The chip captures the rising half on the falling edge and
the falling half on the next rising edge.

A row is 32 words of eight pixels. Word ``c`` of a row carries channels ``8c``
to ``8c+7``, pixel ``k`` being channel ``8c+k``. The strobe bits of a cycle
mark the word:

.. list-table::
   :header-rows: 1

   * - ``sa``
     - ``sb``
     - Meaning
   * - 0
     - 0
     - idle cycle, no data
   * - 1
     - 0
     - a data word that continues the current row
   * - 1
     - 1
     - the first word of a row
   * - 0
     - 1
     - the first word of a row that starts a frame (frame marker)

Rows may follow each other with no idle cycle. An idle cycle or the first word
of the next row ends a row, so the ADC must send at least one idle cycle after
the last row it sends. A continuing word with no row open is ignored. A row is accepted when it has exactly 32 words. A
row with fewer or more words is dropped: its pixels are not used, and it leaves
a row record with the bad-length flag and no hits. A frame is 64 rows and opens
at a frame marker. It closes after its 64th row. A frame marker that arrives
before the 64th row closes the open frame as a short frame and opens a new one.
Rows that arrive when no frame is open (after the 64th row without a new
marker, or after a reset before the first marker) are dropped and counted in
``EXTRA_ROWS``; they leave no record.

The chip accepts one row every 76 core cycles with no back-pressure. An ADC at
20 ns sends a row every 76.8 core cycles.

Pad order
---------

The south edge carries, from west to east: ``adc_data[31]`` down to
``adc_data[16]``, ``IOVSS``, ``adc_strobe``, ``adc_clk``, ``IOVDD``,
``adc_data[15]`` down to ``adc_data[0]``. This is the ADC chip's pin order on
the module flex. The north edge carries, from west to east: ``VDD``, ``VSS``,
``IOVDD``, ``lnk_data[0]`` to ``lnk_data[5]``, ``lnk_clk``, ``core_clk``,
``cmd_in``, ``IOVSS``, ``VSS``, ``VDD``. The west edge carries, from south to
north, ``VDD``, ``VSS``, ``IOVDD``, ``rst_n``, ``test_mode``, ``IOVSS``, ``VSS``,
``VDD``, and the east edge the same with ``scan_en`` and ``bist_en`` in place
of ``rst_n`` and ``test_mode``.

Pixel processing
----------------

Every pixel of an accepted row goes through these steps, with all values
unsigned 8-bit unless stated.

1. Pedestal subtraction: ``corrected = clamp(pixel - pedestal + PED_OFFSET, 0, 255)``,
   with the pedestal of the pixel's channel and of the row's index in the frame.
2. Median: the row's median ``m`` is the 128th smallest of its 256 corrected
   values (rank 127 counting from 0).
3. Hits: ``d = corrected - m`` as a signed value. A pixel with ``d >= THRESHOLD``
   is a hit with amplitude ``d`` (1 to 255 for a threshold of at least 1).
4. Compaction: the first 12 hits in channel order are kept. The row header
   gives the total number of hits, and sets the overflow flag when it exceeds 12.

Row record
----------

A row record is one header word and ``ceil(hits/4)`` hit words (0 to 3), all
64 bits. A dropped row has the header alone.

.. list-table:: Row header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``4'hA``
   * - 59:44
     - frame number
   * - 43:38
     - row index in the frame, 0 to 63
   * - 37:34
     - hits recorded, 0 to 12
   * - 33
     - overflow: more than 12 hits
   * - 32
     - bad length: the row was dropped
   * - 31:24
     - median (0 for a dropped row)
   * - 23:15
     - total hits, 0 to 256 (0 for a dropped row)
   * - 14:0
     - 0

A hit word holds four hits of 16 bits, the first in bits 63:48, then 47:32,
31:16 and 15:0. A hit is the channel in its upper byte and the amplitude in its
lower byte. Unused slots of the last hit word are 0.

Frame numbers count frames from 0 after ``rst_n`` and wrap at 65,536. Each
frame marker that opens a frame takes the next number.

Command lane
------------

``cmd_in`` carries 10-bit 8b/10b symbols at 40 Mb/s. Each bit lasts exactly
three core clock periods, and every bit boundary lies on a rising edge of
``core_clk``. The line settles at most 12 ns after the bit starts. The chip
samples each bit two or three core cycles after it starts, at a phase found by
training.

Training starts when ``rst_n`` is released and when ``CONTROL.retrain`` is
written. For 1,536 core cycles the chip samples the line every cycle and counts,
for each of the three phases, the cycles in which the sample differs from the
previous one. It then selects the phase ``p`` that saw no transition while the
phase before it did. With a single transition phase ``x`` this is ``x + 1``,
and with two it is the phase after the later one. Both choices lie two or three
cycles after the bit start, inside the window that the timing constraints
guarantee, so the arrival may move anywhere from 0 to 12 ns after training
without an error. If no phase qualifies (no transition, or transitions in all
three phases), training repeats. The sender must send idle commas (K28.5)
throughout training. ``STATUS.trained`` is set once a phase is chosen and the
first comma has aligned the symbol boundary.

The chip aligns its symbol boundary to every K28.5 it sees in the bit stream.
Symbols are sent bit ``a`` first (``abcdeifghj``). Running disparity starts
negative at the sender and is checked by the chip.

Packets
~~~~~~~

Between packets the sender sends K28.5. A packet is K27.7, an opcode byte, its
payload bytes, and K29.7.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Payload
     - Action
   * - ``0x10``
     - write
     - address, data high byte, data low byte
     - writes a 16-bit register
   * - ``0x11``
     - read
     - address
     - sends a read-back frame with the register's value
   * - ``0x20``
     - trigger
     - frame number high byte, low byte
     - requests the frame of that number
   * - ``0x30``
     - pedestal row
     - row index (0 to 63), then 256 pedestals in channel order
     - writes the row's 256 pedestals, eight at a time as they arrive
   * - ``0x31``
     - pedestal fill
     - value
     - writes the value to all 16,384 pedestals

A packet is discarded and ``CMD_ERRORS`` counts one when any of these occurs: a
code violation or disparity error inside it, a K character other than K29.7
before its last payload byte, a payload of the wrong length, an unknown opcode,
or a row index above 63. A data character outside a packet also counts one. A K28.5 inside a packet
ends it and a K27.7 inside a packet discards it and starts a new one, each
counting one. After an error the rest of the packet is ignored until the next
K29.7, K28.5 or K27.7. Code violations between packets are not counted.
The words of a pedestal row packet that were complete before its error stay
written. A write to a read-only or unused address has no effect. A read of an
unused address returns 0.

The pedestal table is not cleared by ``rst_n``, so its contents after power-up
are unknown until a fill or an upload. A pedestal fill takes at most 1,024 core cycles (8.5 us) under full ADC
traffic, and ``STATUS.fill_busy`` is set meanwhile. A pedestal row packet whose
opcode arrives while a fill is busy is discarded and counted in
``PED_REJECTS``. A packet needs 1 us to arrive, so a row packet sent 8 us after
the end of a fill packet is always accepted. Pedestal writes land between the
receiver's reads. A row being processed while its pedestals change sees, pixel
word by word, either the old or the new word.

Packets take effect in the order they arrive. A read returns the value after
every write whose packet ended before it.

Registers
---------

Registers are 16 bits. Counters are 16 bits, saturate at ``0xFFFF``, and clear
on ``rst_n`` and on ``CONTROL.clear_counters``. An event in the cycle of the
clear is lost. A write to ``PED_OFFSET`` or ``THRESHOLD`` applies to the rows
that reach the unit after it, and a row in progress may see either value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``ID``
     - read
     - ``0xD4B1``
     - chip identifier
   * - ``0x01``
     - ``CONTROL``
     - read/write
     - 0
     - bit 0 ``rx_reset``, bit 1 ``link_reset``, bit 2 ``retrain`` (reads 0), bit 3 ``clear_counters`` (reads 0)
   * - ``0x02``
     - ``PED_OFFSET``
     - read/write
     - 32
     - bits 7:0, offset added in pedestal subtraction
   * - ``0x03``
     - ``THRESHOLD``
     - read/write
     - 10
     - bits 7:0, hit threshold above the median
   * - ``0x04``
     - ``STATUS``
     - read
     -
     - bit 0 ``fill_busy``, bit 1 ``trained``, bit 2 ``in_frame``, bit 3 ``bist_done``, bit 4 ``bist_fail``, bit 5 ``rx_in_reset``, bit 6 ``link_in_reset``
   * - ``0x05``
     - ``CMD_PHASE``
     - read
     -
     - bits 1:0 selected phase, bits 15:2 0
   * - ``0x06``
     - ``FRAMES``
     - read
     - 0
     - frames opened
   * - ``0x07``
     - ``BAD_ROWS``
     - read
     - 0
     - rows dropped for their length
   * - ``0x08``
     - ``EXTRA_ROWS``
     - read
     - 0
     - rows dropped outside a frame
   * - ``0x09``
     - ``SHORT_FRAMES``
     - read
     - 0
     - frames closed before 64 rows
   * - ``0x0A``
     - ``TRIGGERS``
     - read
     - 0
     - triggers accepted into the queue
   * - ``0x0B``
     - ``MISSES``
     - read
     - 0
     - triggers answered by a miss frame
   * - ``0x0C``
     - ``OVERRUNS``
     - read
     - 0
     - triggers dropped because the trigger queue was full
   * - ``0x0D``
     - ``CMD_ERRORS``
     - read
     - 0
     - discarded packets and stray data characters
   * - ``0x0E``
     - ``PED_REJECTS``
     - read
     - 0
     - pedestal row packets discarded during a fill
   * - ``0x0F``
     - ``LINK_DISCARDS``
     - read
     - 0
     - frames discarded by a link reset, and read-back requests dropped because the read-back queue was full
   * - ``0x10``
     - ``SCRATCH``
     - read/write
     - 0
     - no function
   * - ``0x11``
     - ``LAST_MEDIAN``
     - read
     - 0
     - bits 7:0, median of the last accepted row
   * - ``0x12``
     - ``BIST_FAIL``
     - read
     - 0
     - bits 9:0, one per macro: pedestal banks 0 to 3, row buffer 0 and 1, hit ring 0 and 1, triggered-frame FIFO 0 and 1

``rx_reset`` and ``link_reset`` are soft resets held for as long as the bit is
1. ``retrain`` and ``clear_counters`` act once when written with 1.

Triggers and the frame copy
---------------------------

A trigger names a frame by number. The chip keeps an index of the last eight
frames in the hit ring. Triggers wait in a queue of four. A trigger that finds
the queue full is dropped and counted in ``OVERRUNS``. The queue is served in
order. The frame manager starts a copy only when the triggered-frame FIFO has
room for 256 words and the descriptor queue has room, then moves one word a
cycle. A copy never reads a record that the writer has not finished, so the
copy of the frame being written waits for each record. A frame that is not in
the index, is newer than the newest frame, or whose first word is fewer than
eight words ahead of the ring writer when its copy would start is answered by
a miss frame (no words, miss flag). The eight words cover the cycles between
that test and the copy's first read, in which the writer may still write a
record. A frame closed short is sent with the short flag and the records it
has. The ring holds 512 words, two frames at the hit limit and more when rows
have fewer hits. Of two frames at the hit limit, the older can be copied until
the last two rows of the newer one are written.

Link frames
-----------

The six lanes send one 8b/10b symbol each every 20 core cycles (10 ``lnk_clk``
cycles), together forming a beat of six bytes. Each lane has its own running
disparity, negative after reset. Symbols go out bit ``a`` first. ``lnk_data``
changes after the rising edge of ``lnk_clk`` and is sampled at the next rising
edge.

An idle beat carries K28.5 on all six lanes. A frame begins with one beat of
K27.7 on all lanes. Then come the frame's bytes: the header word, the payload
words and the CRC, with every 64-bit word sent most significant byte first.
Byte ``k`` of this sequence goes in beat ``k / 6`` on lane ``k mod 6``. Lanes
left over in the last beat carry K28.5. Idle beats follow until the next frame.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Data frame
     - Read-back frame
   * - 63:60
     - ``4'h5``
     - ``4'h6``
   * - 59:44
     - frame number
     - bits 59:52 register address, 51:44 data high byte
   * - 43:36
     - trigger number: the count of triggers accepted into the queue before this one, from 0 after ``rst_n``
     - data low byte
   * - 35
     - miss
     - 0
   * - 34
     - short frame
     - 0
   * - 33:9
     - 0
     - 0
   * - 8:0
     - payload words, 0 to 256
     - 0

The payload of a data frame is the frame's row records in row order. The CRC is
CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection, no final XOR) over the header and payload bytes, sent high byte
first.

A read-back frame is sent at the next frame boundary ahead of any data frame.
Read-back requests wait in a queue of four. A request that finds it full, or that arrives
while the link is in reset, is dropped and counted in ``LINK_DISCARDS``. A data frame is never interrupted.

A frame at the hit limit is 2,058 bytes and its start beat, 344 beats or 6,880
core cycles (57.3 us).

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released in
each clock domain by a synchronizer. It must stay low for at least 100 ns with
``core_clk`` and ``adc_clk`` running. After release the receiver waits for a
frame marker, the command lane trains, and the link sends idle beats.

``CONTROL.rx_reset`` resets the receiver alone: both sides of its FIFO, the row
assembly and the frame count state. The open frame is closed as a short frame
with the records it has, and an unfinished row leaves a record with the
bad-length flag. Pedestals,
histograms in progress and the hit ring are kept. After release the receiver
resumes at the next frame marker. While the bit is set, ``STATUS.rx_in_reset``
is 1 and the ADC bus is ignored. The read side leaves reset only after the ADC
side has left it, so the bit must be held for at least 200 ns and ``adc_clk``
must run for the receiver to come out of reset.

``CONTROL.link_reset`` resets the link alone: the framer, CRC, encoders and
serializers, the read-back queue, the descriptor queue, both pointers of the
triggered-frame FIFO and the copy in progress. Every frame in the FIFO, being
copied or being sent is discarded and counted in ``LINK_DISCARDS``. Queued triggers are kept
and served after release. The link then sends idle beats and starts only whole
frames. The bit must be held for at least 100 ns.

In test mode all domains take their reset from ``rst_n`` and the soft resets
have no effect. ``bist_en`` holds every functional unit but the command lane
and the registers in reset.

Memory BIST
-----------

When ``bist_en`` rises the chip holds the functional units in reset, leaves at
least one cycle with every macro enable low, raises the macros' BIST enables,
and runs a March C- test on port A of every macro in parallel, with all-zero
and all-one words, followed by a read of port B of the two-port macros. It
then leaves one idle cycle, lowers the BIST enables and leaves another. The test
takes about 5,700 core cycles. While ``bist_en`` is high, ``lnk_data[0]`` is
done and ``lnk_data[1]`` is fail. The result stays in ``STATUS`` and
``BIST_FAIL`` until ``rst_n``. If ``bist_en`` falls before the end, the test
stops with the same guard cycles and ``bist_done`` stays 0. The test runs once
after each ``rst_n``: raising ``bist_en`` again only holds the units in reset
and shows the kept result.
