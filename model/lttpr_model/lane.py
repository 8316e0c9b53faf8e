# ----------------------------------------------------------------------------
# lane.py : whole lane and four-lane link with deskew
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

from .code8b10b import K28_0
from .deskew import DeskewSymbol, deskew
from .fec import FecTracker
from .patterns import PatternChecker, scrambled
from .rx import RxAligner
from .scrambler import Lfsr
from .tx import TxLane

COUNTER_MAX = 0xFFFF


@dataclass
class LaneConfig:
    lane_en: bool = True
    scramble_en: bool = True
    fec_en: bool = False
    check_pattern: int = 0
    tx_pattern: int = 0
    custom: int = 0
    sub_en: bool = False
    sub_match: int = 0
    sub_value: int = 0


@dataclass
class RxResult:
    symbols: list = field(default_factory=list)
    output: list = field(default_factory=list)
    events: list = field(default_factory=list)
    code_errors: int = 0
    disparity_errors: int = 0
    fec_errors: int = 0
    symbol_errors: int = 0
    check_lock: bool = False
    fec_blocks: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Receive side
# ----------------------------------------------------------------------------
def receive(words, config):
    """RX words to the lane's deskew stream (dsk_wr) and counters."""
    aligner = RxAligner()
    descrambler = Lfsr()
    checker = PatternChecker(config.check_pattern, config.custom)
    tracker = FecTracker()
    result = RxResult()

    for word in words:
        for symbol in aligner.push(word):
            result.symbols.append(symbol)
            result.code_errors = min(COUNTER_MAX, result.code_errors + symbol.cv)
            result.disparity_errors = min(COUNTER_MAX, result.disparity_errors + symbol.de)

            # Descrambler
            # The LFSR resets on any decoded K28.0, as the TX scrambler does, so
            # that both stay in step whatever the SR flag's disparity check says.
            is_sr = not symbol.raw and symbol.k and symbol.byte == K28_0
            mask = descrambler.slot(is_sr) or 0
            data = not symbol.raw and not symbol.k
            descrambled = symbol.byte ^ mask if data else symbol.byte
            forwarded = descrambled if config.scramble_en else symbol.byte

            # Pattern checker
            checked = descrambled if scrambled(config.check_pattern) else symbol.byte
            checker.push(symbol.raw, symbol.k, checked)

            # FEC tracker
            fec_start = False
            if config.fec_en:
                fec_start = tracker.push(symbol.code, symbol.pm, symbol.par)

            if config.lane_en:
                result.output.append(DeskewSymbol(symbol.time, symbol.slot(forwarded),
                                                  symbol.sr, fec_start))

    result.events = aligner.events
    result.fec_errors = tracker.errors
    result.fec_blocks = tracker.block_results
    result.symbol_errors = checker.errors
    result.check_lock = checker.locked
    return result


# ----------------------------------------------------------------------------
# Transmit side
# ----------------------------------------------------------------------------
def transmit(slots, config):
    """Deskewed slots (dsk_rd) to TX words."""
    lane = TxLane(config)
    for slot in slots:
        lane.push(slot)
    return lane


# ----------------------------------------------------------------------------
# Whole lane and link
# ----------------------------------------------------------------------------
@dataclass
class LinkResult:
    receive: list
    deskew: object
    transmit: list

    def tx_words(self, lane):
        return self.transmit[lane].words() if self.transmit[lane] else []


def run_link(rx_words, configs):
    """Four (or fewer) lanes: RX words in, deskew, TX words out.

    Cycle timing is not modelled.  The TX words start with the first
    deskewed symbol.  A lane that is disabled or never locks is down and
    sends the fill symbol.
    """
    received = [receive(words, config) for words, config in zip(rx_words, configs)]
    streams = [result.output if result.output else None for result in received]
    aligned = deskew(streams)
    sent = [transmit(slots, config) for slots, config in zip(aligned.lanes, configs)] if aligned.aligned \
        else [None] * len(configs)
    return LinkResult(received, aligned, sent)


def run_lane(words, config):
    """One lane alone, with the deskew aligning on its own first SR."""
    return run_link([words], [config])
