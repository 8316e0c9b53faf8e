# ----------------------------------------------------------------------------
# patterns.py : training and compliance pattern generator and checker
# ----------------------------------------------------------------------------
from .code8b10b import D10_2, D11_6, K28_0, K28_5

OFF = 0
TPS1 = 1
TPS2 = 2
TPS3 = 3
TPS4 = 4
PRBS7 = 5
CUSTOM80 = 6

TPS4_FRAME = 512
COUNTER_MAX = 0xFFFF
PRBS7_SEED = 0x7F

# Fixed sequences as (k, byte)
BS = (1, K28_5)
SR = (1, K28_0)
TPS1_SEQUENCE = [(0, D10_2)]
TPS2_SEQUENCE = [BS, (0, D11_6), BS, (0, D11_6)] + [(0, D10_2)] * 6
TPS3_SEQUENCE = [BS, (0, D11_6), BS, (0, D11_6),
                 (0, D10_2), (0, D10_2), (0, D11_6), (0, D11_6), (0, D10_2), (0, D10_2)]


def custom_bytes(custom):
    return [(custom >> (8 * index)) & 0xFF for index in range(10)]


def prbs7_byte(history):
    """Eight bits of x^7 + x^6 + 1, first bit into byte bit 7.

    history holds the last seven bits with the latest in bit 0.  Returns
    (byte, next history).
    """
    byte = 0
    for step in range(8):
        bit = ((history >> 6) ^ (history >> 5)) & 1
        byte |= bit << (7 - step)
        history = ((history << 1) | bit) & 0x7F
    return byte, history


def active(mode):
    return mode in (TPS1, TPS2, TPS3, TPS4, PRBS7, CUSTOM80)


def scrambled(mode):
    """TPS4 is always scrambled, every other pattern never."""
    return mode == TPS4


def _sequence(mode, custom):
    if mode == TPS1:
        return TPS1_SEQUENCE
    if mode == TPS2:
        return TPS2_SEQUENCE
    if mode == TPS3:
        return TPS3_SEQUENCE
    if mode == TPS4:
        return [SR] + [(0, 0x00)] * (TPS4_FRAME - 1)
    if mode == CUSTOM80:
        return [(0, value) for value in custom_bytes(custom)]
    return None


# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------
class PatternGenerator:
    def __init__(self, mode, custom=0):
        self.mode = mode
        self.sequence = _sequence(mode, custom)
        self.phase = 0
        self.history = PRBS7_SEED

    def next(self):
        """Return (k, byte) of the next pattern symbol."""
        if self.mode == PRBS7:
            byte, self.history = prbs7_byte(self.history)
            return 0, byte
        symbol = self.sequence[self.phase]
        self.phase = (self.phase + 1) % len(self.sequence)
        return symbol


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------
class PatternChecker:
    """Phase lock and symbol-error count on the descrambler output.

    Symbols are (raw, k, byte) with the byte as received for unscrambled
    patterns and descrambled for TPS4.
    """

    def __init__(self, mode, custom=0):
        self.mode = mode
        self.sequence = _sequence(mode, custom)
        self.locked = False
        self.phase = 0
        self.history = 0
        self.errors = 0
        self.recent = [None, None]

    def push(self, raw, k, byte):
        if not active(self.mode):
            return
        symbol = None if raw else (k, byte)
        older, previous = self.recent
        self.recent = [previous, symbol]

        if not self.locked:
            self._acquire(symbol, older, previous)
            return

        if self.mode == PRBS7:
            expected, self.history = prbs7_byte(self.history)
            expected = (0, expected)
        else:
            expected = self.sequence[self.phase]
            self.phase = (self.phase + 1) % len(self.sequence)
        if symbol != expected:
            self.errors = min(COUNTER_MAX, self.errors + 1)

    def _acquire(self, symbol, older, previous):
        if symbol is None:
            return
        if self.mode == PRBS7:
            # Seed from the byte's last seven bits, which no PRBS7 gives as zero
            if symbol[0] == 0 and symbol[1] & 0x7F:
                self.history = symbol[1] & 0x7F
                self.locked = True
            return
        if self.mode in (TPS2, TPS3):
            # The first of the two BS, D11.6 pairs: the BS follows no D11.6
            if previous == BS and symbol == (0, D11_6) and older != (0, D11_6):
                self.locked = True
                self.phase = 2
            return
        if symbol == self.sequence[0]:
            self.locked = True
            self.phase = 1 % len(self.sequence)
