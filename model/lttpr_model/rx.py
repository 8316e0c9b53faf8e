# ----------------------------------------------------------------------------
# rx.py : receive aligner and chained 8b/10b decoders
# ----------------------------------------------------------------------------
"""Symbol alignment and decoding of 20-bit PHY words.

Each new word forms a 40-bit window with the previous one, window[19:0]
being the previous word.  The decoders take window[offset + 19 : offset],
the earlier group in its low ten bits.  The comma search looks for either
form of K28.5 at window[o + 9 : o] for every o in 0..19, which visits every
bit position of the stream once.  A hit at o means symbol boundaries at
offset o mod 10, so the lock offset is always in 0..9.

Lock rules:

* Searching: hits are counted per offset mod 10.  A word whose commas
  all lie at the candidate offset adds one hit, a word whose commas all lie
  at one other offset makes it the candidate with one hit, and a word with
  commas at more than one offset clears the hits.  Three hits lock, and the
  decoded symbols are emitted from the next word on.
* Locked: the offset is held whatever commas arrive.  Code violations
  (parity excluded) add to a violation count.  128 words (256 symbols) in a
  row without a violation clear the count.  A count of 4 drops lock after
  the word that reached it.
* Decoding runs at the candidate offset while searching too, so the
  running disparity and the parity count are already right at lock.
* The 8 groups after every decoded K28.6 are raw parity: never a
  violation or a disparity error, and the RD is left unchanged.

Flags and slot:

* A decoded K28.6 or K28.0 is flagged as PM or SR only without a
  disparity error, that is legal at the current disparity.
* The RD bit of a decoded slot is the RD at which the group is legal.
  After a disparity error it differs from the running RD, so that every
  decoded slot re-encodes to the group exactly as received.
"""

from dataclasses import dataclass

from .code8b10b import K28_0, K28_5, K28_6, decode, encode
from .fec import PARITY_GROUPS

ACQUIRE_COUNT = 3
LOSS_COUNT = 4
CLEAR_SYMBOLS = 256

COMMA_GROUPS = frozenset(encode(K28_5, 1, rd)[0] for rd in (0, 1))


@dataclass
class RxSymbol:
    code: int
    k: int
    byte: int
    rd: int
    cv: bool
    de: bool
    sr: bool
    pm: bool
    par: bool
    time: int

    @property
    def raw(self):
        return self.cv or self.par

    def slot(self, byte=None):
        if self.raw:
            return 0x400 | self.code
        if byte is None:
            byte = self.byte
        return (self.rd << 9) | (self.k << 8) | byte


class GroupDecoder:
    """Decoder chain at known boundaries: running disparity and parity count."""

    def __init__(self, rd=0):
        self.rd = rd
        self.parity_left = 0

    def decode(self, group, time=0):
        if self.parity_left:
            self.parity_left -= 1
            return RxSymbol(group, 0, 0, self.rd, False, False, False, False, True, time)

        result = decode(group, self.rd)
        self.rd = result.rd_next
        control = result.k and not result.cv
        pm = control and result.byte == K28_6 and not result.de
        sr = control and result.byte == K28_0 and not result.de
        if pm:
            self.parity_left = PARITY_GROUPS
        return RxSymbol(group, result.k, result.byte, result.rd_column,
                        result.cv, result.de, sr, pm, False, time)


class RxAligner:
    def __init__(self):
        self.previous = 0
        self.locked = False
        self.offset = 0
        self.count = 0
        self.violations = 0
        self.clean_symbols = 0
        self.decoder = GroupDecoder()
        self.words = 0
        self.events = []

    def push(self, word):
        """Take one 20-bit word; return the symbols emitted for it."""
        window = (word << 20) | self.previous
        self.previous = word
        time = 2 * self.words
        self.words += 1

        symbols = [self.decoder.decode((window >> (self.offset + 10 * index)) & 0x3FF, time + index)
                   for index in range(2)]

        if self.locked:
            self._check(symbols)
            return symbols

        self._search(window)
        return []

    # Locked: count violations
    def _check(self, symbols):
        for symbol in symbols:
            if symbol.cv:
                self.violations += 1
                self.clean_symbols = 0
            else:
                self.clean_symbols += 1
                if self.clean_symbols == CLEAR_SYMBOLS:
                    self.violations = 0
                    self.clean_symbols = 0
            if self.violations >= LOSS_COUNT:
                self.locked = False
                self.count = 0
                self.violations = 0
                self.clean_symbols = 0
                self.events.append((self.words - 1, "loss", self.offset))
                return

    # Searching: count commas per offset
    def _search(self, window):
        hits = {position % 10 for position in range(20)
                if (window >> position) & 0x3FF in COMMA_GROUPS}
        if len(hits) > 1:
            self.count = 0
        elif self.offset in hits and self.count:
            self.count += 1
        elif hits:
            self.offset = hits.pop()
            self.count = 1
        if self.count >= ACQUIRE_COUNT:
            self.locked = True
            self.violations = 0
            self.clean_symbols = 0
            self.events.append((self.words - 1, "lock", self.offset))
