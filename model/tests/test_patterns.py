# ----------------------------------------------------------------------------
# test_patterns.py : pattern generator, checker and PRBS7
# ----------------------------------------------------------------------------
import pytest

from lttpr_model import patterns
from lttpr_model.code8b10b import K28_0
from lttpr_model.lane import LaneConfig, receive, transmit
from lttpr_model.rx import GroupDecoder
from lttpr_model.scrambler import Lfsr
from lttpr_model.source import SourceEncoder, pack_words

CUSTOM = 0x0F1E2D3C4B5A69788796
MODES = [patterns.TPS1, patterns.TPS2, patterns.TPS3, patterns.TPS4, patterns.PRBS7,
         patterns.CUSTOM80]


def test_prbs7_period_and_recurrence():
    bits = []
    history = patterns.PRBS7_SEED
    for _ in range(127):
        byte, history = patterns.prbs7_byte(history)
        bits += [(byte >> (7 - index)) & 1 for index in range(8)]
    assert all(bits[n] == bits[n - 7] ^ bits[n - 6] for n in range(7, len(bits)))
    assert bits[:127] == bits[127:254]
    assert sum(bits[:127]) == 64


def test_custom_byte_order():
    generator = patterns.PatternGenerator(patterns.CUSTOM80, CUSTOM)
    assert [generator.next()[1] for _ in range(11)] == \
        [0x96, 0x87, 0x78, 0x69, 0x5A, 0x4B, 0x3C, 0x2D, 0x1E, 0x0F, 0x96]


def pattern_stream(mode, error_at=None, length=1200):
    source = SourceEncoder(scramble=patterns.scrambled(mode))
    source.idle(16)
    generator = patterns.PatternGenerator(mode, CUSTOM)
    for index in range(length):
        k, byte = generator.next()
        if error_at is not None and index >= error_at and not k:
            byte ^= 0x10
            error_at = None
        source.send(k, byte)
    return pack_words(source.groups, 5, filler=0x15)


@pytest.mark.parametrize("mode", MODES)
def test_checker_on_received_pattern(mode):
    config = LaneConfig(check_pattern=mode, custom=CUSTOM, scramble_en=False)
    clean = receive(pattern_stream(mode), config)
    assert clean.check_lock and clean.symbol_errors == 0
    damaged = receive(pattern_stream(mode, error_at=700), config)
    assert damaged.check_lock and damaged.symbol_errors == 1


@pytest.mark.parametrize("mode", MODES)
def test_generator_output(mode):
    config = LaneConfig(tx_pattern=mode, custom=CUSTOM, scramble_en=True)
    lane = transmit([0x1BC] * 1100, config)
    decoder = GroupDecoder(0)
    descrambler = Lfsr()
    checker = patterns.PatternChecker(mode, CUSTOM)
    for group in lane.groups:
        symbol = decoder.decode(group)
        assert not symbol.cv and not symbol.de
        is_sr = symbol.k and symbol.byte == K28_0
        mask = descrambler.slot(is_sr) or 0
        byte = symbol.byte ^ mask if patterns.scrambled(mode) and not symbol.k else symbol.byte
        checker.push(False, symbol.k, byte)
    assert checker.locked and checker.errors == 0


def lock_index(checker, symbols):
    """Number of symbols pushed when the checker locks, or None."""
    for index, symbol in enumerate(symbols):
        checker.push(False, *symbol)
        if checker.locked:
            return index + 1
    return None


# ----------------------------------------------------------------------------
# Lock rules
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("mode, sequence", [(patterns.TPS2, patterns.TPS2_SEQUENCE),
                                            (patterns.TPS3, patterns.TPS3_SEQUENCE)])
@pytest.mark.parametrize("entry, symbols", [(1, 12), (3, 10), (5, 8)])
def test_tps2_tps3_lock_on_second_k28_5(mode, sequence, entry, symbols):
    # Entered after the pattern start, the checker locks on the next start's second K28.5
    checker = patterns.PatternChecker(mode)
    stream = sequence[entry:] + sequence * 40
    assert lock_index(checker, stream) == symbols
    for symbol in stream[symbols:]:
        checker.push(False, *symbol)
    assert checker.errors == 0


@pytest.mark.parametrize("mode, custom", [(patterns.TPS1, 0), (patterns.CUSTOM80, CUSTOM)])
def test_ten_matches_in_a_row_lock(mode, custom):
    expected = patterns.PatternGenerator(mode, custom)
    checker = patterns.PatternChecker(mode, custom)
    # Nine matches, a stray symbol, then the pattern one symbol late
    symbols = [expected.next() for _ in range(9)] + [(0, 0x00)] + [expected.next() for _ in range(10)]
    assert lock_index(checker, symbols) == 20


def test_custom_miss_slips_phase_by_one():
    # Entered at byte 3, the checker misses bytes 3 to 9 and then matches ten
    generator = patterns.PatternGenerator(patterns.CUSTOM80, CUSTOM)
    stream = [generator.next() for _ in range(500)][3:]
    checker = patterns.PatternChecker(patterns.CUSTOM80, CUSTOM)
    assert lock_index(checker, stream) == 17
    for symbol in stream[17:]:
        checker.push(False, *symbol)
    assert checker.errors == 0


@pytest.mark.parametrize("entry", range(10))
def test_custom_repeating_part_holds_no_false_phase(entry):
    custom = sum(value << (8 * index) for index, value in enumerate([0x4A] * 5 + [0x55] + [0x4A] * 3 + [0x55]))
    generator = patterns.PatternGenerator(patterns.CUSTOM80, custom)
    stream = [generator.next() for _ in range(400)][entry:]
    checker = patterns.PatternChecker(patterns.CUSTOM80, custom)
    locked_at = lock_index(checker, stream)
    assert locked_at is not None
    for symbol in stream[locked_at:]:
        checker.push(False, *symbol)
    assert checker.errors == 0


def test_tps4_frame():
    generator = patterns.PatternGenerator(patterns.TPS4)
    frame = [generator.next() for _ in range(patterns.TPS4_FRAME)]
    assert frame[:2] == [patterns.SR, patterns.BS]
    assert frame[2:] == [(0, 0x00)] * 510
    assert generator.next() == patterns.SR

    # The BS is sent as is but advances the scrambler, so data starts at 0x17
    lane = transmit([0x1BC] * 12, LaneConfig(tx_pattern=patterns.TPS4, scramble_en=False))
    decoder = GroupDecoder(0)
    sent = [decoder.decode(group) for group in lane.groups]
    assert [(symbol.k, symbol.byte) for symbol in sent[:2]] == [patterns.SR, patterns.BS]
    assert [symbol.byte for symbol in sent[2:9]] == [0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82]


def test_tps4_alone_brings_lock():
    # No idle ahead of the pattern: the BS of each frame is the only comma
    source = SourceEncoder(scramble=True)
    generator = patterns.PatternGenerator(patterns.TPS4)
    for _ in range(5 * patterns.TPS4_FRAME):
        source.send(*generator.next())
    config = LaneConfig(check_pattern=patterns.TPS4, scramble_en=True)
    result = receive(pack_words(source.groups, 7, filler=0x2B), config)
    assert [event[1] for event in result.events] == ["lock"]
    assert result.check_lock and result.symbol_errors == 0


def test_tps4_checker_expects_bs_after_sr():
    frame = [patterns.SR, patterns.BS] + [(0, 0x00)] * 510
    checker = patterns.PatternChecker(patterns.TPS4)
    for symbol in frame + [patterns.SR, (0, 0x00)] + frame[2:] + frame:
        checker.push(False, *symbol)
    assert checker.locked and checker.errors == 1


# ----------------------------------------------------------------------------
# PRBS7 seed
# ----------------------------------------------------------------------------
def prbs7_symbols(count):
    generator = patterns.PatternGenerator(patterns.PRBS7)
    return [generator.next() for _ in range(count)]


def test_prbs7_never_gives_seven_zero_bits():
    assert all(byte & 0x7F and byte & 0xFE for _, byte in prbs7_symbols(127))


def test_prbs7_locks_on_seed_and_three_matches():
    checker = patterns.PatternChecker(patterns.PRBS7)
    checker.push(False, 1, patterns.BS[1])
    checker.push(False, 0, 0x80)
    # 0x80 has bits [6:0] at 0 and seeds nothing; the seed and three matches lock
    symbols = prbs7_symbols(104)
    for symbol in symbols[:3]:
        checker.push(False, *symbol)
        assert not checker.locked
    checker.push(False, *symbols[3])
    assert checker.locked
    for symbol in symbols[4:]:
        checker.push(False, *symbol)
    assert checker.errors == 0


@pytest.mark.parametrize("stray", [0x00, 0x80])
def test_prbs7_stray_zero_byte_before_pattern(stray):
    checker = patterns.PatternChecker(patterns.PRBS7)
    for symbol in [(0, stray)] + prbs7_symbols(300):
        checker.push(False, *symbol)
    assert checker.errors == 0


def test_prbs7_stray_byte_before_pattern():
    checker = patterns.PatternChecker(patterns.PRBS7)
    for symbol in [(0, 0x35)] + prbs7_symbols(300):
        checker.push(False, *symbol)
    assert checker.errors == 0


# ----------------------------------------------------------------------------
# Counter
# ----------------------------------------------------------------------------
def test_raw_slot_counts_while_checking():
    checker = patterns.PatternChecker(patterns.TPS1)
    for _ in range(patterns.LOCK_MATCHES):
        checker.push(False, 0, 0x4A)
    assert checker.locked
    checker.push(True, 0, 0x155)
    assert checker.errors == 1


def test_counter_saturates():
    checker = patterns.PatternChecker(patterns.TPS1)
    for _ in range(patterns.LOCK_MATCHES):
        checker.push(False, 0, 0x4A)
    for _ in range(0x10005):
        checker.push(False, 0, 0x00)
    assert checker.errors == 0xFFFF
