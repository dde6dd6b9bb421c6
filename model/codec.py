"""IBM 8b/10b code (Widmer and Franaszek) and CRC-16/CCITT-FALSE."""

# CRC-16/CCITT-FALSE

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


# 8b/10b tables
#
# The standard lists each sub-block at negative running disparity. The form
# at positive disparity is the complement wherever the sub-block is
# unbalanced, and also for D.7 (111000) and D.x.3 (1100), so that a balanced
# sub-block never leaves a run of five at the boundary. The control 3b/4b
# forms are complemented at positive disparity without exception.

FIVE_SIX = (
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
)
K28_SIX = "001111"

THREE_FOUR_DATA = ("1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110")
THREE_FOUR_ALTERNATE = "0111"
THREE_FOUR_CONTROL = ("1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111")

# x.A7 replaces x.P7 where P7 would give a run of five across the sub-blocks
ALTERNATE_NEGATIVE = (17, 18, 20)
ALTERNATE_POSITIVE = (11, 13, 14)

K28_0 = 0x1C
K28_1 = 0x3C
K28_5 = 0xBC
K28_7 = 0xFC
K23_7 = 0xF7
K27_7 = 0xFB
K29_7 = 0xFD
K30_7 = 0xFE
CONTROL_BYTES = tuple((y << 5) | 28 for y in range(8)) + (K23_7, K27_7, K29_7, K30_7)

NEGATIVE = -1
POSITIVE = 1

COMMA_NEGATIVE = 0b0011111010
COMMA_POSITIVE = 0b1100000101


def _complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def _disparity_after(block, disparity):
    ones = block.count("1")
    zeros = len(block) - ones
    if ones > zeros or block in ("000111", "0011"):
        return POSITIVE
    if ones < zeros or block in ("111000", "1100"):
        return NEGATIVE
    return disparity


def _six(x, control, disparity):
    block = K28_SIX if control and x == 28 else FIVE_SIX[x]
    if disparity == POSITIVE and (block.count("1") != 3 or block == "111000"):
        block = _complement(block)
    return block


def _four(x, y, control, disparity):
    if control:
        block = THREE_FOUR_CONTROL[y]
        return _complement(block) if disparity == POSITIVE else block
    alternate = x in (ALTERNATE_NEGATIVE if disparity == NEGATIVE else ALTERNATE_POSITIVE)
    block = THREE_FOUR_ALTERNATE if y == 7 and alternate else THREE_FOUR_DATA[y]
    if disparity == POSITIVE and (block.count("1") != 2 or block == "1100"):
        block = _complement(block)
    return block


def encode_symbol(byte, control, disparity):
    """Return the 10-bit code (bit a in bit 9) and the disparity after it."""
    if control and byte not in CONTROL_BYTES:
        raise ValueError("no control character %#04x" % byte)
    x = byte & 0x1F
    y = byte >> 5
    six = _six(x, control, disparity)
    disparity = _disparity_after(six, disparity)
    four = _four(x, y, control, disparity)
    disparity = _disparity_after(four, disparity)
    return int(six + four, 2), disparity


def code_string(code):
    return format(code, "010b")


# decoding tables, one per running disparity: code -> (byte, control, disparity after)

def _decode_table(disparity):
    table = {}
    for byte in range(256):
        code, after = encode_symbol(byte, False, disparity)
        table[code] = (byte, False, after)
    for byte in CONTROL_BYTES:
        code, after = encode_symbol(byte, True, disparity)
        table[code] = (byte, True, after)
    return table


DECODE = {NEGATIVE: _decode_table(NEGATIVE), POSITIVE: _decode_table(POSITIVE)}

VALID = "valid"
DISPARITY_ERROR = "disparity"
CODE_VIOLATION = "violation"


def decode_symbol(code, disparity):
    """Return (byte, control, disparity after, status).

    A code that is valid only at the other disparity is a disparity error and
    resynchronizes the disparity to it. A code valid at neither is a code
    violation, gives byte None, and moves the disparity by its sub-blocks.
    """
    entry = DECODE[disparity].get(code)
    if entry is not None:
        return entry + (VALID,)
    entry = DECODE[-disparity].get(code)
    if entry is not None:
        return entry + (DISPARITY_ERROR,)
    bits = code_string(code)
    after = _disparity_after(bits[6:], _disparity_after(bits[:6], disparity))
    return None, False, after, CODE_VIOLATION


class Encoder:
    def __init__(self, disparity=NEGATIVE):
        self.disparity = disparity

    def symbol(self, byte, control=False):
        code, self.disparity = encode_symbol(byte, control, self.disparity)
        return code


class Decoder:
    def __init__(self, disparity=NEGATIVE):
        self.disparity = disparity

    def symbol(self, code):
        byte, control, self.disparity, status = decode_symbol(code, self.disparity)
        return byte, control, status


def symbol_bits(code):
    """Serial order, bit a first."""
    return [(code >> (9 - i)) & 1 for i in range(10)]


def bits_symbol(bits):
    code = 0
    for bit in bits:
        code = (code << 1) | bit
    return code
