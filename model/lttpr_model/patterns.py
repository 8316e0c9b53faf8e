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
LOCK_MATCHES = 10
PRBS7_CONFIRM = 3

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
        return [SR, BS] + [(0, 0x00)] * (TPS4_FRAME - 2)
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
    patterns and descrambled for TPS4.  Lock rules:

    * TPS1 and CUSTOM80: ten matches in a row.  A match advances the phase
      and a miss keeps it, so the expected phase slips by one symbol against
      the stream.  A false phase of a pattern that repeats part of itself
      cannot reach ten matches.
    * TPS2 and TPS3: the second K28.5 of K28.5, D11.6, K28.5, which occurs
      only at the start of the pattern.
    * TPS4: SR, at frame position 0.
    * PRBS7: a data byte whose bits [6:0] are not all 0 seeds the history
      with those bits, and the three symbols after it must match the
      sequence predicted from it.  A symbol that does not match seeds again
      if it qualifies, and otherwise the checker waits for one that does.

    The symbol that completes the lock is not checked.  Once locked, every
    symbol that differs from the expected one counts, a raw slot included.
    """

    def __init__(self, mode, custom=0):
        self.mode = mode
        self.sequence = _sequence(mode, custom)
        self.locked = False
        self.phase = 0
        self.run = 0
        self.history = 0
        self.errors = 0
        self.recent = [None, None]
        self.seeded = False

    def push(self, raw, k, byte):
        if not active(self.mode):
            return
        symbol = None if raw else (k, byte)
        older, previous = self.recent
        self.recent = [previous, symbol]

        if not self.locked:
            self._acquire(symbol, older, previous)
            return

        if symbol != self._expected():
            self.errors = min(COUNTER_MAX, self.errors + 1)
        self._advance()

    def _expected(self):
        if self.mode == PRBS7:
            return 0, prbs7_byte(self.history)[0]
        return self.sequence[self.phase]

    def _advance(self):
        if self.mode == PRBS7:
            self.history = prbs7_byte(self.history)[1]
        else:
            self.phase = (self.phase + 1) % len(self.sequence)

    def _acquire(self, symbol, older, previous):
        if self.mode in (TPS2, TPS3):
            if older == BS and previous == (0, D11_6) and symbol == BS:
                self.locked = True
                self.phase = 3
            return

        if self.mode == TPS4:
            if symbol == SR:
                self.locked = True
                self.phase = 1
            return

        if self.mode == PRBS7:
            if self.seeded and symbol == self._expected():
                self._advance()
                self.run += 1
                self.locked = self.run == PRBS7_CONFIRM
            elif symbol is not None and symbol[0] == 0 and symbol[1] & 0x7F:
                self.seeded = True
                self.history = symbol[1] & 0x7F
                self.run = 0
            else:
                self.seeded = False
                self.run = 0
            return

        if symbol == self.sequence[self.phase]:
            self._advance()
            self.run += 1
            self.locked = self.run == LOCK_MATCHES
        else:
            self.run = 0
