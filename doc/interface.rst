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

A row's results come within fixed bounds of the ADC pins. The table counts
them from the rising edge of ``adc_clk`` that launches the word named, in core
cycles (T, 8.333 ns) and ``adc_clk`` periods (Ta), and gives them at 20 ns. They
hold while ``adc_clk`` runs, since a word is written into the receiver only at
the second rising edge after it and a row ends with the next ADC cycle, while
rows start at least 32 ADC cycles apart, and while no reset acts.

.. list-table::
   :header-rows: 1

   * - Result
     - Counted from
     - At most
     - At 20 ns
   * - the receiver has processed the word, so ``CONTROL.rx_reset`` no longer drops it
     - that word
     - 2Ta + 7T
     - 11.8 T
   * - ``FRAMES`` or ``EXTRA_ROWS`` includes the frame or row
     - the frame marker, or the row's first word
     - 2Ta + 7T
     - 11.8 T
   * - ``SHORT_FRAMES`` includes the frame
     - the frame marker that closes it
     - 2Ta + 6T
     - 10.8 T
   * - ``BAD_ROWS`` includes the row
     - the row's last word
     - 2Ta + 9T, or 3Ta + 5T where that is more
     - 13.8 T
   * - the row's record is in the hit ring, where a trigger can copy it
     - the row's last word
     - Ta + 97T
     - 99.4 T
   * - ``LAST_MEDIAN`` holds the row's median
     - the row's last word
     - 2Ta + 90T
     - 94.8 T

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

Frame numbers count frames from 0 after ``rst_n`` and after a memory test, and
wrap at 65,536. Each frame marker that opens a frame takes the next number.
``CONTROL.rx_reset`` does not restart them.

Command lane
------------

``cmd_in`` carries 10-bit 8b/10b symbols at 40 Mb/s. Each bit lasts exactly
three core clock periods, and every bit boundary lies on a rising edge of
``core_clk``. The line settles at most 12 ns after the bit starts. The chip
samples each bit two or three core cycles after it starts, at a phase found by
training.

Training starts at the second rising edge of ``core_clk`` after ``rst_n``
rises, and at the edge after a write to ``CONTROL.retrain`` acts. For 1,536
core cycles the chip samples the line every cycle and counts,
for each of the three phases, the cycles in which the sample differs from the
previous one. It then selects the phase ``p`` that saw no transition while the
phase before it did. With a single transition phase ``x`` this is ``x + 1``,
and with two it is the phase after the later one. Both choices lie two or three
cycles after the bit start, inside the window that the timing constraints
guarantee, so the arrival may move anywhere from 0 to 12 ns after training
without an error. If no phase qualifies (no transition, or transitions in all
three phases), training repeats. The sender must send idle commas (K28.5)
throughout training. ``STATUS.trained`` is set once a phase is chosen and the
first comma has aligned the symbol boundary. The chip ignores the line until
then and takes packets from the first K27.7 after that comma.

The chip aligns its symbol boundary to every K28.5 it sees in the bit stream.
Symbols use the 8b/10b code of Widmer and Franaszek and are sent bit ``a``
first (``abcdeifghj``). Running disparity starts negative at the sender and is
checked by the chip. After a disparity error the chip continues from that
code's ending disparity, and after a code valid at neither disparity it keeps
its own.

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
K29.7, K28.5 or K27.7. Code violations and disparity errors between packets
are not counted. ``CMD_ERRORS`` counts an error at the symbol that shows it,
so every later read includes it.
The words of a pedestal row packet that were complete before its error stay
written. A pedestal row packet that meets the BIST hold is refused and counted
once in ``BIST_REFUSALS`` rather than in ``CMD_ERRORS`` (Resets). From the
edge at which it is counted the rest of it is ignored in the same way, and the
words it wrote before the hold stay written. A write to a read-only or unused address has no effect. A read of an
unused address returns 0.

Packets act one at a time in the order they arrive. A packet acts at the fifth
or sixth rising edge of ``core_clk`` after the last bit of its K29.7 ends, the
same for every packet once the phase is trained. A write changes its register
at that edge, and a read returns the register as it was just before that edge,
so a read returns the value of every write whose packet ended before it. A
trigger enters the queue and a fill starts at that edge. A pedestal row packet
writes each word of eight pedestals as its last byte arrives. The pedestal
unit takes the word at the fifth or sixth rising edge after the last bit of
that byte ends, with the same delay as a packet's action after its K29.7.

The pedestal table is not cleared by ``rst_n``, so its contents after power-up
are unknown until a fill or an upload, and a memory test overwrites it (Memory
BIST). ``STATUS.fill_busy`` is 1 from the edge at which a fill packet acts, for
at most 1,024 core cycles (8.5 us) under full ADC traffic. A pedestal row
packet whose opcode arrives while a fill is busy is discarded and counted in
``PED_REJECTS``. A row packet that starts 966 core cycles (8.05 us) or more
after the end of a fill packet is always accepted.

Registers
---------

Registers are 16 bits. Counters are 16 bits, saturate at ``0xFFFF``, and clear
on ``rst_n`` and on ``CONTROL.clear_counters``. The Reset column gives the
value after ``rst_n``. The soft resets and the memory test leave every register
and counter as it is, ``BIST_REFUSALS`` included, except ``LAST_MEDIAN``, which
the memory test clears, ``BIST_FAIL``, which a test clears as it starts, and
the ``STATUS`` bits that show the state of the units. Bits that the table
does not list read 0, and writing them has no effect.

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
     - bit 0 ``fill_busy``, bit 1 ``trained``, bit 2 ``in_frame`` (the receiver has a frame open), bit 3 ``bist_done``, bit 4 ``bist_fail``, bit 5 ``rx_in_reset``, bit 6 ``link_in_reset``
   * - ``0x05``
     - ``CMD_PHASE``
     - read
     -
     - bits 1:0 the selected phase, 0 to 2, in a numbering that is fixed from ``rst_n`` on and otherwise free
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
     - rows dropped outside a frame, whatever their length (not counted in ``BAD_ROWS``), counted at their first word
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
     - triggers answered by a miss frame, counted when the lookup finds no frame, also when a reset then discards the miss frame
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
     - frames discarded by a link reset or at the start of the BIST hold, among them a frame whose last beat has not yet left the lanes, read-back requests waiting in the read-back queue at either, and read requests dropped because the read-back queue was full or the link was in reset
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
   * - ``0x13``
     - ``BIST_REFUSALS``
     - read
     - 0
     - triggers, reads, fills and pedestal row packets refused because the BIST hold kept their unit in reset (Resets)

``rx_reset`` and ``link_reset`` are soft resets (Resets). ``retrain`` and
``clear_counters`` act once when written with 1. A write to ``CONTROL`` writes
all four bits, so one that only retrains or clears the counters also clears
both soft-reset bits.

Triggers and the frame copy
---------------------------

A trigger names a frame by number. The chip keeps an index of the last eight
frames in the hit ring. Triggers wait in a queue of four, which does not hold
the trigger whose copy is running. A trigger that finds the queue full is
dropped and counted in ``OVERRUNS``. The queue is served in order. The frame
manager looks a trigger up when it reaches the head of the queue while the
triggered-frame FIFO has room for 256 words and the descriptor queue has room,
and then copies the frame one word a cycle. A copy never reads a record that
the writer has not finished, so the copy of the frame being written waits for
each record and ends when the frame closes. While the ADC sends no rows, that
copy and every trigger behind it wait until the frame closes at its 64th row,
at the next frame marker or at ``CONTROL.rx_reset``. A frame that is not in the
index, is newer than the newest frame, or whose first word is fewer than eight
words ahead of the ring writer when its copy would start is answered by a miss
frame (no words, miss flag). The eight words cover the cycles between that test
and the copy's first read, in which the writer may still write a record. A
frame enters the index at most 150 core cycles after the first half of its
marker word is launched at the ADC pins, so a trigger that is looked up before
then may find the frame or get a miss frame. A frame closed short is sent with
the short flag and the records it has. The ring holds 512 words, two frames at
the hit limit and more when rows have fewer hits. Of two frames at the hit
limit, the older can be copied until the last two rows of the newer one are
written.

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
     - trigger number: the count of triggers accepted into the queue before this one, from 0 after ``rst_n`` and after a memory test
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
Read-back requests wait in a queue of four. A request that finds the queue
full, or that arrives during a link reset, is dropped and counted in
``LINK_DISCARDS``, and so is every request still waiting when a link reset
acts or the BIST hold starts (Resets). A read arrives during a reset when
``STATUS.link_in_reset`` is 1 just after the edge at which it acts. A data
frame is never interrupted.

A frame at the hit limit is 2,058 bytes and its start beat, 344 beats or 6,880
core cycles (57.3 us).

A receiver aligns each lane on the comma of K28.5 and takes the alignment as
valid after four K28.5 in a row on that lane. So after the link leaves any
reset (``rst_n``, ``CONTROL.link_reset`` or the BIST hold) it sends at least
four idle beats before the start beat of a frame. Beats keep their phase, and
a read-back or data frame that waits starts no earlier than the fifth beat,
80 core cycles after the first one.

Requests that meet
------------------

Where two requests can reach one register, memory or queue, the table gives
the outcome seen at the pins. Where it says either, the order is free and both
outcomes are correct.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two packets
     - They act one at a time in the order they arrive (Packets). A packet carries one command.
   * - a write and a later read of one register
     - The read returns the written value.
   * - a counted event and a read of that counter at one edge
     - The read returns the count before the event, and the next read includes it.
   * - a counted event and ``CONTROL.clear_counters`` at one edge
     - The counter is 0 and the event is lost.
   * - a ``PED_OFFSET`` write and pixels on their way
     - Each group of four pixels (one half of an ADC word) uses either value. A row that starts at the ADC pins after the write packet ends uses the new one throughout.
   * - a ``THRESHOLD`` write and rows on their way
     - Each row uses one value, the one in force when its second pass starts, so a row in progress uses either. A row that starts after the write packet ends uses the new one.
   * - a pedestal row packet and the pixels of that row
     - Each word of eight pixels is corrected with either the old or the new pedestal word, never a mix of the two. A row that starts after the packet ends uses the new pedestals.
   * - a pedestal fill and pixels
     - Each word of eight pixels is corrected with either its old pedestal word or the fill value. A row that starts 1,030 core cycles or more after the fill packet ends uses the fill value.
   * - a pedestal row packet and a fill
     - A row packet whose opcode arrives during a fill is discarded (Packets). A fill cannot start during a row packet.
   * - two fills
     - A fill packet that arrives during a fill starts the fill again from the first word with its own value, so every pedestal ends at that value.
   * - the hit ring writer and a frame copy
     - The copy never reads an unfinished record and the writer never overtakes it, so a frame is sent whole or answered by a miss frame (Triggers and the frame copy).
   * - a trigger and the opening of its frame
     - Either, for a lookup within 150 core cycles of the frame's marker (Triggers and the frame copy).
   * - a trigger and a full trigger queue
     - The trigger is dropped and counted (Triggers and the frame copy).
   * - a read request and a full read-back queue
     - The request is dropped and counted (Link frames).
   * - a read-back and a data frame at one frame boundary
     - The read-back frame goes first (Link frames).
   * - the memory test and functional traffic
     - They never share a macro cycle. The ADC bus is ignored during the test, and commands that meet the hold are refused and counted (Resets).
   * - a packet and the BIST hold
     - A trigger, read, fill or pedestal row packet either acts or is counted once in ``BIST_REFUSALS``. A read whose read-back reaches the link after the hold, while the link is still in reset, is counted in ``LINK_DISCARDS`` instead. Register writes act (Resets).
   * - a link reset and the last beat of a frame
     - The frame is counted in ``LINK_DISCARDS`` unless its last bit has left the lanes before they go low (Resets).
   * - a link reset and queued read-backs
     - Each request waiting in the read-back queue is counted once in ``LINK_DISCARDS``.
   * - the start of the BIST hold and frames, read-backs or triggers on their way
     - Frames and read-back requests are counted in ``LINK_DISCARDS`` as at a link reset. Queued triggers, a running fill, the frames in the hit ring, and the row and frame that the receiver has open are lost without a count (Resets).
   * - a soft reset and traffic
     - As in Resets.

Resets
------

The reset network, what each reset clears and keeps, and each reset's minimum
length are in the specification (Waikato-DHP specification, Resets). The table
gives what the pins do while each reset acts and when they take the first
transfer after it. A count of edges that crosses a synchronizer from an
asynchronous event can be one edge longer.

.. list-table::
   :header-rows: 1

   * - Reset
     - While it acts
     - After it
   * - ``rst_n`` low
     - The ADC bus, the command lane and ``bist_en`` are ignored, and ``lnk_data`` and ``lnk_clk`` are low.
     - ``lnk_clk`` starts at the third rising edge of ``core_clk`` after ``rst_n`` rises. The lanes stay low until the first idle beat, whose first symbol starts at the rising edge of ``lnk_clk`` at the 41st core edge after ``rst_n`` rises. The receiver captures from the ADC cycle that starts at the second rising edge of ``adc_clk`` after ``rst_n`` rises, and opens its first frame at the first frame marker from there. The command lane trains and then takes packets (Command lane).
   * - ``CONTROL.rx_reset``
     - From the core edge after the write acts, the ADC bus is ignored and ``STATUS.rx_in_reset`` is 1. Words received and not yet processed (Pixel processing) are dropped. The row in progress is recorded with the bad-length flag and counted in ``BAD_ROWS``, and the open frame is closed short and counted in ``SHORT_FRAMES``. The command lane and the links work on.
     - The receiver captures again from the ADC cycle that starts at the second rising edge of ``adc_clk`` after the core edge that follows the one at which the clearing write acts, and opens a frame at the next frame marker. Rows that start before that marker are dropped and counted in ``EXTRA_ROWS``. ``STATUS.rx_in_reset`` reads 0 from the third core edge after the next rising edge of ``adc_clk``.
   * - ``CONTROL.link_reset``
     - Every lane is low from the rising edge of ``lnk_clk`` at W+2 when a ``lnk_clk`` edge follows the edge W at which the write acts, and at W+3 when none does, and ``lnk_clk`` runs on. Every frame in the triggered-frame FIFO, being copied or being sent is discarded and counted in ``LINK_DISCARDS``, and so is every request waiting in the read-back queue. A frame is being sent until the receiver has sampled its last bit, at the rising edge of ``lnk_clk`` 32 core cycles after the edge T at which its last beat goes to the encoders. T has a ``lnk_clk`` edge, so a write that acts at T+28 or earlier stops the lanes at T+30 or earlier and cuts and counts the frame, and one that acts at T+29 or later stops them at T+32 or later and finds it whole. When the next frame has started at T+20, a write that acts from T+20 to T+28 cuts both frames and counts two. Read requests that arrive are dropped and counted until the link leaves reset. Triggers are queued as usual and wait.
     - The link leaves reset 7 or 8 core edges after the clearing write acts. Beats keep their phase through the reset. The first idle symbol's bit ``a`` leaves at the first symbol boundary of the kept phase (a rising edge of ``lnk_clk`` at which a symbol's bit ``a`` leaves, one every 20 core cycles) that lies 20 or more core edges after the clearing write acts, so 20 to 39 edges after it. A read-back or data frame that waits starts after at least four idle beats (Link frames). Running disparity restarts negative, and queued triggers are served.
   * - ``bist_en`` high
     - Lanes 0 and 1 show done and fail from the rising edge of ``lnk_clk`` at H+2, or at H+3 when no ``lnk_clk`` edge follows H, and the other four are low (Memory BIST). The ADC bus is ignored, and register writes act. Triggers, reads, fills and pedestal row packets that meet the hold are refused and counted in ``BIST_REFUSALS`` (BIST hold and commands). At H every frame in the triggered-frame FIFO, being copied or being sent is discarded and counted in ``LINK_DISCARDS``, and so is every request waiting in the read-back queue. The lanes are forced low from the rising edge of ``lnk_clk`` at H+1 when no ``lnk_clk`` edge follows H, and at H+2 when one does, so a frame is counted when H is T+29 or earlier and is whole from T+30, when the receiver samples its last bit before the stop. Every trigger in the trigger queue, one being looked up among them, a fill in progress and the frames in the hit ring, whose index the hold clears, are lost without a count. So are the row and the frame that the receiver has open at H. They end without a row end or a frame end, so the row leaves no record and neither is counted in ``BAD_ROWS`` or ``SHORT_FRAMES``. A count that the receiver or the frame manager takes in the last cycle before H (in ``FRAMES``, ``BAD_ROWS``, ``EXTRA_ROWS``, ``SHORT_FRAMES``, ``TRIGGERS``, ``MISSES`` or ``OVERRUNS``) is lost as well.
     - The units leave reset at F+2 (BIST hold and commands). Lanes 0 and 1 drop done and fail at the rising edge of ``lnk_clk`` at F+2, or F+3 when no ``lnk_clk`` edge follows F, and every lane stays low until the first idle symbol. Its bit ``a`` leaves at the rising edge of ``lnk_clk`` at F+22 (the eleventh after F), or at F+41 (the twenty-first) when no edge follows F. The receiver then starts as after ``rst_n``, while ``lnk_clk`` has run throughout.

``rst_n`` overrides the other resets, and a unit under several resets leaves
reset after the last of them ends. In test mode every domain takes its reset
from ``rst_n`` and the soft resets have no effect.

BIST hold and commands
~~~~~~~~~~~~~~~~~~~~~~

The BIST hold starts at the core edge H, the third rising edge of ``core_clk``
after ``bist_en`` rises. It ends at the edge F, the third after ``bist_en``
falls when the test has ended, and at most the eighth when the test was still
running and must first finish its tail. The functional units are held from H
and leave reset at F+2, so an input that reaches a unit at any edge from H to
F+2 would be lost. A trigger, read, fill or pedestal row packet whose input
would be lost there is refused instead, and ``BIST_REFUSALS`` counts it once.
In the table A is the edge at which a packet acts and W the edge at which the
pedestal unit takes a word of a row packet (Packets).

.. list-table::
   :header-rows: 1

   * - Command
     - Refused when
     - Counted at
   * - trigger, fill
     - A lies in H to F+2
     - A
   * - read
     - A lies in H-1 to F+1, so its read-back reaches the link in H to F+2
     - A+1
   * - pedestal row packet
     - W of one of its words lies in H to F+2, is H-1, or is H-2 when a pixel read of the same bank delayed the word's write by a cycle
     - W, or H for a word taken before H

A read that acts at F+2 or later while the link is still in reset
(``STATUS.link_in_reset``) is dropped and counted in ``LINK_DISCARDS``. A refused row packet is ignored to its end (Packets). The
command lane gives every word its row and position, so a row packet whose
words all fall outside these edges is written whole, even when its opcode
arrived during the hold. Every trigger, fill and pedestal row packet therefore
acts or is counted once. Every read gives either a read-back frame or one
count. A read that acts from H-1 until the link has left reset is counted in
``BIST_REFUSALS`` or ``LINK_DISCARDS`` as above, and an earlier one whose read-back still waits in
the queue at H, or is the frame being sent, is counted in ``LINK_DISCARDS`` at
H (Resets).

Memory BIST
-----------

When ``bist_en`` rises the chip holds the functional units in reset, leaves at
least one cycle with every macro enable low, raises the macros' BIST enables,
and runs a March C- test on port A of every macro in parallel, with all-zero
and all-one words, followed by a read of port B of the two-port macros. It
then leaves one idle cycle, lowers the BIST enables and leaves another. The test
takes about 5,700 core cycles. While ``bist_en`` is high, ``lnk_data[0]`` is
done and ``lnk_data[1]`` is fail. The test leaves every word of every macro at
0, so every pedestal is 0 after a whole test and the table must be loaded
again. The result stays in ``STATUS`` and ``BIST_FAIL`` until ``rst_n``. A test
that runs to its end uses up the run of that ``rst_n``, so raising ``bist_en``
again only holds the units in reset and shows the kept result.

A test is stopped when ``bist_en`` falls before the controller has finished
the port B read of the last word. It stops with the same guard cycles as a
whole test and returns to idle without using up the run. ``bist_done`` stays
0, and ``BIST_FAIL`` keeps the faults found before the stop. The macros keep their
contents when the test stopped before the controller raised the BIST enables,
at the fifth core edge after H, and are unknown otherwise, so the pedestal
table must then be loaded again. The next time ``bist_en`` is high a whole
test starts from the beginning and clears ``BIST_FAIL``, and with it
``STATUS.bist_fail``, as it starts.
