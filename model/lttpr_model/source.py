# ----------------------------------------------------------------------------
# source.py : upstream transmitter that builds RX test streams
# ----------------------------------------------------------------------------
from dataclasses import dataclass

from . import rs
from .code8b10b import K28_0, K28_5, K28_6, encode
from .fec import DATA_GROUPS, INTERLEAVES, parity_groups
from .scrambler import Lfsr


@dataclass
class SourceGroup:
    group: int
    kind: str
    k: int = 0
    byte: int = 0
    wire_byte: int = 0
    rd: int = 0


class SourceEncoder:
    """Scrambles, encodes and adds FEC blocks as a DisplayPort source would.

    Every entry of ``log`` records one group on the wire: its kind (data, pm
    or parity), the symbol before and after scrambling and the RD before it.
    """

    def __init__(self, rd=0, scramble=True):
        self.rd = rd
        self.scramble = scramble
        self.lfsr = Lfsr()
        self.log = []
        self.fec = False
        self.block = []

    @property
    def groups(self):
        return [entry.group for entry in self.log]

    def send(self, k, byte, wire=False):
        """Send one symbol.  With wire=True a data byte is sent as given."""
        is_sr = k and byte == K28_0
        mask = self.lfsr.slot(is_sr) or 0
        wire_byte = byte
        if not k and self.scramble and not wire:
            wire_byte ^= mask
        group, rd_next = encode(wire_byte, k, self.rd)
        self.log.append(SourceGroup(group, "data", k, byte, wire_byte, self.rd))
        self.rd = rd_next
        if self.fec:
            self.block.append(group)
            if len(self.block) == DATA_GROUPS:
                self._close_block()

    def send_many(self, symbols):
        for k, byte in symbols:
            self.send(k, byte)

    def start_fec(self):
        """The next symbol is the first data group of an FEC block."""
        self.fec = True
        self.block = []

    def _close_block(self):
        self.lfsr.slot(False)
        group, rd_next = encode(K28_6, 1, self.rd)
        self.log.append(SourceGroup(group, "pm", 1, K28_6, K28_6, self.rd))
        self.rd = rd_next

        checks = [rs.parity(self.block[interleave::INTERLEAVES]) for interleave in range(INTERLEAVES)]
        for value in parity_groups(checks):
            self.lfsr.slot(False)
            self.log.append(SourceGroup(value, "parity", rd=self.rd))
        self.block = []

    def idle(self, count):
        for _ in range(count):
            self.send(1, K28_5)


def pack_words(groups, offset=0, filler=0):
    """Pack groups into 20-bit words, first bit in word bit 0.

    offset bits of the value filler come first (its bit 0 first), which moves
    the symbol boundaries.  The last word is padded with zeros.
    """
    bits = filler & ((1 << offset) - 1)
    count = offset
    for group in groups:
        bits |= group << count
        count += 10
    words = []
    for start in range(0, count, 20):
        words.append((bits >> start) & 0xFFFFF)
    return words
