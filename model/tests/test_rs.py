# ----------------------------------------------------------------------------
# test_rs.py : RS(254,250) encoder and syndromes
# ----------------------------------------------------------------------------
import random

from lttpr_model import rs


def test_field():
    assert rs.power(1023) == 1
    assert len(set(rs.EXP[:1023])) == 1023
    assert rs.multiply(rs.power(9), 2) == rs.power(10) == 0x009


def test_generator_roots():
    for root in range(4):
        value = 0
        for coefficient in reversed(rs.GENERATOR):
            value = rs.multiply(value, rs.power(root)) ^ coefficient
        assert value == 0
    assert rs.GENERATOR == [0x040, 0x078, 0x036, 0x00F, 0x001]


def test_encode_gives_zero_syndromes():
    generator = random.Random(7)
    for _ in range(5):
        data = [generator.randrange(1024) for _ in range(250)]
        assert rs.syndromes(rs.codeword(data)) == [0, 0, 0, 0]


def test_single_symbol_error_detected_everywhere():
    generator = random.Random(8)
    word = rs.codeword([generator.randrange(1024) for _ in range(250)])
    for position in range(254):
        damaged = list(word)
        damaged[position] ^= generator.randrange(1, 1024)
        assert any(rs.syndromes(damaged))


def test_parity_is_linear():
    generator = random.Random(9)
    first = [generator.randrange(1024) for _ in range(250)]
    second = [generator.randrange(1024) for _ in range(250)]
    combined = [a ^ b for a, b in zip(first, second)]
    assert rs.parity(combined) == [a ^ b for a, b in zip(rs.parity(first), rs.parity(second))]
