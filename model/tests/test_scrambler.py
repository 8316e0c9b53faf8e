# ----------------------------------------------------------------------------
# test_scrambler.py : scrambler sequence, SR reset and bit order
# ----------------------------------------------------------------------------
from lttpr_model.scrambler import SEED, Lfsr, step_byte

# Scrambled 0x00 bytes after reset, typed from the published sequence
SEQUENCE = [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82,
            0x72, 0x6E, 0x28, 0xA6, 0xBE, 0x6D, 0xBF, 0x8D]


def test_sequence_from_seed():
    lfsr = Lfsr()
    assert [lfsr.slot(False) for _ in SEQUENCE] == SEQUENCE


def test_sr_reloads_without_advance():
    lfsr = Lfsr()
    for _ in range(5):
        lfsr.slot(False)
    assert lfsr.slot(True) is None
    assert lfsr.state == SEED
    assert lfsr.slot(False) == 0xFF
    assert lfsr.slot(False) == 0x17


def test_mask_is_reversed_top_byte():
    state = 0x1234
    for _ in range(50):
        mask, following = step_byte(state)
        top = (state >> 8) & 0xFF
        assert mask == int(format(top, "08b")[::-1], 2)
        state = following


def test_period():
    state = SEED
    for steps in range(1, 65536):
        _, state = step_byte(state)
        if state == SEED:
            break
    assert state == SEED and (8 * steps) % 65535 == 0
