"""Reference model of Waikato-DHP as seen at its pins."""

import collections

import codec

CHANNELS = 256
ROW_WORDS = 32
FRAME_ROWS = 64
HIT_LIMIT = 12
MEDIAN_RANK = 127
RING_WORDS = 512
FRAME_INDEX = 8
LANES = 6

DEFAULT_OFFSET = 32
DEFAULT_THRESHOLD = 10


# Pixel processing

def clamp8(value):
    return min(max(value, 0), 255)


def correct(pixels, pedestals, offset):
    return [clamp8(pixel - pedestal + offset) for pixel, pedestal in zip(pixels, pedestals)]


def median(values):
    return sorted(values)[MEDIAN_RANK]


def find_hits(corrected, median_value, threshold):
    hits = []
    for channel, value in enumerate(corrected):
        amplitude = value - median_value
        if amplitude >= threshold:
            hits.append((channel, amplitude))
    return hits


def process_row(pixels, pedestals, offset, threshold):
    """Return the median and every hit of an accepted row."""
    corrected = correct(pixels, pedestals, offset)
    median_value = median(corrected)
    return median_value, find_hits(corrected, median_value, threshold)


# Row records

def row_header(frame, row, recorded, overflow, bad, median_value, total):
    return ((0xA << 60) | ((frame & 0xFFFF) << 44) | (row << 38) | (recorded << 34)
            | (int(overflow) << 33) | (int(bad) << 32) | (median_value << 24) | (total << 15))


def row_record(frame, row, hits=(), median_value=0, bad=False):
    if bad:
        return [row_header(frame, row, 0, False, True, 0, 0)]
    kept = list(hits[:HIT_LIMIT])
    words = [row_header(frame, row, len(kept), len(hits) > HIT_LIMIT, False,
                        median_value, len(hits))]
    for first in range(0, len(kept), 4):
        word = 0
        for slot, (channel, amplitude) in enumerate(kept[first:first + 4]):
            word |= ((channel << 8) | amplitude) << (48 - 16 * slot)
        words.append(word)
    return words


def parse_header(word):
    if word >> 60 != 0xA:
        raise ValueError("not a row header: %016x" % word)
    return {
        "frame": (word >> 44) & 0xFFFF,
        "row": (word >> 38) & 0x3F,
        "recorded": (word >> 34) & 0xF,
        "overflow": (word >> 33) & 1,
        "bad": (word >> 32) & 1,
        "median": (word >> 24) & 0xFF,
        "total": (word >> 15) & 0x1FF,
        "zero": word & 0x7FFF,
    }


def parse_payload(words):
    """Split a data frame payload into row records (header fields and hits)."""
    rows = []
    position = 0
    while position < len(words):
        header = parse_header(words[position])
        count = (header["recorded"] + 3) // 4
        hits = []
        for word in words[position + 1:position + 1 + count]:
            for slot in range(4):
                value = (word >> (48 - 16 * slot)) & 0xFFFF
                if len(hits) < header["recorded"]:
                    hits.append((value >> 8, value & 0xFF))
                elif value:
                    raise ValueError("unused hit slot not zero")
        header["hits"] = hits
        rows.append(header)
        position += 1 + count
    if position != len(words):
        raise ValueError("payload ends inside a record")
    return rows


# ADC bus

def pack_half(pixels):
    value = 0
    for k, pixel in enumerate(pixels):
        value |= pixel << (8 * k)
    return value


def unpack_half(value):
    return [(value >> (8 * k)) & 0xFF for k in range(4)]


IDLE_CYCLE = (0, 0, 0, 0)
RX_RESET = "rx_reset"


def adc_row_cycles(pixels, marker=False):
    """Cycles (sa, sb, half A, half B) of one row; its length may be any number of words."""
    if len(pixels) % 8:
        raise ValueError("a row is a whole number of words")
    cycles = []
    for column in range(len(pixels) // 8):
        word = pixels[8 * column:8 * column + 8]
        if column:
            strobe = (1, 0)
        elif marker:
            strobe = (0, 1)
        else:
            strobe = (1, 1)
        cycles.append(strobe + (pack_half(word[:4]), pack_half(word[4:])))
    return cycles


def adc_cycles(rows, gap=0):
    """Cycles of a list of rows, each (pixels, marker) or (pixels, marker, idle cycles after).

    The stream always ends with an idle cycle, because only an idle cycle or
    the next row start ends a row.
    """
    cycles = []
    for row in rows:
        pixels, marker = row[0], row[1]
        idle = row[2] if len(row) > 2 else gap
        cycles.extend(adc_row_cycles(pixels, marker))
        cycles.extend([IDLE_CYCLE] * idle)
    if not cycles or cycles[-1] != IDLE_CYCLE:
        cycles.append(IDLE_CYCLE)
    return cycles


def adc_frame_cycles(frame_pixels, gap=0, marker=True):
    """Cycles of a frame given as a list of 256-pixel rows, the first with the frame marker."""
    return adc_cycles([(row, marker and index == 0) for index, row in enumerate(frame_pixels)], gap)


# Receiver framing

class Receiver:
    """Row and frame framing from the strobe code.

    Events: ("frame_start", frame), ("row", frame, row, pixels or None for a
    dropped row), ("frame_end", frame, short).
    """

    def __init__(self):
        self.next_frame = 0
        self.frame = None
        self.rows = 0
        self.words = None
        self.events = []
        self.counters = collections.Counter()

    def _end_row(self):
        words = self.words
        self.words = None
        if self.frame is None:
            self.counters["extra_rows"] += 1
            return
        bad = len(words) != ROW_WORDS
        if bad:
            self.counters["bad_rows"] += 1
            pixels = None
        else:
            pixels = [pixel for word in words for pixel in word]
        self.events.append(("row", self.frame, self.rows, pixels))
        self.rows += 1
        if self.rows == FRAME_ROWS:
            self.events.append(("frame_end", self.frame, False))
            self.frame = None

    def _open_frame(self):
        if self.frame is not None:
            self.events.append(("frame_end", self.frame, True))
            self.counters["short_frames"] += 1
        self.frame = self.next_frame
        self.next_frame = (self.next_frame + 1) & 0xFFFF
        self.rows = 0
        self.counters["frames"] += 1
        self.events.append(("frame_start", self.frame))

    def cycle(self, sa, sb, half_a, half_b):
        word = unpack_half(half_a) + unpack_half(half_b)
        if not sb:
            if not sa:
                if self.words is not None:
                    self._end_row()
            elif self.words is not None:
                self.words.append(word)
            return
        if self.words is not None:
            self._end_row()
        if not sa:
            self._open_frame()
        self.words = [word]

    def reset(self):
        if self.words is not None and self.frame is not None:
            self.counters["bad_rows"] += 1
            self.events.append(("row", self.frame, self.rows, None))
        self.words = None
        if self.frame is not None:
            self.events.append(("frame_end", self.frame, True))
            self.counters["short_frames"] += 1
        self.frame = None

    def run(self, cycles):
        for item in cycles:
            if item == RX_RESET:
                self.reset()
            else:
                self.cycle(*item)
        events = self.events
        self.events = []
        return events


# Hit ring and the frame copy decision

class RingFrame:
    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.words = []
        self.closed = False
        self.short = False


class HitRing:
    """Records in write order, addressed by the count of words written."""

    def __init__(self):
        self.written = 0
        self.index = collections.deque(maxlen=FRAME_INDEX)
        self.open = None

    def open_frame(self, number):
        self.open = RingFrame(number, self.written)
        self.index.append(self.open)

    def write_record(self, words):
        self.open.words.extend(words)
        self.written += len(words)

    def close_frame(self, short):
        self.open.closed = True
        self.open.short = short
        self.open = None

    def lookup(self, number):
        for frame in self.index:
            if frame.number == number:
                return frame
        return None

    def copy_decision(self, number):
        """The frame to copy for a trigger whose copy starts now, or None for a miss.

        The index holds the last eight frames opened, the open one included.
        A frame whose first record word has been overwritten is a miss.
        """
        frame = self.lookup(number)
        if frame is None:
            return None
        if self.written - frame.start > RING_WORDS:
            return None
        return frame


class Descriptor:
    def __init__(self, number, trigger, frame):
        self.number = number
        self.trigger = trigger
        self.frame = frame

    @property
    def miss(self):
        return self.frame is None

    @property
    def complete(self):
        return self.frame is None or self.frame.closed

    @property
    def short(self):
        return bool(self.frame is not None and self.frame.short)

    @property
    def words(self):
        return [] if self.frame is None else list(self.frame.words)


# Link frames

def data_header(frame, trigger, words, miss=False, short=False):
    return ((0x5 << 60) | ((frame & 0xFFFF) << 44) | ((trigger & 0xFF) << 36)
            | (int(miss) << 35) | (int(short) << 34) | words)


def readback_header(address, value):
    return (0x6 << 60) | ((address & 0xFF) << 52) | ((value & 0xFFFF) << 36)


def parse_frame_header(word):
    kind = word >> 60
    if kind == 0x5:
        return {"kind": "data", "frame": (word >> 44) & 0xFFFF, "trigger": (word >> 36) & 0xFF,
                "miss": (word >> 35) & 1, "short": (word >> 34) & 1,
                "zero": (word >> 9) & ((1 << 25) - 1), "words": word & 0x1FF}
    if kind == 0x6:
        return {"kind": "readback", "address": (word >> 52) & 0xFF,
                "value": (word >> 36) & 0xFFFF, "zero": word & ((1 << 36) - 1), "words": 0}
    raise ValueError("unknown frame header %016x" % word)


def word_bytes(words):
    return b"".join(word.to_bytes(8, "big") for word in words)


def frame_bytes(header, payload=()):
    body = word_bytes([header] + list(payload))
    return body + codec.crc16(body).to_bytes(2, "big")


def descriptor_frame_bytes(descriptor):
    words = descriptor.words
    header = data_header(descriptor.number, descriptor.trigger, len(words),
                         descriptor.miss, descriptor.short)
    return frame_bytes(header, words)


START_BEAT = [(codec.K27_7, True)] * LANES
IDLE_BEAT = [(codec.K28_5, True)] * LANES


def frame_beats(data):
    """Start beat, then byte k on beat k / 6, lane k mod 6, K28.5 in the lanes left over."""
    beats = [list(START_BEAT)]
    for first in range(0, len(data), LANES):
        beat = [(byte, False) for byte in data[first:first + LANES]]
        beat += [(codec.K28_5, True)] * (LANES - len(beat))
        beats.append(beat)
    return beats


class LinkEncoder:
    """Six lanes, each with its own running disparity from reset."""

    def __init__(self):
        self.lanes = [codec.Encoder() for _ in range(LANES)]

    def beat(self, characters):
        return [lane.symbol(byte, control) for lane, (byte, control) in zip(self.lanes, characters)]

    def beats(self, beats):
        return [self.beat(characters) for characters in beats]


# A receiver takes a lane's alignment as valid after this many K28.5 in a row, so the link sends
# as many idle beats after any reset before a frame starts.
ALIGN_BEATS = 4


def link_symbols(frames, idle=1, lead=None):
    """Symbols per beat for a list of frame byte strings, with idle beats around each.

    lead is the number of idle beats before the first frame, idle by default.
    """
    encoder = LinkEncoder()
    beats = [list(IDLE_BEAT)] * (idle if lead is None else lead)
    for data in frames:
        beats += frame_beats(data) + [list(IDLE_BEAT)] * idle
    return encoder.beats(beats)


def link_symbols_after_reset(frames, idle=1):
    """The beats that follow a reset of the link, when the frames wait from its end."""
    return link_symbols(frames, idle, lead=ALIGN_BEATS)


class LinkError(Exception):
    pass


def decode_link(symbol_beats, align=0):
    """Frames received from beats of six 10-bit symbols: a list of (header, payload, crc ok).

    With align, the symbols start at a reset and the first frame must follow at least that
    many idle beats, as the receiver needs them to align.
    """
    decoders = [codec.Decoder() for _ in range(LANES)]
    characters = []
    for beat in symbol_beats:
        row = []
        for decoder, code in zip(decoders, beat):
            byte, control, status = decoder.symbol(code)
            if status != codec.VALID:
                raise LinkError("%s on a lane" % status)
            row.append((byte, control))
        characters.append(row)

    frames = []
    position = 0
    while position < len(characters):
        beat = characters[position]
        position += 1
        if beat == IDLE_BEAT:
            continue
        if beat != START_BEAT:
            raise LinkError("beat %d is neither idle nor a frame start" % (position - 1))
        if not frames and position - 1 < align:
            raise LinkError("frame start after %d idle beats" % (position - 1))
        data = []
        length = None
        while length is None or len(data) < length:
            if position >= len(characters):
                raise LinkError("frame cut short")
            beat = characters[position]
            position += 1
            for lane, (byte, control) in enumerate(beat):
                if length is not None and len(data) >= length:
                    if (byte, control) != (codec.K28_5, True):
                        raise LinkError("lane %d after the frame is not K28.5" % lane)
                    continue
                if control:
                    raise LinkError("control character inside a frame")
                data.append(byte)
                if len(data) == 8:
                    header = int.from_bytes(bytes(data), "big")
                    length = 8 + 8 * parse_frame_header(header)["words"] + 2
        body = bytes(data[:-2])
        crc_ok = codec.crc16(body) == int.from_bytes(bytes(data[-2:]), "big")
        header = int.from_bytes(body[:8], "big")
        payload = [int.from_bytes(body[8 + 8 * i:16 + 8 * i], "big")
                   for i in range((len(body) - 8) // 8)]
        frames.append((header, payload, crc_ok))
    return frames


# Command lane: packets

OP_WRITE = 0x10
OP_READ = 0x11
OP_TRIGGER = 0x20
OP_PED_ROW = 0x30
OP_PED_FILL = 0x31
PAYLOAD_BYTES = {OP_WRITE: 3, OP_READ: 1, OP_TRIGGER: 2, OP_PED_ROW: 1 + CHANNELS, OP_PED_FILL: 1}

COMMA = (codec.K28_5, True)
PACKET_START = (codec.K27_7, True)
PACKET_END = (codec.K29_7, True)


def packet(opcode, payload):
    return [PACKET_START, (opcode, False)] + [(byte, False) for byte in payload] + [PACKET_END]


def write_packet(address, value):
    return packet(OP_WRITE, [address, value >> 8, value & 0xFF])


def read_packet(address):
    return packet(OP_READ, [address])


def trigger_packet(frame):
    return packet(OP_TRIGGER, [frame >> 8, frame & 0xFF])


def pedestal_row_packet(row, pedestals):
    return packet(OP_PED_ROW, [row] + list(pedestals))


def pedestal_fill_packet(value):
    return packet(OP_PED_FILL, [value])


def command_characters(packets, idle=4, lead=8):
    characters = [COMMA] * lead
    for item in packets:
        characters += list(item) + [COMMA] * idle
    return characters


def encode_bits(characters, encoder=None):
    """Serial bits, bit a first, of (byte, control) characters or raw 10-bit codes (int)."""
    encoder = encoder or codec.Encoder()
    bits = []
    for character in characters:
        code = character if isinstance(character, int) else encoder.symbol(*character)
        bits += codec.symbol_bits(code)
    return bits


class CommandDecoder:
    """Comma alignment, 8b/10b decoding and packet decoding of the sampled command bits.

    Actions: ("write", address, value), ("read", address), ("trigger", frame),
    ("ped_word", row, column, eight pedestals), ("ped_row", row), ("ped_fill", value).
    """

    def __init__(self):
        self.shift = 0
        self.count = 0
        self.aligned = False
        self.disparity = codec.NEGATIVE
        self.state = "idle"
        self.opcode = None
        self.payload = []
        self.errors = 0
        self.actions = []

    # symbol boundary

    def feed(self, bits):
        for bit in bits:
            self.shift = ((self.shift << 1) | bit) & 0x3FF
            self.count += 1
            comma = self.shift in (codec.COMMA_NEGATIVE, codec.COMMA_POSITIVE)
            if comma and not (self.aligned and self.count == 10):
                self.aligned = True
                self.disparity = codec.NEGATIVE if self.shift == codec.COMMA_NEGATIVE else codec.POSITIVE
            if self.aligned and (comma or self.count == 10):
                self.count = 0
                byte, control, self.disparity, status = codec.decode_symbol(self.shift, self.disparity)
                self.character(byte, control, status)
        actions = self.actions
        self.actions = []
        return actions

    # packets

    def _error(self, state="discard"):
        self.errors += 1
        self.state = state

    def _start(self):
        self.state = "opcode"
        self.opcode = None
        self.payload = []

    def character(self, byte, control, status):
        if self.state == "idle":
            if status != codec.VALID:
                return
            if control:
                if byte == codec.K27_7:
                    self._start()
                return
            self.errors += 1
            return

        if status != codec.VALID:
            if self.state != "discard":
                self._error()
            return

        if control:
            if byte == codec.K27_7:
                if self.state != "discard":
                    self.errors += 1
                self._start()
            elif byte == codec.K29_7:
                if self.state == "discard":
                    self.state = "idle"
                elif self.opcode is None or len(self.payload) != PAYLOAD_BYTES[self.opcode]:
                    self._error("idle")
                else:
                    self._execute()
                    self.state = "idle"
            elif byte == codec.K28_5:
                if self.state != "discard":
                    self.errors += 1
                self.state = "idle"
            elif self.state != "discard":
                self._error()
            return

        if self.state == "discard":
            return
        if self.state == "opcode":
            if byte not in PAYLOAD_BYTES:
                self._error()
                return
            self.opcode = byte
            self.state = "payload"
            return
        if len(self.payload) == PAYLOAD_BYTES[self.opcode]:
            self._error()
            return
        self.payload.append(byte)
        if self.opcode == OP_PED_ROW:
            if len(self.payload) == 1 and byte > 63:
                self._error()
            elif len(self.payload) > 1 and (len(self.payload) - 1) % 8 == 0:
                column = (len(self.payload) - 2) // 8
                self.actions.append(("ped_word", self.payload[0], column, self.payload[-8:]))

    def _execute(self):
        payload = self.payload
        if self.opcode == OP_WRITE:
            self.actions.append(("write", payload[0], (payload[1] << 8) | payload[2]))
        elif self.opcode == OP_READ:
            self.actions.append(("read", payload[0]))
        elif self.opcode == OP_TRIGGER:
            self.actions.append(("trigger", (payload[0] << 8) | payload[1]))
        elif self.opcode == OP_PED_ROW:
            self.actions.append(("ped_row", payload[0]))
        else:
            self.actions.append(("ped_fill", payload[0]))


# Command lane: training

# times in thirds of a picosecond, so that the 8.333 ns period is exact
CORE_PERIOD = 25000
BIT_CYCLES = 3
TRAINING_CYCLES = 1536


def idle_bits(count):
    return encode_bits([COMMA] * ((count + 9) // 10))[:count]


def sample_line(bits, bit_start_phase, delays_ps, cycles, initial=0):
    """Sample at every core edge; bit i starts at cycle phase + 3i and settles after its delay.

    An edge sees a change only when the change lies strictly before it.
    delays_ps is one delay or one per bit.
    """
    if not isinstance(delays_ps, (list, tuple)):
        delays_ps = [delays_ps] * len(bits)
    samples = []
    value = initial
    bit = 0
    for cycle in range(cycles):
        edge = cycle * CORE_PERIOD
        while bit < len(bits):
            settle = (bit_start_phase + BIT_CYCLES * bit) * CORE_PERIOD + 3 * delays_ps[bit]
            if settle >= edge:
                break
            value = bits[bit]
            bit += 1
        samples.append(value)
    return samples


def transition_counts(samples):
    counts = [0] * BIT_CYCLES
    for cycle in range(1, len(samples)):
        if samples[cycle] != samples[cycle - 1]:
            counts[cycle % BIT_CYCLES] += 1
    return counts


def choose_phase(counts):
    """The phase with no transition whose predecessor has one, or None to train again."""
    seen = [count > 0 for count in counts]
    choices = [phase for phase in range(BIT_CYCLES)
               if not seen[phase] and seen[(phase - 1) % BIT_CYCLES]]
    return choices[0] if len(choices) == 1 else None


def train(bit_start_phase, delays_ps, cycles=TRAINING_CYCLES):
    """Train on idle commas; return (transition counts, chosen phase or None)."""
    bits = idle_bits(cycles // BIT_CYCLES + 2)
    counts = transition_counts(sample_line(bits, bit_start_phase, delays_ps, cycles))
    return counts, choose_phase(counts)


def cycles_after_start(phase, bit_start_phase):
    return (phase - bit_start_phase - 1) % BIT_CYCLES + 1


def sample_bits(bits, bit_start_phase, delays_ps, phase):
    """The bits seen by sampling only at the chosen phase."""
    cycles = bit_start_phase + BIT_CYCLES * (len(bits) + 1) + 1
    samples = sample_line(bits, bit_start_phase, delays_ps, cycles)
    first = bit_start_phase + cycles_after_start(phase, bit_start_phase)
    return [samples[cycle] for cycle in range(first, cycles, BIT_CYCLES)][:len(bits)]


# Registers

ID_VALUE = 0xD4B1
REGISTERS = {
    "ID": 0x00, "CONTROL": 0x01, "PED_OFFSET": 0x02, "THRESHOLD": 0x03, "STATUS": 0x04,
    "CMD_PHASE": 0x05, "FRAMES": 0x06, "BAD_ROWS": 0x07, "EXTRA_ROWS": 0x08,
    "SHORT_FRAMES": 0x09, "TRIGGERS": 0x0A, "MISSES": 0x0B, "OVERRUNS": 0x0C,
    "CMD_ERRORS": 0x0D, "PED_REJECTS": 0x0E, "LINK_DISCARDS": 0x0F, "SCRATCH": 0x10,
    "LAST_MEDIAN": 0x11, "BIST_FAIL": 0x12, "BIST_REFUSALS": 0x13,
}
COUNTERS = {
    "FRAMES": "frames", "BAD_ROWS": "bad_rows", "EXTRA_ROWS": "extra_rows",
    "SHORT_FRAMES": "short_frames", "TRIGGERS": "triggers", "MISSES": "misses",
    "OVERRUNS": "overruns", "CMD_ERRORS": "cmd_errors", "PED_REJECTS": "ped_rejects",
    "LINK_DISCARDS": "link_discards", "BIST_REFUSALS": "bist_refusals",
}


# Chip

class DhpModel:
    """Pedestals, receiver, processing, hit ring, triggers and link frames, without cycle timing.

    A trigger's copy decision is taken when trigger() is called, so the caller
    calls it at the moment the copy would start. While units_held is set, the
    BIST hold keeps the functional units in reset: triggers, reads, fills and
    pedestal row packets are refused and counted in BIST_REFUSALS.
    """

    def __init__(self):
        self.offset = DEFAULT_OFFSET
        self.threshold = DEFAULT_THRESHOLD
        self.control = 0
        self.scratch = 0
        self.last_median = 0
        self.phase = 0
        self.pedestals = [[0] * CHANNELS for _ in range(FRAME_ROWS)]
        self.receiver = Receiver()
        self.ring = HitRing()
        self.counters = collections.Counter()
        self.triggers = 0
        self.descriptors = []
        self.readbacks = []
        self.records = []
        self.command_decoder = CommandDecoder()
        self.units_held = False

    # pedestals

    def fill_pedestals(self, value):
        self.pedestals = [[value] * CHANNELS for _ in range(FRAME_ROWS)]

    def write_pedestal_word(self, row, column, values):
        self.pedestals[row][8 * column:8 * column + 8] = list(values)

    def write_pedestal_row(self, row, values):
        self.pedestals[row] = list(values)

    # registers

    def counter(self, name):
        if name == "cmd_errors":
            value = self.counters[name] + self.command_decoder.errors
        elif name in ("frames", "bad_rows", "extra_rows", "short_frames"):
            value = self.receiver.counters[name]
        else:
            value = self.counters[name]
        return min(value, 0xFFFF)

    def read_register(self, address):
        if address == REGISTERS["ID"]:
            return ID_VALUE
        if address == REGISTERS["CONTROL"]:
            return self.control & 0x3
        if address == REGISTERS["PED_OFFSET"]:
            return self.offset
        if address == REGISTERS["THRESHOLD"]:
            return self.threshold
        if address == REGISTERS["STATUS"]:
            in_frame = self.receiver.frame is not None
            return (1 << 1) | (int(in_frame) << 2) | ((self.control & 1) << 5) | ((self.control & 2) << 5)
        if address == REGISTERS["CMD_PHASE"]:
            return self.phase
        if address == REGISTERS["SCRATCH"]:
            return self.scratch
        if address == REGISTERS["LAST_MEDIAN"]:
            return self.last_median
        for name, key in COUNTERS.items():
            if address == REGISTERS[name]:
                return self.counter(key)
        return 0

    def write_register(self, address, value):
        if address == REGISTERS["CONTROL"]:
            if value & 1 and not self.control & 1:
                self.absorb(self.receiver.run([RX_RESET]))
            if value & 8:
                self.receiver.counters.clear()
                self.counters.clear()
                self.command_decoder.errors = 0
            self.control = value & 0x3
        elif address == REGISTERS["PED_OFFSET"]:
            self.offset = value & 0xFF
        elif address == REGISTERS["THRESHOLD"]:
            self.threshold = value & 0xFF
        elif address == REGISTERS["SCRATCH"]:
            self.scratch = value & 0xFFFF

    # data path

    def absorb(self, events):
        for event in events:
            if event[0] == "frame_start":
                self.ring.open_frame(event[1])
            elif event[0] == "frame_end":
                self.ring.close_frame(event[2])
            else:
                _, frame, row, pixels = event
                if pixels is None:
                    words = row_record(frame, row, bad=True)
                else:
                    median_value, hits = process_row(pixels, self.pedestals[row],
                                                     self.offset, self.threshold)
                    self.last_median = median_value
                    words = row_record(frame, row, hits, median_value)
                self.records.append(words)
                self.ring.write_record(words)

    def adc(self, cycles):
        if self.control & 1:
            return
        self.absorb(self.receiver.run(cycles))

    # triggers

    def trigger(self, number):
        frame = self.ring.copy_decision(number)
        descriptor = Descriptor(number, self.triggers & 0xFF, frame)
        self.triggers += 1
        self.counters["triggers"] += 1
        if frame is None:
            self.counters["misses"] += 1
        self.descriptors.append(descriptor)
        return descriptor

    # command lane

    def command(self, bits):
        if self.units_held:
            self._command_held(bits)
            return
        for action in self.command_decoder.feed(bits):
            kind = action[0]
            if kind == "write":
                self.write_register(action[1], action[2])
            elif kind == "read":
                self.readbacks.append(readback_header(action[1], self.read_register(action[1])))
            elif kind == "trigger":
                self.trigger(action[1])
            elif kind == "ped_word":
                self.write_pedestal_word(action[1], action[2], action[3])
            elif kind == "ped_fill":
                self.fill_pedestals(action[1])

    def _command_held(self, bits):
        # symbol by symbol, so that a refused row packet is ignored from the next symbol on
        for bit in bits:
            for action in self.command_decoder.feed([bit]):
                kind = action[0]
                if kind == "write":
                    self.write_register(action[1], action[2])
                elif kind in ("read", "trigger", "ped_fill"):
                    self.counters["bist_refusals"] += 1
                elif kind == "ped_word":
                    self.counters["bist_refusals"] += 1
                    self.command_decoder.state = "discard"

    def sent_frames(self):
        """Byte strings of the read-back frames and the complete data frames, in that order."""
        frames = [frame_bytes(header) for header in self.readbacks]
        frames += [descriptor_frame_bytes(d) for d in self.descriptors if d.complete]
        return frames
