# ----------------------------------------------------------------------------
# code8b10b.py : 8b/10b code tables and running disparity
# ----------------------------------------------------------------------------
"""8b/10b encoding and decoding with running disparity.

A code group is a 10-bit integer with bit 0 = a (first on the wire) up to
bit 9 = j, so group[5:0] = abcdei and group[9:6] = fghj.  Running disparity
is 0 for RD- and 1 for RD+.  The sub-block tables below are written in the
usual notation, first bit on the left, and converted by ``_bits``.
"""

from dataclasses import dataclass

RD_MINUS = 0
RD_PLUS = 1

# ----------------------------------------------------------------------------
# Sub-block tables
# ----------------------------------------------------------------------------
# 5b/6b: EDCBA value -> (abcdei at RD-, abcdei at RD+)
SIX_BIT = {
    0:  ("100111", "011000"),
    1:  ("011101", "100010"),
    2:  ("101101", "010010"),
    3:  ("110001", "110001"),
    4:  ("110101", "001010"),
    5:  ("101001", "101001"),
    6:  ("011001", "011001"),
    7:  ("111000", "000111"),
    8:  ("111001", "000110"),
    9:  ("100101", "100101"),
    10: ("010101", "010101"),
    11: ("110100", "110100"),
    12: ("001101", "001101"),
    13: ("101100", "101100"),
    14: ("011100", "011100"),
    15: ("010111", "101000"),
    16: ("011011", "100100"),
    17: ("100011", "100011"),
    18: ("010011", "010011"),
    19: ("110010", "110010"),
    20: ("001011", "001011"),
    21: ("101010", "101010"),
    22: ("011010", "011010"),
    23: ("111010", "000101"),
    24: ("110011", "001100"),
    25: ("100110", "100110"),
    26: ("010110", "010110"),
    27: ("110110", "001001"),
    28: ("001110", "001110"),
    29: ("101110", "010001"),
    30: ("011110", "100001"),
    31: ("101011", "010100"),
}
SIX_BIT_K28 = ("001111", "110000")

# 3b/4b data: HGF value -> (fghj at RD-, fghj at RD+), RD taken after the 6b
FOUR_BIT = {
    0: ("1011", "0100"),
    1: ("1001", "1001"),
    2: ("0101", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("1010", "1010"),
    6: ("0110", "0110"),
    7: ("1110", "0001"),
}
FOUR_BIT_A7 = ("0111", "1000")

# 3b/4b control: HGF value -> (fghj at RD-, fghj at RD+)
FOUR_BIT_K = {
    0: ("1011", "0100"),
    1: ("0110", "1001"),
    2: ("1010", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("0101", "1010"),
    6: ("1001", "0110"),
    7: ("0111", "1000"),
}

# The primary D.x.7 form would give a run of five, so these x take A7
A7_AT_MINUS = (17, 18, 20)
A7_AT_PLUS = (11, 13, 14)

# The twelve control symbols as bytes HGFEDCBA
CONTROL_BYTES = tuple([0x1C | (y << 5) for y in range(8)] + [0xF7, 0xFB, 0xFD, 0xFE])

K28_0 = 0x1C
K28_5 = 0xBC
K28_6 = 0xDC
D10_2 = 0x4A
D11_6 = 0xCB
D3_0 = 0x03
D3_1 = 0x23


def _bits(text):
    return sum(int(char) << index for index, char in enumerate(text))


def symbol_name(k, byte):
    return "%s%d.%d" % ("K" if k else "D", byte & 0x1F, byte >> 5)


# ----------------------------------------------------------------------------
# Running disparity
# ----------------------------------------------------------------------------
def _sub_block_rd(value, width, rd):
    ones = bin(value).count("1")
    if ones * 2 > width:
        return RD_PLUS
    if ones * 2 < width:
        return RD_MINUS
    if width == 6 and value == _bits("000111"):
        return RD_PLUS
    if width == 6 and value == _bits("111000"):
        return RD_MINUS
    if width == 4 and value == _bits("0011"):
        return RD_PLUS
    if width == 4 and value == _bits("1100"):
        return RD_MINUS
    return rd


def rd_after(group, rd):
    """RD after a group by the sub-block rules, valid or not."""
    rd_middle = _sub_block_rd(group & 0x3F, 6, rd)
    return _sub_block_rd(group >> 6, 4, rd_middle)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------
def encode(byte, k, rd):
    """Return (group, rd after) for a data (k=0) or control (k=1) byte."""
    if k and byte not in CONTROL_BYTES:
        raise ValueError("not a control symbol: %s" % symbol_name(1, byte))
    low = byte & 0x1F
    high = byte >> 5

    if k and low == 28:
        six = _bits(SIX_BIT_K28[rd])
    else:
        six = _bits(SIX_BIT[low][rd])
    rd_middle = _sub_block_rd(six, 6, rd)

    if k:
        four = _bits(FOUR_BIT_K[high][rd_middle])
    elif high == 7 and ((rd_middle == RD_MINUS and low in A7_AT_MINUS) or
                        (rd_middle == RD_PLUS and low in A7_AT_PLUS)):
        four = _bits(FOUR_BIT_A7[rd_middle])
    else:
        four = _bits(FOUR_BIT[high][rd_middle])

    group = six | (four << 6)
    return group, rd_after(group, rd)


def all_symbols():
    return [(0, byte) for byte in range(256)] + [(1, byte) for byte in CONTROL_BYTES]


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------
# (group, rd) -> (k, byte) for every group legal at that RD
_DECODE = {}
for _k, _byte in all_symbols():
    for _rd in (RD_MINUS, RD_PLUS):
        _group, _ = encode(_byte, _k, _rd)
        _DECODE[(_group, _rd)] = (_k, _byte)


@dataclass(frozen=True)
class Decoded:
    group: int
    k: int
    byte: int
    cv: bool
    de: bool
    rd_column: int
    rd_next: int


def decode(group, rd):
    """Decode one group at running disparity rd.

    A group legal only at the other RD is a disparity error.  It still
    decodes, and rd_column names the RD at which it is legal, so that
    encoding (byte, k, rd_column) rebuilds the group exactly.  A group legal
    at neither RD is a code violation.  The next RD always follows the
    sub-block rules of the group as received.
    """
    rd_next = rd_after(group, rd)
    if (group, rd) in _DECODE:
        k, byte = _DECODE[(group, rd)]
        return Decoded(group, k, byte, False, False, rd, rd_next)
    if (group, 1 - rd) in _DECODE:
        k, byte = _DECODE[(group, 1 - rd)]
        return Decoded(group, k, byte, False, True, 1 - rd, rd_next)
    return Decoded(group, 0, 0, True, False, rd, rd_next)


def is_legal(group):
    return (group, RD_MINUS) in _DECODE or (group, RD_PLUS) in _DECODE
