# ----------------------------------------------------------------------------
# test_rx.py : aligner lock rules and the false SR case
# ----------------------------------------------------------------------------
import random

import pytest

from lttpr_model.code8b10b import K28_0, K28_5, encode
from lttpr_model.lane import LaneConfig, receive, run_lane
from lttpr_model.rx import RxAligner
from lttpr_model.source import SourceEncoder, pack_words
from lttpr_model.streams import K28_0_GROUPS, false_sr_stream


def run_aligner(groups, offset=0):
    aligner = RxAligner()
    emitted = []
    for word in pack_words(groups, offset, filler=0x2D5 & ((1 << offset) - 1)):
        emitted.extend(aligner.push(word))
    return aligner, emitted


def data_groups(count, seed=1):
    generator = random.Random(seed)
    source = SourceEncoder(scramble=False)
    for _ in range(count):
        source.send(0, generator.randrange(256))
    return source.groups


# ----------------------------------------------------------------------------
# False SR across boundaries
# ----------------------------------------------------------------------------
def test_false_sr_stream_holds_lock_and_marks_real_sr_only():
    stream = false_sr_stream()
    assert len(stream.notes["false_positions"]) >= len(stream.notes["pairs"])

    result = run_lane(stream.words, LaneConfig())
    received = result.receive[0]
    assert [event[1] for event in received.events] == ["lock"]
    assert received.code_errors == 0 and received.disparity_errors == 0

    offset = received.events[0][2]
    flagged = [stream.source_index(symbol.time, offset) for symbol in received.output if symbol.sr]
    real = [index for index, entry in enumerate(stream.source.log) if entry.k and entry.byte == K28_0]
    assert flagged == real[1:]
    assert received.output[0].time > 2 * 64 and offset == stream.skip_bits

    # Deskew starts at the first real SR
    assert result.deskew.aligned
    first = received.output[result.deskew.markers[0]]
    assert stream.source_index(first.time, offset) == real[1]


def test_naive_search_would_find_false_sr():
    stream = false_sr_stream(periods=2)
    bits = 0
    for index, word in enumerate(stream.words):
        bits |= word << (20 * index)
    hits = [position for position in range(20 * len(stream.words) - 9)
            if (bits >> position) & 0x3FF in K28_0_GROUPS]
    aligned = [position for position in hits if position % 10 == stream.skip_bits % 10]
    assert len(hits) > 2 * len(aligned) and len(aligned) == 2
    shifted = [position for position in hits if position % 10 == (stream.skip_bits + 6) % 10]
    assert len(shifted) >= len(stream.notes["pairs"])


# ----------------------------------------------------------------------------
# Lock rules
# ----------------------------------------------------------------------------
def test_acquire_needs_three_commas():
    comma = encode(K28_5, 1, 0)[0]
    for commas, locked in ((2, False), (3, True)):
        groups = data_groups(20) + [comma, encode(0x4A, 0, 1)[0]] * commas + data_groups(20, 2)
        aligner, _ = run_aligner(groups, offset=4)
        assert aligner.locked == locked
        if locked:
            assert aligner.offset == 4


def test_comma_in_either_slot_counts_for_one_offset():
    source = SourceEncoder(scramble=False)
    source.send(0, 0x11)
    for _ in range(3):
        source.send(1, K28_5)
        source.send(0, 0x4A)
        source.send(0, 0x4A)
    source.send_many([(0, 0x4A)] * 10)
    aligner, emitted = run_aligner(source.groups, offset=6)
    assert aligner.locked and aligner.offset == 6
    assert emitted and all(not symbol.cv for symbol in emitted)


def violation_stream(violations, gap):
    source = SourceEncoder(scramble=False)
    source.idle(8)
    source.send_many([(0, 0x4A)] * 20)
    groups = list(source.groups)
    for _ in range(violations):
        groups += [0x000] + [encode(0x4A, 0, 0)[0]] * gap
    return groups + [encode(0x4A, 0, 0)[0]] * 20


def test_four_violations_drop_lock():
    aligner, _ = run_aligner(violation_stream(4, 10))
    assert [event[1] for event in aligner.events] == ["lock", "loss"]


def test_three_violations_hold_lock():
    aligner, _ = run_aligner(violation_stream(3, 10))
    assert [event[1] for event in aligner.events] == ["lock"]


def test_clean_run_clears_violations():
    # 260 clean groups after each violation give 128 clean words
    aligner, _ = run_aligner(violation_stream(6, 260))
    assert [event[1] for event in aligner.events] == ["lock"]
    aligner, _ = run_aligner(violation_stream(6, 240))
    assert [event[1] for event in aligner.events] == ["lock", "loss"]


def clean_edge_stream(clean, shift):
    source = SourceEncoder(scramble=False)
    source.idle(8)
    source.send_many([(0, 0x4A)] * (20 + shift))
    data = encode(0x4A, 0, 0)[0]
    groups = list(source.groups)
    groups += ([0x000] + [data] * 10) * 2 + [0x000] + [data] * clean
    return groups + [0x000] + [data] * 20


@pytest.mark.parametrize("shift", [0, 1])
def test_clean_run_counts_exact_symbols(shift):
    # The run may end on either symbol of a word
    aligner, _ = run_aligner(clean_edge_stream(256, shift))
    assert [event[1] for event in aligner.events] == ["lock"]
    aligner, _ = run_aligner(clean_edge_stream(255, shift))
    assert [event[1] for event in aligner.events] == ["lock", "loss"]


def test_parity_after_pm_is_raw():
    source = SourceEncoder(scramble=False)
    source.idle(8)
    source.start_fec()
    source.send_many([(0, 0x4A)] * 500)
    source.idle(8)
    result = receive(pack_words(source.groups), LaneConfig(fec_en=True))
    parity = [symbol for symbol in result.output if symbol.slot & 0x400]
    assert len(parity) == 8
    assert result.code_errors == 0 and result.disparity_errors == 0
