#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py   Self-test of the reference model
# ----------------------------------------------------------------------------

import random
import re
import sys
import traceback

import line_code
import mst
import packets
import pixels
import reed_solomon
import selection
import symbol_errors
from line_code import BS, BE, SS, SE, SR, ACT, SF, CODE_ERROR, K_FLAG
from scrambler import Scrambler


# ============================================================================
# 8b/10b
# ============================================================================

ALL_SYMBOLS = list(range(256)) + [K_FLAG | byte for byte in line_code.CONTROL_BYTES]
COMMA_SYMBOLS = (K_FLAG | 0x3C, BS, K_FLAG | 0xFC)   # K28.1, K28.5, K28.7


def test_k28_5_code_groups():
    assert line_code.encode_bits(BS, line_code.NEGATIVE) == ("0011111010", line_code.POSITIVE)
    assert line_code.encode_bits(BS, line_code.POSITIVE) == ("1100000101", line_code.NEGATIVE)
    assert line_code.encode(BS, line_code.NEGATIVE)[0] == 0b0101111100


def test_known_code_groups():
    known = [
        (0x00,          line_code.NEGATIVE, "1001110100"),  # D.0.0
        (0xB5,          line_code.NEGATIVE, "1010101010"),  # D.21.5
        (0xE7,          line_code.NEGATIVE, "1110001110"),  # D.7.7
        (0xF1,          line_code.NEGATIVE, "1000110111"),  # D.17.7
        (0xEB,          line_code.POSITIVE, "1101001000"),  # D.11.7
        (0x63,          line_code.NEGATIVE, "1100011100"),  # D.3.3
        (SR,            line_code.NEGATIVE, "0011110100"),  # K28.0
        (SS,            line_code.NEGATIVE, "0011110101"),  # K28.2
        (ACT,           line_code.NEGATIVE, "0011110011"),  # K28.3
        (BE,            line_code.NEGATIVE, "1101101000"),  # K27.7
        (SE,            line_code.NEGATIVE, "1011101000"),  # K29.7
        (SF,            line_code.NEGATIVE, "0111101000"),  # K30.7
        (K_FLAG | 0xF7, line_code.POSITIVE, "0001010111"),  # K23.7
    ]
    for symbol, running, bits in known:
        assert line_code.encode_bits(symbol, running)[0] == bits, hex(symbol)


def test_code_disparity():
    for running in (line_code.NEGATIVE, line_code.POSITIVE):
        for symbol in ALL_SYMBOLS:
            bits, after = line_code.encode_bits(symbol, running)
            ones = bits.count("1")
            assert ones in (5, 5 - running), (hex(symbol), bits)
            assert after == (running if ones == 5 else -running), (hex(symbol), bits)


def longest_run(bits):
    return max(len(run) for run in re.findall("0+|1+", bits))


def test_run_length_and_comma():
    for running in (line_code.NEGATIVE, line_code.POSITIVE):
        for symbol in ALL_SYMBOLS:
            bits, after = line_code.encode_bits(symbol, running)
            assert (longest_run(bits) == 5) == (symbol in COMMA_SYMBOLS), hex(symbol)
            for following in ALL_SYMBOLS:
                stream = bits + line_code.encode_bits(following, after)[0]
                assert longest_run(stream) <= 5
                if symbol != K_FLAG | 0xFC:
                    assert "0011111" not in stream[1:16] and "1100000" not in stream[1:16]


def test_decode_every_code():
    for running in (line_code.NEGATIVE, line_code.POSITIVE):
        for symbol in ALL_SYMBOLS:
            code, after = line_code.encode(symbol, running)
            assert line_code.decode(code, running) == (symbol, after)
            assert line_code.decode(code, -running)[0] in (symbol, CODE_ERROR)


def test_decode_round_trip_from_unknown_disparity():
    generator = random.Random(11)
    symbols = [SR] + [generator.randrange(256) for _ in range(500)]
    codes, _ = line_code.encode_symbols(symbols)
    assert line_code.decode_codes(codes)[0] == symbols


def test_single_bit_error():
    generator = random.Random(3)
    symbols = [generator.randrange(256) for _ in range(120)]
    codes, _ = line_code.encode_symbols(symbols)
    running = line_code.NEGATIVE
    for index in range(20, 100):
        for bit in range(10):
            corrupt = list(codes)
            corrupt[index] ^= 1 << bit
            decoded, _ = line_code.decode_codes(corrupt, line_code.NEGATIVE)
            if (running, corrupt[index]) not in line_code.DECODE_TABLE:
                assert decoded[index] == CODE_ERROR
            assert decoded[:index] == symbols[:index]
            assert decoded[index + 8:] == symbols[index + 8:]
            errors = sum(1 for symbol in decoded if symbol & CODE_ERROR)
            assert 1 <= errors <= 2
        running = line_code.encode(symbols[index], running)[1]


def test_lane_words_and_lock():
    generator = random.Random(5)
    symbols = [BS, 0x12, BS] + [generator.randrange(256) for _ in range(37)]
    codes, _ = line_code.encode_symbols(symbols)
    for offset in range(10):
        words = line_code.codes_to_words(codes, offset, fill_bits=0x2AA)
        assert all(word < 1 << 80 for word in words)
        assert line_code.words_to_codes(words, offset)[:len(codes)] == codes
        assert line_code.find_lock(words) == (0, offset)


def test_symbol_word_packing():
    symbols = [SR, BS, 0x00, 0xFF, CODE_ERROR, SF, 0x5A, BE]
    word = line_code.symbols_to_word(symbols)
    assert word & 0x3FF == SR
    assert word >> 70 == BE
    assert line_code.word_to_symbols(word) == symbols


# ============================================================================
# Scrambler
# ============================================================================

def test_scrambler_sequence():
    scrambler = Scrambler()
    masks = [scrambler.next_mask() for _ in range(8)]
    assert masks == [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82]


def test_scrambler_symbols():
    symbols = [SR, 0x00, BS, 0x00, SR, 0x00, CODE_ERROR, 0x55]
    scrambled = Scrambler(0x1234).apply_all(symbols)
    assert scrambled[:4] == [SR, 0xFF, BS, 0xC0]
    assert scrambled[4:6] == [SR, 0xFF]
    assert scrambled[6] == CODE_ERROR
    assert scrambled[7] == 0x55 ^ 0xC0
    assert Scrambler().apply_all(scrambled) == symbols


# ============================================================================
# RS(15,13)
# ============================================================================

def test_generator_roots():
    for root in (1, reed_solomon.ALPHA):
        value = 0
        for power, coefficient in enumerate(reed_solomon.GENERATOR):
            term = coefficient
            for _ in range(power):
                term = reed_solomon.multiply(term, root)
            value ^= term
        assert value == 0


def test_parity_by_hand():
    assert reed_solomon.encode([0x00, 0, 0, 0]) == [0x00, 0, 0, 0, 0x00]
    assert reed_solomon.encode([0x01, 0, 0, 0]) == [0x01, 0, 0, 0, 0x32]
    assert reed_solomon.encode([0x10, 0, 0, 0]) == [0x10, 0, 0, 0, 0x76]


def test_every_single_nibble_error_corrected():
    generator = random.Random(13)
    for _ in range(20):
        payload = [generator.randrange(256) for _ in range(4)]
        codeword = reed_solomon.encode(payload)
        assert reed_solomon.decode(codeword) == (reed_solomon.NO_ERROR, None, codeword)
        for position in range(10):
            for error in range(1, 16):
                nibbles = reed_solomon.bytes_to_nibbles(codeword)
                nibbles[position] ^= error
                received = reed_solomon.nibbles_to_bytes(nibbles)
                assert reed_solomon.decode(received) == (reed_solomon.CORRECTED, position, codeword)


def test_double_nibble_error_never_clean():
    codeword = reed_solomon.encode([0xDE, 0xAD, 0xBE, 0xEF])
    outcomes = set()
    for first in range(10):
        for second in range(first + 1, 10):
            for error in (1, 7, 15):
                nibbles = reed_solomon.bytes_to_nibbles(codeword)
                nibbles[first] ^= error
                nibbles[second] ^= 1
                outcome, _, fixed = reed_solomon.decode(reed_solomon.nibbles_to_bytes(nibbles))
                assert outcome != reed_solomon.NO_ERROR
                assert fixed != codeword
                outcomes.add(outcome)
    assert reed_solomon.UNCORRECTABLE in outcomes


# ============================================================================
# Packets and MSA
# ============================================================================

def test_packet_sizes():
    msa = packets.packet_pairs(packets.PACKET_MSA, packets.msa_payload(packets.MSA_1024X768_75))
    crc = packets.packet_pairs(packets.PACKET_CRC, packets.crc_payload(5, 0x1234))
    assert len(msa) == 1 + 18 + 1 and msa[0] == (SS, SS) and msa[-1] == (SE, SE)
    assert len(crc) == 1 + 5 + 1
    link = packets.packet_bytes(packets.PACKET_CRC, packets.crc_payload(5, 0x1234))
    assert link[:4] == [0x00, 0x81, 0x00, 0x01]
    assert link[5:9] == [0x00, 0x05, 0x12, 0x34]
    assert packets.packet_bytes(packets.PACKET_MSA, [0] * 24)[-1] == 0x00


def test_msa_layout():
    payload = packets.msa_payload(packets.MSA_1024X768_75)
    assert payload[3:5] == [0x05, 0x20]
    assert payload[15:19] == [0x04, 0x00, 0x03, 0x00]
    assert payload[19:22] == [0x00, 0x80, 0x00]
    assert payload[22:] == [0x01, 0x00]
    assert packets.parse_msa(payload) == packets.MSA_1024X768_75
    assert packets.msa_accepted(packets.MSA_1024X768_75)


def test_msa_rejected():
    changes = [("hwidth", 1023), ("vheight", 600), ("misc0", 0x21), ("nvid", 0),
               ("htotal", 1296), ("vtotal", 799)]
    for name, value in changes:
        fields = dict(packets.MSA_1024X768_75, **{name: value})
        assert not packets.msa_accepted(fields), name
    assert packets.msa_accepted(dict(packets.MSA_1024X768_75, misc0=0x1F))


def test_frequency_word():
    assert packets.frequency_word(21, 144) == packets.FREQUENCY_WORD_NOMINAL
    assert packets.frequency_word(4, 27) == packets.FREQUENCY_WORD_MAX
    assert packets.FREQUENCY_WORD_NOMINAL == 0x25555555
    assert packets.frequency_word_in_range(packets.MSA_1024X768_75)
    assert not packets.frequency_word_in_range(dict(packets.MSA_1024X768_75, mvid=4900))
    assert not packets.frequency_word_in_range(dict(packets.MSA_1024X768_75, mvid=4700))


def test_timing_comparison():
    reference = packets.MSA_1024X768_75
    assert not packets.timing_differs(reference, dict(reference, mvid=4700, nvid=32000))
    assert packets.timing_differs(reference, dict(reference, vstart=30))


def test_packet_decode():
    payload = packets.msa_payload(packets.MSA_1024X768_75)
    link = packets.packet_bytes(packets.PACKET_MSA, payload)
    assert packets.parse_packet(link) == (packets.PACKET_MSA, payload, 0)

    corrupt = list(link)
    corrupt[2] ^= 0x40
    corrupt[12] ^= 0x03
    assert packets.parse_packet(corrupt) == (packets.PACKET_MSA, payload, 2)

    corrupt = list(link)
    corrupt[7] ^= 0x11
    assert packets.parse_packet(corrupt)[:2] == (None, "uncorrectable")
    assert packets.parse_packet(link[:-2])[:2] == (None, "length")

    header = reed_solomon.encode([0x00, 0x30, 0x00, 0x05])
    assert packets.parse_packet(header + link[5:])[:2] == (None, "header count")
    header = reed_solomon.encode([0x00, 0x31, 0x00, 0x06])
    assert packets.parse_packet(header + link[5:])[:2] == (None, "type")


# ============================================================================
# Pixels and line CRC
# ============================================================================

def test_crc_check_value():
    assert pixels.crc16(b"123456789") == 0x29B1
    assert pixels.crc16(b"") == 0xFFFF


def test_pixel_packing():
    line = [0] * pixels.LINE_PIXELS
    line[1] = pixels.rgb(0x3F, 0, 0x01)
    words = pixels.pixels_to_words(line)
    assert len(words) == pixels.LINE_WORDS
    assert words[0] == 0x3001 << 18 and words[1] == 0xF
    assert pixels.words_to_pixels(words) == line

    line = [0] * pixels.LINE_PIXELS
    line[31] = 0x3FFFF
    words = pixels.pixels_to_words(line)
    assert words[17] == 0xFFFFC000 and sum(words) == 0xFFFFC000


def test_pixel_round_trip():
    generator = random.Random(17)
    line = [generator.randrange(1 << 18) for _ in range(pixels.LINE_PIXELS)]
    words = pixels.pixels_to_words(line)
    link = pixels.words_to_bytes(words)
    assert len(link) == pixels.LINE_BYTES
    assert link[:4] == [words[0] & 0xFF, words[0] >> 8 & 0xFF,
                        words[0] >> 16 & 0xFF, words[0] >> 24]
    assert pixels.bytes_to_words(link) == words
    assert pixels.line_crc(words) == pixels.crc16(link)


# ============================================================================
# MST framing
# ============================================================================

def test_default_table_registers():
    registers = mst.table_to_registers(mst.default_table())
    assert registers == [0xAA555554, 0x00002AAA, 0, 0]
    assert mst.table_from_registers(registers) == mst.default_table()


def test_table_limit():
    table = mst.default_table()
    table[23] = mst.STREAM_0
    table[24] = mst.STREAM_0
    owned, errors = mst.stream_slots(table)
    assert errors == 1 and owned[0] == list(range(1, 12)) + [23]


def make_frame(lines, seed):
    generator = random.Random(seed)
    msa = packets.packet_pairs(packets.PACKET_MSA, packets.msa_payload(packets.MSA_1024X768_75))
    chunks = [(0, mst.line_pairs(mst.VBID_VERTICAL_BLANK, 0x2B, before=[msa]))]
    contents = []
    previous = None
    for line in range(lines):
        image = [generator.randrange(1 << 18) for _ in range(pixels.LINE_PIXELS)]
        words = pixels.pixels_to_words(image)
        before = []
        if previous is not None:
            before.append(packets.packet_pairs(packets.PACKET_CRC, previous))
        pairs = mst.line_pairs(0, 0x2B, pixels.words_to_bytes(words), before=before)
        chunks.append((6 + 106 * line, pairs))
        previous = packets.crc_payload(line, pixels.line_crc(words))
        contents.append(words)
    chunks.append((6 + 106 * lines, mst.line_pairs(mst.VBID_VERTICAL_BLANK, 0x2B, before=[
        packets.packet_pairs(packets.PACKET_CRC, previous)])))
    return chunks, contents


def test_path_round_trip():
    streams = [make_frame(3, 21), make_frame(2, 22)]
    lanes = mst.frame_path([chunks for chunks, _ in streams])
    assert lanes[0][0] == SR and lanes[1][64] == 0x00

    words = [mst.lane_words(lane, bit_offset=offset)[0]
             for lane, offset in zip(lanes, (3, 8))]
    plain = []
    for lane_words in words:
        lock = line_code.find_lock(lane_words)
        assert lock is not None
        received, symbols = mst.decode_lane(lane_words, lock[1])
        assert not any(symbol & CODE_ERROR for symbol in received[:len(lanes[0])])
        plain.append(symbols[:len(lanes[0])])
    assert plain[0] == lanes[0]

    pairs, counts = mst.deframe_path(plain[0], plain[1])
    assert counts["sr_misplaced"] == 0 and counts["table_errors"] == 0
    for stream, (chunks, contents) in enumerate(streams):
        assert pairs[stream] == [pair for _, chunk in chunks for pair in chunk]
        parser = mst.parse_stream(pairs[stream])
        ends = [event for event in parser.events if event[0] == "line_end"]
        assert [(number, words) for _, number, words in ends] == list(enumerate(contents))
        assert [event for event in parser.events if event[0] == "crc"] == \
            [("crc", line, True) for line in range(len(contents))]
        msas = [event for event in parser.events if event[0] == "msa"]
        assert msas == [("msa", packets.MSA_1024X768_75, True)]
        assert not any(event[0] in ("pair_error", "packet_dropped", "frame_error")
                       for event in parser.events)


def test_stream_fill_and_pacing():
    lanes = mst.frame_path([[(0, [(0x11, 0x22)]), (2, [(0x33, 0x44)])], []],
                           minimum_mtps=3)
    assert len(lanes[0]) == 3 * 64
    assert (lanes[0][1], lanes[1][1]) == (0x11, 0x22)
    assert all(lanes[0][slot] == SF for slot in range(2, 23))
    assert (lanes[0][129], lanes[1][129]) == (0x33, 0x44)
    assert lanes[0][23] == 0x00
    pairs, _ = mst.deframe_path(*lanes)
    assert pairs == ([(0x11, 0x22), (0x33, 0x44)], [])


def test_sr_interval_and_framing():
    lanes = mst.frame_path([[], []], minimum_mtps=1025)
    headers = [lanes[0][64 * mtp] for mtp in range(1025)]
    assert [mtp for mtp, header in enumerate(headers) if header == SR] == [0, 512, 1024]
    assert mst.deframe_path(*lanes)[1]["framed"]
    assert not mst.deframe_path(lanes[0][:512 * 64], lanes[1][:512 * 64])[1]["framed"]


def test_table_switch_at_act():
    swapped = mst.default_table()
    for slot in range(1, 23):
        swapped[slot] = mst.STREAM_1 if slot < 12 else mst.STREAM_0
    stream_0 = [(0, [(index, index) for index in range(200)])]
    stream_1 = [(0, [(index, 0x80 | index) for index in range(100)])]
    lanes = mst.frame_path([stream_0, stream_1], act_mtp=3, next_table=swapped)
    assert [lanes[0][64 * mtp] for mtp in range(8)] == [SR, 0, 0, ACT, ACT, ACT, ACT, 0]
    assert lanes[1][64 * 7 + 1] == 0x80 | 77
    pairs, counts = mst.deframe_path(*lanes, next_table=swapped)
    assert counts["table_switches"] == 1
    assert pairs == (stream_0[0][1], stream_1[0][1])
    pairs, _ = mst.deframe_path(*lanes)
    assert pairs != (stream_0[0][1], stream_1[0][1])


def test_pair_error_ends_line():
    chunks, contents = make_frame(2, 31)
    pairs = [pair for _, chunk in chunks for pair in chunk]
    first_be = pairs.index((BE, BE))
    pairs[first_be + 100] = (SS, 0x00)
    parser = mst.parse_stream(pairs)
    assert ("pair_error",) in parser.events
    ends = [event for event in parser.events if event[0] == "line_end"]
    assert ends[0] == ("line_end", 0, None) and ends[1][2] == contents[1]
    assert [event for event in parser.events if event[0] == "crc"] == \
        [("crc", 0, False), ("crc", 1, True)]


def test_line_numbering():
    pairs = []
    for vbid in (1, 0, 0, 1, 1, 0, 8):
        pixel_bytes = None if vbid & 1 else [0] * 2304
        pairs += mst.line_pairs(vbid, 0, pixel_bytes)
    parser = mst.parse_stream(pairs)
    starts = [event for event in parser.events if event[0] in ("line", "vblank", "frame_error")]
    assert starts == [("vblank",), ("line", 0), ("line", 1), ("vblank",), ("vblank",),
                      ("line", 0), ("frame_error",)]


# ============================================================================
# Copy selection
# ============================================================================

Copy = selection.Copy


def test_selection_rules():
    select = selection.select_copy
    passed = Copy(True, selection.PASS, True)
    failed = Copy(True, selection.FAIL, True)
    broken = Copy(True, selection.FAIL, False)
    missing = Copy(True, selection.MISSING, True)
    absent = Copy(True, selection.MISSING, False)
    dropped = Copy(False, selection.PASS, True)

    assert select(selection.PATH_A, (passed, passed), False) == (selection.PATH_A, False, False)
    assert select(selection.PATH_B, (passed, passed), False) == (selection.PATH_B, False, False)
    assert select(selection.PATH_A, (failed, passed), False) == (selection.PATH_B, False, False)
    assert select(selection.PATH_A, (failed, passed), True) == (selection.PATH_A, True, False)
    assert select(selection.PATH_A, (missing, failed), False) == (selection.PATH_A, True, False)
    assert select(selection.PATH_A, (broken, failed), False) == (selection.PATH_B, True, False)
    assert select(selection.PATH_A, (broken, absent), False) == (selection.BLACK, False, True)
    assert select(selection.PATH_A, (broken, passed), True) == (selection.BLACK, False, True)
    assert select(selection.PATH_A, (dropped, failed), False) == (selection.PATH_B, True, False)
    assert select(selection.PATH_B, (passed, dropped), False) == (selection.PATH_A, False, False)


def test_selection_bad_input():
    for copies, differs in [((Copy(True, selection.PASS, False), Copy(True, selection.FAIL, True)), False),
                            ((Copy(False, selection.FAIL, True), Copy(True, selection.FAIL, True)), True)]:
        try:
            selection.select_copy(selection.PATH_A, copies, differs)
        except ValueError:
            continue
        raise AssertionError("accepted %r" % (copies,))


def test_selection_past_half_a_line():
    select = selection.select_copy
    failed = Copy(True, selection.FAIL, True)
    cut = Copy(True, selection.MISSING, False)

    # Result of path B in time at 500 cycles, after the deadline at 900
    in_time = selection.lagging_copy(500, selection.PASS, 1304, 1000)
    late = selection.lagging_copy(900, selection.PASS, 1304, 1000)
    late_failed = selection.lagging_copy(900, selection.FAIL, 1304, 1000)
    assert in_time == Copy(True, selection.PASS, True)
    assert late == Copy(True, selection.MISSING, True)
    assert late_failed == Copy(True, selection.MISSING, True)
    assert select(selection.PATH_A, (failed, in_time), False) == (selection.PATH_B, False, False)
    assert select(selection.PATH_A, (failed, late), False) == (selection.PATH_A, True, False)
    assert select(selection.PATH_A, (cut, late), False) == (selection.PATH_B, True, False)
    assert select(selection.PATH_A, (failed, late_failed), False) == (selection.PATH_A, True, False)

    # Still being written at the deadline
    unfinished = selection.lagging_copy(1200, selection.PASS, 1304, 1000)
    assert unfinished == Copy(True, selection.MISSING, False)
    assert select(selection.PATH_A, (cut, unfinished), False) == (selection.BLACK, False, True)

    # Line start after the deadline, discarded
    discarded = selection.lagging_copy(selection.READ_DEADLINE, selection.PASS, 0, 0)
    assert discarded == Copy(True, selection.MISSING, False)
    assert select(selection.PATH_A, (failed, discarded), False) == (selection.PATH_A, True, False)
    assert select(selection.PATH_A, (cut, discarded), False) == (selection.BLACK, False, True)


def test_selection_failed_line_black():
    select = selection.select_copy
    version = (1, 2)
    passed = Copy(True, selection.PASS, True)
    failed = Copy(True, selection.FAIL, True)
    broken = Copy(True, selection.FAIL, False)
    missing = Copy(True, selection.MISSING, True)
    absent = Copy(True, selection.MISSING, False)
    dropped = Copy(False, selection.PASS, True)
    black_error = (selection.BLACK, True, False)

    # Rules 4 and 5
    assert select(selection.PATH_A, (failed, broken), False, version) == black_error
    assert select(selection.PATH_A, (missing, failed), False, version) == black_error
    assert select(selection.PATH_A, (broken, failed), False, version) == black_error
    assert select(selection.PATH_B, (missing, absent), False, version) == black_error
    assert select(selection.PATH_A, (failed, passed), True, version) == black_error
    assert select(selection.PATH_A, (dropped, failed), False, version) == black_error

    # Rules 2, 3 and 6 as before
    assert select(selection.PATH_B, (passed, passed), False, version) == (selection.PATH_B, False, False)
    assert select(selection.PATH_A, (failed, passed), False, version) == (selection.PATH_B, False, False)
    assert select(selection.PATH_B, (passed, dropped), False, version) == (selection.PATH_A, False, False)
    assert select(selection.PATH_A, (broken, absent), False, version) == (selection.BLACK, False, True)
    assert select(selection.PATH_A, (broken, passed), True, version) == (selection.BLACK, False, True)

    # Earlier versions and the default
    for older in ((1, 0), (1, 1)):
        assert select(selection.PATH_A, (failed, broken), False, older) == (selection.PATH_A, True, False)
        assert select(selection.PATH_A, (broken, failed), False, older) == (selection.PATH_B, True, False)
    assert select(selection.PATH_A, (failed, broken), False) == (selection.PATH_A, True, False)
    for unknown in ((1, 3), (2, 0), 1.2):
        try:
            select(selection.PATH_A, (failed, broken), False, unknown)
        except ValueError:
            continue
        raise AssertionError("accepted version %r" % (unknown,))


def test_selection_failed_line_black_past_half_a_line():
    select = selection.select_copy
    version = (1, 2)
    failed = Copy(True, selection.FAIL, True)
    cut = Copy(True, selection.MISSING, False)
    in_time = selection.lagging_copy(500, selection.PASS, 1304, 1000)
    late = selection.lagging_copy(900, selection.PASS, 1304, 1000)
    unfinished = selection.lagging_copy(1200, selection.PASS, 1304, 1000)

    assert select(selection.PATH_A, (failed, in_time), False, version) == (selection.PATH_B, False, False)
    assert select(selection.PATH_A, (failed, late), False, version) == (selection.BLACK, True, False)
    assert select(selection.PATH_A, (cut, late), False, version) == (selection.BLACK, True, False)
    assert select(selection.PATH_A, (cut, unfinished), False, version) == (selection.BLACK, False, True)


def test_selection_versions_over_every_case():
    states = [(selection.PASS, True), (selection.FAIL, True), (selection.FAIL, False),
              (selection.MISSING, True), (selection.MISSING, False)]
    changed = 0
    for primary in (selection.PATH_A, selection.PATH_B):
        for admitted in ((True, True), (True, False), (False, True)):
            for state_a in states:
                for state_b in states:
                    for differs in ((False, True) if all(admitted) else (False,)):
                        copies = (Copy(admitted[0], *state_a), Copy(admitted[1], *state_b))
                        before = selection.select_copy(primary, copies, differs, (1, 1))
                        after = selection.select_copy(primary, copies, differs, (1, 2))
                        assert selection.select_copy(primary, copies, differs) == before
                        assert selection.select_copy(primary, copies, differs, (1, 0)) == before

                        # Considered copies of rule 1, admitted only
                        paths = [primary] if differs else [primary, 1 - primary]
                        considered = [copies[path] for path in paths if copies[path].admitted]
                        failing = (not any(copy.result == selection.PASS for copy in considered)
                                   and any(copy.complete for copy in considered))
                        if failing:
                            changed += 1
                            assert before.path != selection.BLACK and before.line_error
                            assert after == (selection.BLACK, True, False)
                        else:
                            assert after == before
    assert changed > 0


# ============================================================================
# Symbol error counts
# ============================================================================

FILL = 0xB5                                       # D.21.5, one code at either disparity
INVALID = line_code.bits_to_code("1111101010")    # seven ones, no code at either


def error_lane(words, locks=(0, 8), corrupt=(), offset=0):
    """Raw words of a lane of fill with K28.5 at the groups in locks.

    Group g starts in raw word g // 8 at every offset. corrupt maps a group
    to the code sent in its place.
    """
    symbols = [FILL] * (8 * words)
    for group in locks:
        symbols[group] = BS
    return coded_lane(symbols, corrupt, offset)


def coded_lane(symbols, corrupt=(), offset=0):
    codes, _ = line_code.encode_symbols(symbols)
    for group, code in dict(corrupt).items():
        codes[group] = code
    return line_code.codes_to_words(codes, offset)


def marked_words(words):
    return [(start, symbol_errors.marks(symbols))
            for start, symbols in symbol_errors.delivered_words(words)
            if symbol_errors.marks(symbols)]


def test_no_count_before_lock():
    errors = {group: INVALID for group in (16, 24, 40)}
    for locks in [(8,), (0, 2)]:
        words = error_lane(8, locks, errors)
        front_end = symbol_errors.LaneFrontEnd()
        assert not any(front_end.step(word) for word in words)
        assert not front_end.locked
        assert symbol_errors.count_lane(words) == 0

    words = error_lane(8, (0, 2, 8), errors)
    assert symbol_errors.delivered_words(words)[0][0] == 3
    assert symbol_errors.count_lane(words) == 2


def test_count_window_after_lock():
    # The completing K28.5 starts in raw word 1 and, at offset 5, ends in 2
    for offset in (0, 5):
        words = error_lane(8, (7, 15), {23: INVALID}, offset)
        assert symbol_errors.delivered_words(words)[0][0] == 3
        assert symbol_errors.count_lane(words) == 0
        words = error_lane(8, (7, 15), {24: INVALID}, offset)
        assert marked_words(words) == [(3, 1)]
        assert symbol_errors.count_lane(words) == 1


def test_errored_words_that_end_lock():
    # Three errored words, a clean one, then four more that end the lock
    errors = {8 * word + 3: INVALID for word in (3, 4, 5, 7, 8, 9, 10, 11, 12)}
    first = error_lane(14, (0, 8), errors)
    words = marked_words(first)
    assert [start for start, _ in words] == [3, 4, 5, 7, 8, 9, 10]
    assert symbol_errors.count_lane(first) == 7
    assert symbol_errors.delivered_words(first)[-1][0] == 10

    # Lock again at another offset, counted from two words on
    second = error_lane(8, (0, 8), {16: INVALID, 24: INVALID}, offset=3)
    assert symbol_errors.count_lane(first + second) == 8


def test_one_corrupt_group():
    # No code at either disparity: one mark, then either disparity accepted
    symbols = [BS] + [FILL] * 7 + [BS] + [FILL] * 39
    symbols[30] = 0x03
    words = coded_lane(symbols, {28: INVALID})
    assert marked_words(words) == [(3, 1)]
    assert symbols_marked(words) == [28]

    # Unbalanced code of the other disparity: also marks the next unbalanced group
    symbols[24:31] = [0x03, 0x03, FILL, FILL, 0x03, FILL, 0x03]
    codes, _ = line_code.encode_symbols(symbols)
    other = line_code.encode(0x03, line_code.POSITIVE)[0]
    assert codes[28] != other
    words = coded_lane(symbols, {28: other})
    assert symbols_marked(words) == [28, 30]
    assert symbol_errors.count_lane(words) == 2

    # Balanced code of the other disparity: one mark
    symbols[24:31] = [0x03, 0x03, FILL, FILL, 0x63, FILL, 0x03]
    other = line_code.encode(0x63, line_code.POSITIVE)[0]
    words = coded_lane(symbols, {28: other})
    assert symbols_marked(words) == [28]
    assert symbol_errors.count_lane(words) == 1


def symbols_marked(words):
    return [8 * start + index
            for start, symbols in symbol_errors.delivered_words(words)
            for index, symbol in enumerate(symbols) if symbol & CODE_ERROR]


def test_eight_marks_in_one_word():
    errors = {group: INVALID for group in range(32, 40)}
    errors[50] = INVALID
    words = error_lane(8, (0, 8), errors)
    assert marked_words(words) == [(4, 8), (6, 1)]
    assert symbol_errors.count_lane(words) == 9


def test_count_saturates():
    count = symbol_errors.SymbolErrorCount()
    errored = [CODE_ERROR] * 8
    for _ in range(8191):
        count.cycle(errored)
    assert count.cycle(errored[:7]) == 0xFFF8
    assert count.cycle(errored) == 0xFFFF
    assert count.cycle(errored) == 0xFFFF
    assert count.cycle() == 0xFFFF

    count = symbol_errors.SymbolErrorCount()
    for _ in range(8191):
        count.cycle(errored)
    count.cycle(errored)
    assert count.cycle() == 0xFFFF


def test_count_clear():
    count = symbol_errors.SymbolErrorCount()
    three = [CODE_ERROR] * 3 + [FILL] * 5
    two = [CODE_ERROR] * 2 + [FILL] * 6
    one = [CODE_ERROR] + [FILL] * 7
    values = [count.cycle(three), count.cycle(two), count.cycle(one, clear=True),
              count.cycle(), count.cycle(three), count.cycle()]
    assert values == [0, 3, 0, 1, 1, 4]


def test_symbol_error_registers():
    counts = [0x1234, 0xFFFF, 0x0001, 0x8000]
    registers = symbol_errors.symbol_error_registers(counts)
    assert registers == (0xFFFF1234, 0x80000001)
    assert symbol_errors.counts_from_registers(registers) == counts
    assert symbol_errors.symbol_error_registers([0xFFFF, 0, 0, 0]) == (0x0000FFFF, 0)
    try:
        symbol_errors.symbol_error_registers([0x10000, 0, 0, 0])
    except ValueError:
        pass
    else:
        raise AssertionError("accepted a 17-bit count")


# ============================================================================
# Runner without pytest
# ============================================================================

def main():
    words = sys.argv[1:]
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)
             and (not words or any(word in name for word in words))]
    if not tests:
        print("no test matches %s" % " ".join(words))
        return 1
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("pass %s" % name)
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
