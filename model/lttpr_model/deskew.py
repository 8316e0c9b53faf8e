# ----------------------------------------------------------------------------
# deskew.py : lane deskew on SR or FEC-block markers
# ----------------------------------------------------------------------------
"""Marker search and aligned output across lanes.

Each lane delivers symbols with a time, one time step per symbol slot.
The marker is SR with FEC off and the FEC-block start with FEC on.  The
first marker of the search opens a window at time t0.  Every up lane must
deliver its first marker at a time of t0 + 64 or earlier.  After the time
step t0 + 64 the window closes: a lane still without a marker is a deskew
error, every recorded marker is dropped and the search restarts, so a
marker at t0 + 65 opens the next window.  When every up lane has a marker,
each lane outputs its stream from its marker on, all lanes together, and
down lanes output the fill symbol.  Markers are not checked once aligned.
"""

from dataclasses import dataclass, field

WINDOW = 64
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


def deskew(streams, use_fec, window=WINDOW):
    """streams[i] is a list of DeskewSymbol, or None for a down lane."""
    up = [lane for lane, stream in enumerate(streams) if stream]
    arrivals = {}
    for lane in up:
        for index, symbol in enumerate(streams[lane]):
            marker = symbol.fec_start if use_fec else symbol.sr
            if marker:
                arrivals.setdefault(symbol.time, []).append((lane, index))

    errors = 0
    markers = {}
    first = None
    aligned = False
    end = max(arrivals) + window + 1 if arrivals else 0
    for time in range(min(arrivals, default=0), end):
        for lane, index in arrivals.get(time, []):
            if lane not in markers:
                markers[lane] = index
                if first is None:
                    first = time
        if first is not None and len(markers) == len(up):
            aligned = True
            break
        if first is not None and time >= first + window:
            errors += 1
            markers = {}
            first = None

    result = DeskewResult(aligned, errors, dict(markers))
    if not aligned:
        return result

    length = min(len(streams[lane]) - markers[lane] for lane in up)
    for lane, stream in enumerate(streams):
        if lane in markers:
            result.lanes.append([symbol.slot for symbol in stream[markers[lane]:markers[lane] + length]])
        else:
            result.lanes.append([SLOT_FILL] * length)
    return result
