"""Tests of the reference model."""

import filecmp
import os
import random

import pytest

import codec
import dhp_model as model
import gen_cases

K_CODES = (codec.K28_5, codec.K27_7, codec.K29_7)


def flat_row(value=40):
    return [value] * model.CHANNELS


def hit_row(channels, amplitude=50, base=40):
    pixels = flat_row(base)
    for channel in channels:
        pixels[channel] = base + amplitude
    return pixels


# CRC

def test_crc_check_value():
    assert codec.crc16(b"123456789") == 0x29B1


def test_crc_of_frame_bytes_checks():
    data = model.frame_bytes(model.data_header(7, 3, 1), [0x0123456789ABCDEF])
    assert codec.crc16(data[:-2]) == int.from_bytes(data[-2:], "big")
    assert codec.crc16(data[:-2] + bytes([data[-2] ^ 1, data[-1]])) != 0


# 8b/10b

@pytest.mark.parametrize("code, byte, control, disparity", [
    ("0011111010", codec.K28_5, True, codec.NEGATIVE),
    ("1100000101", codec.K28_5, True, codec.POSITIVE),
    ("1010101010", 0xB5, False, codec.NEGATIVE),
    ("1010101010", 0xB5, False, codec.POSITIVE),
    ("1001110100", 0x00, False, codec.NEGATIVE),
    ("0110001011", 0x00, False, codec.POSITIVE),
    ("1101101000", codec.K27_7, True, codec.NEGATIVE),
    ("1011101000", codec.K29_7, True, codec.NEGATIVE),
    ("1000110111", 0xF1, False, codec.NEGATIVE),
    ("1000110001", 0xF1, False, codec.POSITIVE),
    ("1110001110", 0xE7, False, codec.NEGATIVE),
])
def test_known_code_words(code, byte, control, disparity):
    assert codec.code_string(codec.encode_symbol(byte, control, disparity)[0]) == code


def all_characters():
    return [(byte, False) for byte in range(256)] + [(byte, True) for byte in K_CODES]


@pytest.mark.parametrize("disparity", [codec.NEGATIVE, codec.POSITIVE])
def test_every_character_round_trips(disparity):
    for byte, control in all_characters():
        code, after = codec.encode_symbol(byte, control, disparity)
        assert codec.decode_symbol(code, disparity) == (byte, control, after, codec.VALID)


def test_codes_are_distinct():
    for disparity in (codec.NEGATIVE, codec.POSITIVE):
        codes = [codec.encode_symbol(byte, control, disparity)[0] for byte, control in all_characters()]
        assert len(set(codes)) == len(codes)


def test_disparity_rules():
    for disparity in (codec.NEGATIVE, codec.POSITIVE):
        for byte, control in all_characters() + [(b, True) for b in codec.CONTROL_BYTES]:
            code, after = codec.encode_symbol(byte, control, disparity)
            bits = codec.code_string(code)
            balance = 2 * bits.count("1") - 10
            assert balance in (0, 2 * -disparity)
            assert after == (disparity if balance == 0 else -disparity)
            for block in (bits[:6], bits[6:]):
                assert abs(2 * block.count("1") - len(block)) <= 2


def test_run_length_and_comma():
    characters = all_characters() * 4
    random.Random(3).shuffle(characters)
    encoder = codec.Encoder()
    bits = "".join(codec.code_string(encoder.symbol(*character)) for character in characters)
    assert "000000" not in bits and "111111" not in bits
    commas = [i for i in range(len(bits) - 6) if bits[i:i + 7] in ("0011111", "1100000")]
    assert commas == [10 * i for i, character in enumerate(characters) if character == (codec.K28_5, True)]


def test_decoder_flags_errors():
    code_plus, _ = codec.encode_symbol(0x00, False, codec.POSITIVE)
    assert codec.decode_symbol(code_plus, codec.NEGATIVE)[3] == codec.DISPARITY_ERROR
    comma_minus, _ = codec.encode_symbol(codec.K28_5, True, codec.NEGATIVE)
    assert codec.decode_symbol(comma_minus, codec.POSITIVE)[3] == codec.DISPARITY_ERROR
    for bad in (0b0000000000, 0b1111111111, 0b1111000011, 0b1110100000):
        assert codec.decode_symbol(bad, codec.NEGATIVE)[3] == codec.CODE_VIOLATION
        assert codec.decode_symbol(bad, codec.POSITIVE)[3] == codec.CODE_VIOLATION


# Pixel processing

def test_pedestal_subtraction_offset_and_clamp():
    assert model.correct([100, 100, 10, 250, 0], [90, 110, 60, 0, 255], 32) == [42, 22, 0, 255, 0]
    assert model.correct([80], [100], 0) == [0]
    assert model.correct([80], [100], 32) == [12]


def test_median_rank_127():
    values = list(range(256))
    random.Random(1).shuffle(values)
    assert model.median(values) == 127
    assert model.median([0] * 128 + [9] * 128) == 0
    assert model.median([0] * 127 + [9] * 129) == 9


def test_hits_small_case():
    corrected = [20] * 256
    corrected[3] = 29
    corrected[4] = 30
    corrected[200] = 255
    corrected[7] = 5
    assert model.find_hits(corrected, 20, 10) == [(4, 10), (200, 235)]
    median_value, hits = model.process_row(corrected, [0] * 256, 0, 9)
    assert median_value == 20
    assert hits == [(3, 9), (4, 10), (200, 235)]


def test_negative_common_mode_survives_offset():
    pedestals = [100] * 256
    pixels = [96] * 256
    pixels[10] = 96 + 9
    assert model.process_row(pixels, pedestals, 32, 6) == (28, [(10, 9)])
    assert model.process_row(pixels, pedestals, 0, 6) == (0, [])


# Row records

def test_row_record_fields():
    words = model.row_record(0x1234, 5, [(3, 0x11), (9, 0x22), (250, 0xFF)], 0x40)
    assert words == [0xA123414C40018000, 0x03110922FAFF0000]
    header = model.parse_header(words[0])
    assert (header["frame"], header["row"], header["recorded"], header["overflow"], header["bad"],
            header["median"], header["total"]) == (0x1234, 5, 3, 0, 0, 0x40, 3)


def test_row_at_hit_limit_is_four_words():
    median_value, hits = model.process_row(hit_row(range(0, 240, 20)), flat_row(0), 0, 10)
    assert len(hits) == 12
    words = model.row_record(0, 1, hits, median_value)
    assert len(words) == 4
    header = model.parse_header(words[0])
    assert (header["recorded"], header["total"], header["overflow"]) == (12, 12, 0)


def test_row_above_hit_limit_keeps_first_twelve():
    channels = list(range(0, 256, 8))
    median_value, hits = model.process_row(hit_row(channels), flat_row(0), 0, 10)
    words = model.row_record(0, 2, hits, median_value)
    assert len(words) == 4
    header = model.parse_header(words[0])
    assert (header["recorded"], header["total"], header["overflow"]) == (12, 32, 1)
    assert [channel for channel, _ in model.parse_payload(words)[0]["hits"]] == channels[:12]


def test_bad_row_is_header_only():
    words = model.row_record(3, 17, bad=True)
    assert words == [(0xA << 60) | (3 << 44) | (17 << 38) | (1 << 32)]


# Frames

def test_frame_at_hit_limit_sizes():
    row = hit_row(range(5, 256, 21))
    chip = model.DhpModel()
    chip.adc(model.adc_frame_cycles([row] * 64))
    descriptor = chip.trigger(0)
    assert len(descriptor.words) == 256
    data = model.descriptor_frame_bytes(descriptor)
    assert len(data) == 2058
    assert len(model.frame_beats(data)) == 344


def test_link_round_trip_and_beats():
    payload = [random.Random(5).getrandbits(64) for _ in range(3)]
    data = model.frame_bytes(model.data_header(9, 4, 3, short=True), payload)
    beats = model.frame_beats(data)
    assert beats[0] == [(codec.K27_7, True)] * 6
    assert len(data) == 34
    assert beats[-1][4:] == [(codec.K28_5, True)] * 2
    assert beats[1][0] == (0x50, False)
    readback = model.frame_bytes(model.readback_header(0x11, 0xBEEF))
    symbols = model.link_symbols([data, readback], idle=2)
    assert symbols[0][0] == 0b0011111010 and symbols[1][0] == 0b1100000101
    frames = model.decode_link(symbols)
    assert frames[0] == (model.data_header(9, 4, 3, short=True), payload, True)
    fields = model.parse_frame_header(frames[1][0])
    assert (fields["kind"], fields["address"], fields["value"], frames[1][2]) == ("readback", 0x11, 0xBEEF, True)


def test_lanes_keep_own_disparity():
    encoder = model.LinkEncoder()
    encoder.beat([(0x00, False)] + [(codec.K28_5, True)] * 5)
    assert [lane.disparity for lane in encoder.lanes] == [codec.NEGATIVE] + [codec.POSITIVE] * 5


# ADC bus and receiver framing

def test_adc_strobe_and_halves():
    row = list(range(256))
    cycles = model.adc_row_cycles(row, marker=True) + model.adc_row_cycles(row)
    assert cycles[0] == (0, 1, 0x03020100, 0x07060504)
    assert cycles[1][:2] == (1, 0)
    assert cycles[32][:2] == (1, 1)
    assert cycles[63] == (1, 0, 0xFBFAF9F8, 0xFFFEFDFC)


def frame_rows(number, marker=True):
    return [(flat_row(), marker and row == 0) for row in range(number)]


def test_receiver_good_frames_and_numbering():
    receiver = model.Receiver()
    events = receiver.run(model.adc_cycles(frame_rows(64) + frame_rows(64)))
    starts = [event for event in events if event[0] == "frame_start"]
    ends = [event for event in events if event[0] == "frame_end"]
    assert starts == [("frame_start", 0), ("frame_start", 1)]
    assert ends == [("frame_end", 0, False), ("frame_end", 1, False)]
    rows = [event[2] for event in events if event[0] == "row"]
    assert rows == list(range(64)) * 2


def test_receiver_short_and_long_rows():
    rows = frame_rows(3)
    rows[1] = (flat_row()[:160], False)
    rows[2] = (flat_row() + [0] * 8, False, 2)
    receiver = model.Receiver()
    events = receiver.run(model.adc_cycles(rows))
    assert [event[3] is None for event in events if event[0] == "row"] == [False, True, True]
    assert receiver.counters["bad_rows"] == 2


def test_receiver_missing_and_early_markers():
    receiver = model.Receiver()
    stream = frame_rows(64) + frame_rows(3, marker=False) + frame_rows(10) + frame_rows(64)
    events = receiver.run(model.adc_cycles(stream, gap=1))
    assert receiver.counters["extra_rows"] == 3
    assert receiver.counters["short_frames"] == 1
    ends = [event for event in events if event[0] == "frame_end"]
    assert ends == [("frame_end", 0, False), ("frame_end", 1, True), ("frame_end", 2, False)]
    assert sum(1 for event in events if event[0] == "row" and event[1] == 1) == 10


def test_receiver_reset_mid_row():
    cycles = model.adc_cycles(frame_rows(5)) + model.adc_row_cycles(flat_row())[:7]
    receiver = model.Receiver()
    events = receiver.run(cycles + [model.RX_RESET] + model.adc_cycles(frame_rows(2, marker=False)))
    assert events[-2:] == [("row", 0, 5, None), ("frame_end", 0, True)]
    assert receiver.counters["extra_rows"] == 2


# Frame copy decision

def run_frames(chip, count, rows_per_frame=64, hits=12):
    row = hit_row(range(5, 5 + 20 * hits, 20)) if hits else flat_row()
    for _ in range(count):
        chip.adc(model.adc_frame_cycles([row] * rows_per_frame))


def test_copy_decision_sent_short_and_missed():
    chip = model.DhpModel()
    run_frames(chip, 1, rows_per_frame=10)
    run_frames(chip, 1)
    short = chip.trigger(0)
    assert not short.miss and short.short and len(short.words) == 40
    assert chip.trigger(2).miss
    full = chip.trigger(1)
    assert not full.miss and not full.short and len(full.words) == 256
    header = model.parse_frame_header(int.from_bytes(model.descriptor_frame_bytes(short)[:8], "big"))
    assert (header["short"], header["miss"], header["trigger"], header["words"]) == (1, 0, 0, 40)


def test_copy_decision_overwritten_first_record():
    chip = model.DhpModel()
    run_frames(chip, 2)
    assert not chip.trigger(0).miss
    chip.adc(model.adc_row_cycles(flat_row(), marker=True) + [model.IDLE_CYCLE])
    assert chip.trigger(0).miss
    assert not chip.trigger(1).miss
    assert chip.counter("misses") == 1


def test_copy_decision_index_of_eight():
    chip = model.DhpModel()
    run_frames(chip, 9, rows_per_frame=10, hits=0)
    assert chip.trigger(0).miss
    assert not chip.trigger(1).miss
    data = model.descriptor_frame_bytes(chip.trigger(0))
    assert len(data) == 10 and model.parse_frame_header(int.from_bytes(data[:8], "big"))["miss"] == 1


def test_copy_of_open_frame_waits():
    chip = model.DhpModel()
    chip.adc(model.adc_frame_cycles([flat_row()] * 30))
    descriptor = chip.trigger(0)
    assert not descriptor.complete
    chip.adc(model.adc_cycles([(flat_row(), False)] * 34))
    assert descriptor.complete and not descriptor.short and len(descriptor.words) == 64


# Command packets

def decode_characters(characters):
    decoder = model.CommandDecoder()
    actions = decoder.feed(model.encode_bits(characters))
    return actions, decoder.errors


def test_packets_round_trip():
    pedestals = list(range(256))
    packets = [model.write_packet(0x10, 0xBEEF), model.read_packet(0x04), model.trigger_packet(0x1234),
               model.pedestal_row_packet(63, pedestals), model.pedestal_fill_packet(0x64)]
    actions, errors = decode_characters(model.command_characters(packets))
    assert errors == 0
    words = [action for action in actions if action[0] == "ped_word"]
    others = [action for action in actions if action[0] != "ped_word"]
    assert others == [("write", 0x10, 0xBEEF), ("read", 0x04), ("trigger", 0x1234), ("ped_row", 63),
                      ("ped_fill", 0x64)]
    assert words[0] == ("ped_word", 63, 0, list(range(8)))
    assert len(words) == 32 and words[-1] == ("ped_word", 63, 31, list(range(248, 256)))


def test_alignment_from_any_bit_offset():
    bits = model.encode_bits(model.command_characters([model.write_packet(0x10, 0x0102)]))
    decoder = model.CommandDecoder()
    assert decoder.feed([1, 0, 1] + bits) == [("write", 0x10, 0x0102)]
    assert decoder.errors == 0


def corrupt(characters, index, code):
    """Replace one character by a raw 10-bit code; the sender's disparity goes on as if it were sent."""
    encoder = codec.Encoder()
    out = []
    for position, character in enumerate(characters):
        before = encoder.disparity
        symbol = encoder.symbol(*character)
        out.append(code(before, encoder.disparity) if position == index else symbol)
    return out


def violation(before, after):
    """A code that is no character at either disparity and moves the disparity as the sender did."""
    for code in range(1024):
        _, _, moved, status = codec.decode_symbol(code, before)
        if status == codec.CODE_VIOLATION and moved == after:
            return code


def decode_codes(codes):
    decoder = model.CommandDecoder()
    bits = []
    for code in codes:
        bits += codec.symbol_bits(code)
    return decoder.feed(bits), decoder.errors


def good_write():
    return model.write_packet(0x10, 0x5555)


def with_idle(*packets):
    return model.command_characters(list(packets))


def test_error_code_violation_inside_packet():
    characters = with_idle(good_write(), good_write())
    codes = corrupt(characters, 8 + 2, violation)
    actions, errors = decode_codes(codes)
    assert (actions, errors) == ([("write", 0x10, 0x5555)], 1)


def test_error_disparity_inside_packet():
    characters = with_idle(model.write_packet(0x10, 0x0000), good_write())

    def flip(before, after):
        code, _ = codec.encode_symbol(0x00, False, -before)
        return code

    codes = corrupt(characters, 8 + 4, flip)
    assert decode_codes(codes) == ([("write", 0x10, 0x5555)], 1)


def test_error_k_character_before_last_payload():
    bad = model.write_packet(0x10, 0x5555)
    bad[4] = model.COMMA
    assert decode_characters(with_idle(bad, good_write())) == ([("write", 0x10, 0x5555)], 1)
    bad = model.write_packet(0x10, 0x5555)
    bad.insert(3, (codec.K23_7, True))
    assert decode_characters(with_idle(bad, good_write())) == ([("write", 0x10, 0x5555)], 1)
    bad = model.write_packet(0x10, 0x5555)
    bad[5] = model.COMMA
    assert decode_characters(with_idle(bad, good_write())) == ([("write", 0x10, 0x5555)], 1)


def test_comma_inside_packet_ends_it():
    bad = model.write_packet(0x10, 0x5555)
    bad[3] = model.COMMA
    assert decode_characters(with_idle(bad, good_write())) == ([("write", 0x10, 0x5555)], 2)


def test_start_inside_packet_restarts():
    bad = model.write_packet(0x10, 0x5555)[:3] + good_write()
    assert decode_characters(with_idle(bad)) == ([("write", 0x10, 0x5555)], 1)


def test_error_wrong_payload_length():
    short = model.packet(model.OP_WRITE, [0x10, 0x55])
    long = model.packet(model.OP_TRIGGER, [0, 1, 2])
    empty = [model.PACKET_START, model.PACKET_END]
    actions, errors = decode_characters(with_idle(short, long, empty, good_write()))
    assert (actions, errors) == ([("write", 0x10, 0x5555)], 3)


def test_error_unknown_opcode_and_row_index():
    unknown = model.packet(0x12, [0x10])
    row = model.pedestal_row_packet(64, [0] * 256)
    actions, errors = decode_characters(with_idle(unknown, row, good_write()))
    assert (actions, errors) == ([("write", 0x10, 0x5555)], 2)


def test_error_data_outside_packet():
    characters = with_idle(good_write()) + [(0x42, False), (0x43, False)] + with_idle(good_write())
    actions, errors = decode_characters(characters)
    assert (actions, errors) == ([("write", 0x10, 0x5555)] * 2, 2)


def test_pedestal_row_words_before_error_stay():
    row = model.pedestal_row_packet(7, list(range(256)))
    row[2 + 100] = (codec.K23_7, True)
    actions, errors = decode_characters(with_idle(row))
    assert errors == 1
    assert [action[2] for action in actions] == list(range(12))
    assert all(action[0] == "ped_word" for action in actions)


# Command lane training

DELAYS_PS = range(0, 12001, 250)


@pytest.mark.parametrize("bit_start_phase", [0, 1, 2])
def test_training_phase_for_every_delay(bit_start_phase):
    for delay in DELAYS_PS:
        counts, phase = model.train(bit_start_phase, delay)
        assert phase is not None, (delay, counts)
        assert model.cycles_after_start(phase, bit_start_phase) in (2, 3), (delay, counts, phase)


def test_training_single_and_double_transition_phase():
    counts, phase = model.train(0, 2000)
    assert [count > 0 for count in counts] == [False, True, False] and phase == 2
    counts, phase = model.train(0, 10000)
    assert [count > 0 for count in counts] == [False, False, True] and phase == 0
    jitter = [8000 if i % 2 else 8600 for i in range(600)]
    counts, phase = model.train(1, jitter)
    assert [count > 0 for count in counts] == [True, False, True] and phase == 1
    assert model.choose_phase([0, 0, 0]) is None
    assert model.choose_phase([3, 4, 5]) is None


def test_sampling_after_training_tolerates_any_delay():
    bits = model.encode_bits(model.command_characters([good_write()]))
    for training_delay in (0, 4000, 8333, 8334, 12000):
        _, phase = model.train(1, training_delay)
        for delay in range(0, 12001, 1000):
            assert model.sample_bits(bits, 1, delay, phase) == bits


# Chip and the generated case

def test_chip_registers_and_readback():
    chip = model.DhpModel()
    packets = [model.write_packet(0x02, 0x1F7), model.write_packet(0x00, 0x1234), model.read_packet(0x02),
               model.read_packet(0x00), model.read_packet(0x3F), model.write_packet(0x01, 0x000C),
               model.read_packet(0x01)]
    chip.command(model.encode_bits(model.command_characters(packets)))
    assert [model.parse_frame_header(h)["value"] for h in chip.readbacks] == [0xF7, 0xD4B1, 0, 0]


def test_generator_self_check(tmp_path):
    directory, words = gen_cases.write_commonmode(str(tmp_path))
    assert gen_cases.check_commonmode(directory) == words
    lines = open(os.path.join(directory, "config.memh")).read().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    assert len(lines) == 11 and len(lines[9]) == 3 and len(lines[10]) == 4


def test_generator_catches_a_bad_expected_word(tmp_path):
    directory, _ = gen_cases.write_commonmode(str(tmp_path))
    path = os.path.join(directory, "expected.memh")
    lines = open(path).read().splitlines()
    lines[5] = "%016x" % (int(lines[5], 16) ^ 1)
    open(path, "w").write("\n".join(lines) + "\n")
    with pytest.raises(gen_cases.CaseError):
        gen_cases.check_commonmode(directory)


def test_committed_case_is_current(tmp_path):
    directory, _ = gen_cases.write_commonmode(str(tmp_path))
    committed = os.path.join(gen_cases.CASES, "commonmode")
    names = ["config.memh", "ped_rows.memh", "pixels.memh", "expected.memh"]
    match, mismatch, errors = filecmp.cmpfiles(committed, directory, names, shallow=False)
    assert match == names, (mismatch, errors)


# BIST hold and link resets

def test_commands_refused_under_the_bist_hold():
    chip = model.DhpModel()
    chip.fill_pedestals(7)
    chip.units_held = True
    packets = [
        model.read_packet(model.REGISTERS["SCRATCH"]),
        model.trigger_packet(3),
        model.pedestal_fill_packet(9),
        model.pedestal_row_packet(5, [1] * model.CHANNELS),
        model.write_packet(model.REGISTERS["SCRATCH"], 0x1234),
    ]
    chip.command(model.encode_bits(model.command_characters(packets)))
    assert chip.counter("bist_refusals") == 4
    assert chip.counter("cmd_errors") == 0
    assert chip.readbacks == [] and chip.descriptors == []
    assert chip.pedestals[5] == [7] * model.CHANNELS
    assert chip.read_register(model.REGISTERS["SCRATCH"]) == 0x1234

    chip.units_held = False
    chip.command(model.encode_bits(model.command_characters([
        model.read_packet(model.REGISTERS["BIST_REFUSALS"]),
        model.write_packet(model.REGISTERS["CONTROL"], 0x0008),
        model.read_packet(model.REGISTERS["BIST_REFUSALS"]),
    ])))
    values = [model.parse_frame_header(header)["value"] for header in chip.readbacks]
    assert values == [4, 0]


def test_link_sends_four_idle_beats_after_a_reset():
    data = model.frame_bytes(model.readback_header(0x13, 0x0002))
    frames = model.decode_link(model.link_symbols_after_reset([data]), align=model.ALIGN_BEATS)
    assert model.parse_frame_header(frames[0][0])["value"] == 2
    with pytest.raises(model.LinkError):
        model.decode_link(model.link_symbols([data], idle=1), align=model.ALIGN_BEATS)
