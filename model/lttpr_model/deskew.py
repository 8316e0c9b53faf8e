# ----------------------------------------------------------------------------
# deskew.py : lane deskew on SR markers
# ----------------------------------------------------------------------------
"""Marker search and aligned output across lanes.

Each lane delivers symbols with a time, one time step per symbol slot.
The marker is SR, with FEC on or off.  The first marker of the search
opens a window at time t0.  Every up lane must deliver its first marker at
a time of t0 + 64 or earlier.  After the time step t0 + 64 the window
closes: a lane still without a marker is a deskew error, every recorded
marker is dropped and the search restarts, so a marker at t0 + 65 opens
the next window.  When every up lane has a marker, each lane outputs its
stream from its marker on, all lanes together, and down lanes output the
fill symbol.

Once aligned, each lane's output is cut into words of four slots, the
first starting at its marker.  A word's bits are the OR of its slots' SR
and FEC-block-start flags, and every up lane's word must carry the same
bits.  A mismatch is a deskew error after the word has been output; the
search then restarts with the markers that arrive after the latest lane's
copy of that word.  Cycle timing is not modelled, so the symbol or two
that the hardware may still send after the mismatching word is left out.
"""

from dataclasses import dataclass, field

WINDOW = 64
WORD_SLOTS = 4
SLOT_FILL = 0x1BC


@dataclass
class DeskewSymbol:
    time: int
    slot: int
    sr: bool = False
    fec_start: bool = False


@dataclass
class DeskewResult:
    aligned: bool
    errors: int
    markers: dict = field(default_factory=dict)
    lanes: list = field(default_factory=list)
    alignments: list = field(default_factory=list)
    mismatches: list = field(default_factory=list)


def _search(arrivals, up, window, after):
    """Return (markers or None, deskew errors) for markers later than after."""
    times = [time for time in arrivals if time > after]
    errors = 0
    markers = {}
    first = None
    end = max(times) + window + 1 if times else 0
    for time in range(min(times, default=0), end):
        for lane, index in arrivals.get(time, []):
            if lane not in markers:
                markers[lane] = index
                if first is None:
                    first = time
        if first is not None and len(markers) == len(up):
            return markers, errors
        if first is not None and time >= first + window:
            errors += 1
            markers = {}
            first = None
    return None, errors


def _word_bits(stream, start):
    sr = any(symbol.sr for symbol in stream[start:start + WORD_SLOTS])
    fec_start = any(symbol.fec_start for symbol in stream[start:start + WORD_SLOTS])
    return sr, fec_start


def deskew(streams, window=WINDOW):
    """streams[i] is a list of DeskewSymbol, or None for a down lane."""
    up = [lane for lane, stream in enumerate(streams) if stream]
    arrivals = {}
    for lane in up:
        for index, symbol in enumerate(streams[lane]):
            if symbol.sr:
                arrivals.setdefault(symbol.time, []).append((lane, index))

    result = DeskewResult(False, 0, lanes=[[] for _ in streams])
    after = -1
    while True:
        markers, errors = _search(arrivals, up, window, after)
        result.errors += errors
        if markers is None:
            break
        result.aligned = True
        result.alignments.append(dict(markers))

        # Aligned output, word by word
        length = min(len(streams[lane]) - markers[lane] for lane in up)
        mismatch = None
        for start in range(0, length - WORD_SLOTS + 1, WORD_SLOTS):
            bits = {_word_bits(streams[lane], markers[lane] + start) for lane in up}
            if len(bits) > 1:
                mismatch = start
                length = start + WORD_SLOTS
                break

        for lane, stream in enumerate(streams):
            if lane in markers:
                result.lanes[lane] += [symbol.slot for symbol in stream[markers[lane]:markers[lane] + length]]
            else:
                result.lanes[lane] += [SLOT_FILL] * length

        if mismatch is None:
            break
        result.errors += 1
        result.mismatches.append(mismatch)
        after = max(streams[lane][markers[lane] + length - 1].time for lane in up)

    if result.aligned:
        result.markers = result.alignments[0]
    else:
        result.lanes = []
    return result
