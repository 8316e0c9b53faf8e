# ----------------------------------------------------------------------------
# test_code8b10b.py : 8b/10b tables, round trip and error rules
# ----------------------------------------------------------------------------
import pytest

from lttpr_model.code8b10b import (CONTROL_BYTES, all_symbols, decode, encode, is_legal,
                                   rd_after)

# Typed from the standard code table as abcdei fghj, a first on the wire
KNOWN = [
    ("D10.2", 0, 0x4A, "010101 0101", "010101 0101"),
    ("D3.0",  0, 0x03, "110001 1011", "110001 0100"),
    ("D3.1",  0, 0x23, "110001 1001", "110001 1001"),
    ("D0.0",  0, 0x00, "100111 0100", "011000 1011"),
    ("D11.6", 0, 0xCB, "110100 0110", "110100 0110"),
    ("D17.7", 0, 0xF1, "100011 0111", "100011 0001"),
    ("D11.7", 0, 0xEB, "110100 1110", "110100 1000"),
    ("K28.5", 1, 0xBC, "001111 1010", "110000 0101"),
    ("K28.0", 1, 0x1C, "001111 0100", "110000 1011"),
    ("K28.6", 1, 0xDC, "001111 0110", "110000 1001"),
    ("K23.7", 1, 0xF7, "111010 1000", "000101 0111"),
]


def group_of(text):
    return sum(int(char) << index for index, char in enumerate(text.replace(" ", "")))


@pytest.mark.parametrize("name, k, byte, minus, plus", KNOWN)
def test_known_groups(name, k, byte, minus, plus):
    for rd, text in ((0, minus), (1, plus)):
        group, _ = encode(byte, k, rd)
        assert group == group_of(text), "%s at RD%s" % (name, "-+"[rd])
        result = decode(group, rd)
        assert (result.k, result.byte, result.cv, result.de) == (k, byte, False, False)


def test_k28_5_values():
    assert encode(0xBC, 1, 0)[0] == 0x17C
    assert encode(0xBC, 1, 1)[0] == 0x283


def test_round_trip_all_symbols():
    symbols = all_symbols()
    assert len(symbols) == 268
    for k, byte in symbols:
        for rd in (0, 1):
            group, rd_next = encode(byte, k, rd)
            ones = bin(group).count("1")
            assert ones in (4, 5, 6)
            if ones != 5:
                assert rd_next == (1 if ones == 6 else 0) and rd_next != rd
            result = decode(group, rd)
            assert (result.k, result.byte) == (k, byte)
            assert not result.cv and not result.de
            assert result.rd_next == rd_next == rd_after(group, rd)


def test_groups_decode_uniquely():
    owners = {}
    for k, byte in all_symbols():
        for rd in (0, 1):
            owners.setdefault(encode(byte, k, rd)[0], set()).add((k, byte))
    assert all(len(symbols) == 1 for symbols in owners.values())


def test_comma_only_in_k28_1_5_7():
    for k, byte in all_symbols():
        for rd in (0, 1):
            bits = "".join(str((encode(byte, k, rd)[0] >> index) & 1) for index in range(10))
            comma = "0011111" in bits or "1100000" in bits
            assert comma == (k == 1 and byte in (0x3C, 0xBC, 0xFC))


def test_disparity_error_rebuilds_group():
    group = encode(0x00, 0, 1)[0]
    result = decode(group, 0)
    assert result.de and not result.cv
    assert result.byte == 0x00 and result.rd_column == 1
    assert encode(result.byte, result.k, result.rd_column)[0] == group


def test_code_violations():
    for group in (0x000, 0x3FF, group_of("111111 0000")):
        assert not is_legal(group)
        assert decode(group, 0).cv and decode(group, 1).cv


def test_control_set():
    assert len(CONTROL_BYTES) == 12
    with pytest.raises(ValueError):
        encode(0x00, 1, 0)
