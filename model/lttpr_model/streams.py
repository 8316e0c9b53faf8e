# ----------------------------------------------------------------------------
# streams.py : RX test streams for the tests and case files
# ----------------------------------------------------------------------------
import random
from dataclasses import dataclass, field

from .code8b10b import D3_0, K28_0, K28_5, SIX_BIT, _bits, encode
from .source import SourceEncoder, pack_words

# 6b forms that leave RD+ after D.x at RD- (four ones) or keep RD+ (neutral)
RAISING_AT_MINUS = [low for low in range(32) if bin(_bits(SIX_BIT[low][0])).count("1") == 4]
NEUTRAL_AT_PLUS = [low for low in range(32)
                   if bin(_bits(SIX_BIT[low][1])).count("1") == 3 and SIX_BIT[low][1] != "000111"]

K28_0_GROUPS = frozenset(encode(K28_0, 1, rd)[0] for rd in (0, 1))


@dataclass
class Stream:
    source: SourceEncoder
    words: list
    skip_bits: int
    notes: dict = field(default_factory=dict)

    def source_index(self, time, offset):
        """Source group index of the symbol a lane emits at this time."""
        bit = 10 * time - 20 + offset - self.skip_bits
        assert bit % 10 == 0
        return bit // 10


def random_data(generator, count):
    return [(0, generator.randrange(256)) for _ in range(count)]


def false_k28_0_positions(groups, skip_bits):
    """Bit positions of K28.0 patterns that straddle group boundaries."""
    bits = 0
    for index, group in enumerate(groups):
        bits |= group << (10 * index)
    positions = []
    for position in range(10 * len(groups) - 9):
        if position % 10 and (bits >> position) & 0x3FF in K28_0_GROUPS:
            positions.append(position + skip_bits)
    return positions


# ----------------------------------------------------------------------------
# False SR across boundaries
# ----------------------------------------------------------------------------
def false_sr_stream(seed=3, periods=16, period=512, spacing=16, bs_spacing=64, skip_bits=7):
    """Real SR every period symbols, a D.x.3 + D11.y pair every spacing.

    The pair is chosen on the wire so that D.x.3 ends at RD+ (fghj = 0011),
    which puts K28.0 (001111 0100) six bits into the pair.  Every such
    pattern lies at the same offset from the symbol boundaries.  The stream
    starts in data, and BS (K28.5) every bs_spacing symbols is the only
    comma, so the receiver sees several false K28.0 before its third BS.
    """
    generator = random.Random(seed)
    source = SourceEncoder(rd=0, scramble=True)
    source.send_many(random_data(generator, 8))
    pairs = []
    for _ in range(periods):
        source.send(1, K28_0)
        sent = 1
        while sent < period:
            if sent % spacing == spacing // 2 and sent + 2 <= period:
                choices = RAISING_AT_MINUS if source.rd == 0 else NEUTRAL_AT_PLUS
                pairs.append(len(source.log))
                source.send(0, generator.choice(choices) | (3 << 5), wire=True)
                source.send(0, 11 | (generator.randrange(8) << 5), wire=True)
                sent += 2
            elif sent % bs_spacing == 0:
                source.send(1, K28_5)
                sent += 1
            else:
                source.send(0, generator.randrange(256))
                sent += 1
    source.idle(8)
    words = pack_words(source.groups, skip_bits, filler=generator.randrange(1 << skip_bits))
    stream = Stream(source, words, skip_bits)
    stream.notes["pairs"] = pairs
    stream.notes["false_positions"] = false_k28_0_positions(source.groups, skip_bits)
    return stream


# ----------------------------------------------------------------------------
# FEC pass-through
# ----------------------------------------------------------------------------
def fec_stream(seed=5, scramble=False, rd=1, sr_in_second_block=0, flip=True,
               first_rd=1, skip_bits=3, sr_ahead=False):
    """Blocks P0, P1, A, B, A', B', C with correct parity, one group flipped in A'.

    The SR sits at data group sr_in_second_block of P1, unless None, and
    with sr_ahead also before the data that leads up to P0.  P0 gives the
    receiver its framing, and deskew aligns at the first SR.  With the SR in
    P1 the transmit side frames at the end of P1.  A' and B' repeat the
    symbols of A and B.  Every block carries D3.0 on the wire at eight
    places, and the first of them sent at RD- in A' is turned into D3.1 (bit
    h cleared).
    first_rd, unless None, sets the source's RD at the start of P1, the
    first deskewed symbol.  RD+ is the opposite of the transmit side's RD
    after reset.
    """
    for extra in range(8):
        stream = _fec_stream(seed, scramble, rd, sr_in_second_block, flip, skip_bits, sr_ahead, extra)
        start, _ = stream.notes["blocks"]["P1"]
        if first_rd is None or stream.source.log[start].rd == first_rd:
            return stream
    raise RuntimeError("no stream with the requested RD at the first deskewed symbol")


def _fec_stream(seed, scramble, rd, sr_in_second_block, flip, skip_bits, sr_ahead, extra):
    generator = random.Random(seed)
    source = SourceEncoder(rd=rd, scramble=scramble)
    source.idle(24)
    if sr_ahead:
        source.send(1, K28_0)
    source.send_many(random_data(generator, 40 + extra))
    source.start_fec()

    blocks = {}

    def send_block(name, symbols):
        start = len(source.log)
        for k, byte, wire in symbols:
            source.send(k, byte, wire)
        blocks[name] = (start, len(source.log))

    def block_symbols():
        symbols = [(k, byte, False) for k, byte in random_data(generator, 500)]
        for index in range(8):
            symbols[16 + 48 * index] = (0, D3_0, True)
        for index in range(3):
            symbols[2 + index] = (1, K28_5, False)
        return symbols

    send_block("P0", block_symbols())
    second = block_symbols()
    if sr_in_second_block is not None:
        second[sr_in_second_block] = (1, K28_0, False)
    send_block("P1", second)
    symbols_a = block_symbols()
    symbols_b = block_symbols()
    send_block("A", symbols_a)
    send_block("B", symbols_b)
    send_block("A2", symbols_a)
    send_block("B2", symbols_b)
    send_block("C", block_symbols())
    source.idle(12)

    groups = list(source.groups)
    flipped = None
    if flip:
        start, end = blocks["A2"]
        for index in range(start, end):
            entry = source.log[index]
            if entry.kind == "data" and not entry.k and entry.wire_byte == D3_0 and entry.rd == 0:
                flipped = index
                break
        if flipped is None:
            raise RuntimeError("no D3.0 at RD- in block A'")
        groups[flipped] ^= 1 << 8

    words = pack_words(groups, skip_bits, filler=generator.randrange(1 << skip_bits))
    stream = Stream(source, words, skip_bits)
    stream.notes.update(blocks=blocks, flipped=flipped, groups=groups)
    return stream


# ----------------------------------------------------------------------------
# Skewed lanes
# ----------------------------------------------------------------------------
def skewed_lanes(skews, seed=11, periods=3, period=384, skip_bits=(0, 5, 9, 2)):
    """Four lanes with different data and SR at the same symbol of each.

    Lane i starts with skews[i] extra K28.5, so its SRs arrive skews[i]
    symbol times after those of a lane with no skew.
    """
    streams = []
    for lane, skew in enumerate(skews):
        generator = random.Random(seed + lane)
        source = SourceEncoder(rd=lane & 1, scramble=True)
        source.idle(16 + skew)
        for _ in range(periods):
            source.send(1, K28_0)
            for index in range(period - 1):
                if index % 97 == 50:
                    source.send(1, K28_5)
                else:
                    source.send(0, generator.randrange(256))
        source.idle(80 - skew)
        bits = skip_bits[lane % len(skip_bits)]
        words = pack_words(source.groups, bits, filler=generator.randrange(1 << bits) if bits else 0)
        streams.append(Stream(source, words, bits))
    return streams


# ----------------------------------------------------------------------------
# Zero parity group after the update
# ----------------------------------------------------------------------------
def _plain_blocks(seed, last_byte):
    generator = random.Random(seed)
    source = SourceEncoder(rd=1, scramble=False)
    source.idle(24)
    source.send_many(random_data(generator, 40))
    source.start_fec()
    starts = []
    for block in range(5):
        symbols = random_data(generator, 500)
        for index in range(3):
            symbols[2 + index] = (1, K28_5)
        if block == 1:
            symbols[0] = (1, K28_0)
        if block == 3:
            symbols[499] = (0, last_byte)
        starts.append(len(source.log))
        source.send_many(symbols)
    source.idle(12)
    return source, starts


def zero_parity_stream(seed=21, attempts=32):
    """Blocks P0, P1, B2, B3, B4 where the update turns a parity group of B3 into 0.

    Deskew aligns at the SR that starts P1.  The source starts at RD+, so
    the transmit side re-encodes most groups and the update changes every
    parity group.  The last data byte of B3 (interleave 1) is chosen so that
    one of p1[3..0] as sent is 0000000000 while the received group is not.
    Returns the stream with notes holding the source index of that parity
    group.
    """
    from . import rs
    from .fec import parity_position
    from .lane import LaneConfig, run_lane
    from .rx import GroupDecoder

    config = LaneConfig(scramble_en=False, fec_en=True)
    for attempt in range(attempts):
        source, starts = _plain_blocks(seed + attempt, 0)
        result = run_lane(pack_words(source.groups), config)
        sent = result.transmit[0].groups
        first = starts[1]
        last = starts[3] + 499 - first

        decoder = GroupDecoder(0)
        for group in sent[:last]:
            decoder.decode(group)
        lfsr = rs.ParityLfsr()
        for group in sent[starts[3] - first + 1:last:2]:
            lfsr.step(group)

        for byte in range(256):
            trial = rs.ParityLfsr()
            trial.stages = list(lfsr.stages)
            trial.step(encode(byte, 0, decoder.rd)[0])
            if 0 not in trial.stages:
                continue
            source, starts = _plain_blocks(seed + attempt, byte)
            degree = trial.stages.index(0)
            position = [index for index in range(8) if parity_position(index) == (1, degree)][0]
            index = starts[3] + 501 + position
            if source.groups[index] == 0:
                continue
            stream = Stream(source, pack_words(source.groups), 0)
            stream.notes.update(starts=starts, parity_index=index, first=first)
            return stream
    raise RuntimeError("no zero parity group found")
