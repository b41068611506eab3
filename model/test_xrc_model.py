import json
import pathlib
import random

import pytest

import xrc_model as m

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def load(name):
    return json.loads((CASES / name).read_text())


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def window_inputs(case):
    slices = [int(byte, 16) for byte in case["slices"].split()]
    x_map = [number(word) for word in case["x_map"]]
    return slices, x_map


def with_random_unknowns(slices, x_map, generator):
    changed = list(slices)
    for shift in range(m.SHIFTS):
        unknown = m.x_vector(x_map, shift)
        changed[shift] = (slices[shift] & ~unknown) | (generator.getrandbits(8) & unknown)
    return changed


@pytest.mark.parametrize("case", load("mask_selection.json")["cases"], ids=lambda c: c["name"])
def test_mask_selection(case):
    assert m.select_mask([number(word) for word in case["x_map"]]) == case["mask"]


@pytest.mark.parametrize("case", load("windows.json")["single_bits"], ids=lambda c: f"{c['shift']}-{c['chain']}")
def test_single_injection(case):
    slices = [0] * m.SHIFTS
    slices[case["shift"]] = 1 << case["chain"]
    misr, _columns, _overflow = m.compress(slices, [0] * m.CHAINS, 0)
    assert misr == number(case["misr"])


@pytest.mark.parametrize("case", load("windows.json")["windows"], ids=lambda c: c["name"])
def test_unknown_values_never_change_the_signature(case):
    slices, x_map = window_inputs(case)
    reference = m.window_result(slices, x_map)
    assert m.popcount(reference["free"]) >= 8
    assert not reference["x_overflow"]
    generator = random.Random(case["name"])
    for _ in range(20):
        result = m.window_result(with_random_unknowns(slices, x_map, generator), x_map)
        assert result["free"] == reference["free"]
        assert m.compare(result, reference["signature"])[0] == m.VERDICT_PASS


@pytest.mark.parametrize("case", load("windows.json")["windows"], ids=lambda c: c["name"])
def test_flipped_bit_fails_unless_it_aliases_an_unknown(case):
    slices, x_map = window_inputs(case)
    reference = m.window_result(slices, x_map)
    _misr, columns, _overflow = m.compress(slices, x_map, reference["mask"])
    for shift in range(m.SHIFTS):
        for chain in range(m.CHAINS):
            if (m.x_vector(x_map, shift) >> chain) & 1 or (reference["mask"] >> chain) & 1:
                continue
            flipped = list(slices)
            flipped[shift] ^= 1 << chain
            verdict, error = m.compare(m.window_result(flipped, x_map), reference["signature"])
            single = [0] * m.SHIFTS
            single[shift] = 1 << chain
            error_vector = m.compress(single, [0] * m.CHAINS, 0)[0]
            aliased = in_span(error_vector, columns)
            assert verdict == (m.VERDICT_PASS if aliased else m.VERDICT_FAIL)
            assert (error == 0) == aliased


def in_span(vector, columns):
    basis = {}
    for column in columns:
        for bit in reversed(range(m.MISR_BITS)):
            if not (column >> bit) & 1:
                continue
            if bit in basis:
                column ^= basis[bit]
            else:
                basis[bit] = column
                break
    for bit in reversed(range(m.MISR_BITS)):
        if (vector >> bit) & 1 and bit in basis:
            vector ^= basis[bit]
    return vector == 0


def test_masked_chain_reads_one():
    slices = [0] * m.SHIFTS
    x_map = [0xFFFFFFFF, 0, 0, 0, 0, 0, 0, 0]
    result = m.window_result(slices, x_map)
    assert result["mask"] == 1
    assert result["free"] == m.MISR_MASK
    ones = m.compress([1] * m.SHIFTS, [0] * m.CHAINS, 0)[0]
    assert result["signature"] == ones


def test_random_windows_keep_eight_free_rows():
    generator = random.Random(7)
    for _ in range(300):
        x_map = [0] * m.CHAINS
        for _x in range(generator.randrange(0, 40)):
            x_map[generator.randrange(m.CHAINS)] |= 1 << generator.randrange(m.SHIFTS)
        slices = [generator.getrandbits(8) for _ in range(m.SHIFTS)]
        result = m.window_result(slices, x_map)
        assert m.popcount(result["free"]) >= 8
        assert not result["x_overflow"]


def test_record_formats():
    x_map = [0, 0x80000001, 0, 0, 0, 0, 0xFFFF, 0]
    words = m.xlist_words(0x2A, x_map)
    assert words == [0x422A, 0x80000001, 0xFFFF]
    beats = m.words_to_beats(words, filler=0xDEADBEEF)
    assert beats == [0x80000001_0000422A, 0xDEADBEEF_0000FFFF]
    assert m.parse_xlist(beats) == (0x2A, x_map)
    assert m.expected_word(0x2A, 0x123456) == 0x2A123456
    lanes = [(0, 0x111111, 0xFFFF00, 0x00), (2, 0, 0, 0), (1, 0xABCDEF, 0x0000FF, 0x20)]
    record = m.result_beats(0x05, 0x77, lanes)
    assert record[0] == 0x773FD805
    assert record[3] == 0x0220_0000FF_ABCDEF
    assert m.fail_log_words(0x05, 0x77, [0, 2, 1], [0, 0, 0x0000EF]) == (0x77020405, 0x020000EF)


def test_six_lane_records():
    lanes = [(0, 0x111111, 0xFFFF00, 0x00), (1, 0x0000F0, 0x00FFFF, 0x01), (2, 0, 0, 0),
             (0, 0x222222, 0xFFFFFF, 0x00), (2, 0, 0, 0), (1, 0x00F00D, 0xFFFF00, 0x81)]
    record = m.result_beats(0x9C, 0x12, lanes)
    assert len(record) == 7
    assert record[0] == 0x1236249C
    assert record[6] == 0x0581_FFFF00_00F00D
    verdicts = [lane[0] for lane in lanes]
    errors = [0, 0x0000F0, 0, 0, 0, 0x00ABCD]
    assert m.fail_log_words(0x9C, 0x12, verdicts, errors) == (0x1214229C, 0x010000F0)


def lane_entries(spec):
    generator = random.Random(spec["first_window"])
    words = []
    sent = {}
    for index in range(spec["frames"]):
        window = (spec["first_window"] + index) & 0xFF
        if index in spec["skips_after"]:
            words.append(m.SKIP_WORD)
        data = [generator.getrandbits(16) for _ in range(m.FRAME_DATA_WORDS)]
        sent[window] = data
        words += m.frame(window, data)
    pins = m.offset_stream(words, spec["offset"], fill=0x1234)
    slip_at = spec["slip_frame"] * 17 + spec["slip_word"] + len(spec["skips_after"])
    slipped = m.offset_stream(words[slip_at:], spec["offset"] + 1)
    pins = pins[:slip_at] + slipped
    aligner = m.Aligner()
    entries = []
    for word in pins:
        entries += aligner.push(word)
    return sent, m.windows_from_entries(entries)


def test_lane_framing_with_offset_skips_and_slip():
    spec = load("lane_stream.json")
    sent, windows = lane_entries(spec)
    first = spec["first_window"]
    slipped = {(first + spec["slip_frame"]) & 0xFF, (first + spec["slip_frame"] + 1) & 0xFF}
    numbers = [w[0] for w in windows]
    assert numbers[0] == (first + 2) & 0xFF
    for number, data, open_ok, close_ok in windows:
        if number in slipped:
            assert not (open_ok and close_ok)
        elif open_ok and close_ok:
            assert data == sent[number]
    good = [w[0] for w in windows if w[2] and w[3]]
    assert (first + spec["slip_frame"] - 1) & 0xFF in good
    assert not slipped & set(good)


def test_join_pairs_equal_window_numbers():
    assert m.join_lanes([[7, 8], [7], [6, 7], [8]]) == [7, 7, 7, 8]
    assert m.join_lanes([[255, 0], [0], [254, 255]], settle_lane=0) == [255, 0, 255]


def test_six_lanes_join_at_equal_window_numbers():
    assert m.join_lanes([[7, 8], [7], [6, 7], [8], [5, 6, 7], [7, 8]]) == [7, 7, 7, 8, 7, 7]
    # lane 2 presents window 40 only after the start, and lane 3 is disabled
    presented = [[(5, 40), (39, 41)], [(12, 40), (46, 41)], [(50, 40), (84, 41)], [(20, 40)],
                 [(18, 40), (52, 41)], [(30, 40), (64, 41)]]
    enabled = [True, True, True, False, True, True]
    assert m.start_active_set(presented, enabled) == (40, 36, [40, 40, 41, None, 40, 40])
    assert m.start_active_set(presented, enabled, full_after=None) == (40, 37, [40, 40, 41, None, 40, 40])


def test_lane_after_the_settle_time_joins_later():
    # lane 0 opens the settle time at window 40 in cycle 5 and lane 1 presents it within. Lane 2 is
    # aligned and behind, and presents it only after the start. Lane 3 is aligned and has no frame
    # start before window 41.
    presented = [[(5, 40), (39, 41)], [(15, 40), (49, 41)], [(45, 40), (79, 41)], [(60, 41)]]
    assert m.start_active_set(presented, full_after=None) == (40, 37, [40, 40, 41, 41])
    assert m.start_active_set(presented) == (40, 36, [40, 40, 41, 41])


def test_later_window_opens_the_settle_time_again():
    # lane 1 presents window 41 while lane 0 settles on window 40, and the set starts once every
    # enabled lane holds 41
    presented = [[(5, 40), (39, 41)], [(15, 41)], [(35, 41)], [(25, 41)]]
    enabled = [True, True, True, False]
    assert m.start_active_set(presented, enabled) == (41, 39, [41, 41, 41, None])
