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


def test_tps2_locks_on_first_pair_only():
    checker = patterns.PatternChecker(patterns.TPS2)
    sequence = patterns.TPS2_SEQUENCE
    # Entered at D11.6 of the first pair, so the second pair comes first
    for symbol in sequence[1:] + sequence * 3:
        checker.push(False, *symbol)
    assert checker.locked and checker.errors == 0


def test_raw_slot_counts_while_checking():
    checker = patterns.PatternChecker(patterns.TPS1)
    for _ in range(5):
        checker.push(False, 0, 0x4A)
    checker.push(True, 0, 0x155)
    assert checker.errors == 1


def test_counter_saturates():
    checker = patterns.PatternChecker(patterns.TPS1)
    checker.push(False, 0, 0x4A)
    for _ in range(0x10005):
        checker.push(False, 0, 0x00)
    assert checker.errors == 0xFFFF
