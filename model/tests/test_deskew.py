# ----------------------------------------------------------------------------
# test_deskew.py : deskew window of 64 symbols
# ----------------------------------------------------------------------------
import pytest

from lttpr_model.code8b10b import decode
from lttpr_model.deskew import SLOT_FILL, DeskewSymbol, deskew
from lttpr_model.lane import LaneConfig, run_link
from lttpr_model.streams import skewed_lanes


def marked_stream(delay, length=600, period=300):
    return [DeskewSymbol(delay + index, index, sr=index % period == 5) for index in range(length)]


@pytest.mark.parametrize("skew, aligned", [(0, True), (64, True), (65, False)])
def test_window(skew, aligned):
    streams = [marked_stream(0), marked_stream(skew // 2), marked_stream(skew), marked_stream(3)]
    result = deskew(streams, use_fec=False)
    assert result.aligned == aligned
    if aligned:
        assert result.errors == 0
        assert all(lane[:10] == list(range(5, 15)) for lane in result.lanes)
    else:
        # Both the early window and the one the late marker opens expire
        assert result.errors == 4


def test_late_marker_opens_next_window():
    streams = [marked_stream(0, period=100), marked_stream(65, period=100)]
    result = deskew(streams, use_fec=False)
    assert result.aligned and result.errors == 1
    assert result.lanes[0][0] == 105 and result.lanes[1][0] == 5


def test_down_lane_sends_fill():
    result = deskew([marked_stream(0), None, marked_stream(10), marked_stream(20)], use_fec=False)
    assert result.aligned
    assert set(result.lanes[1]) == {SLOT_FILL}
    assert len(result.lanes[1]) == len(result.lanes[0])


@pytest.mark.parametrize("skews, aligned", [((0, 0, 0, 0), True), ((0, 21, 42, 64), True),
                                            ((0, 0, 0, 65), False)])
def test_link(skews, aligned):
    streams = skewed_lanes(skews)
    result = run_link([stream.words for stream in streams], [LaneConfig()] * 4)
    assert result.deskew.aligned == aligned
    if not aligned:
        assert result.deskew.errors == 6
        return

    # Every lane restarts at its first SR, so each sends its own plaintext
    for lane, stream in enumerate(streams):
        words = result.tx_words(lane)
        assert len(words) > 500
        sent = [group for word in words for group in (word & 0x3FF, word >> 10)]
        start = [index for index, entry in enumerate(stream.source.log) if entry.k and entry.byte == 0x1C][0]
        wire = [entry.wire_byte for entry in stream.source.log[start:start + len(sent)]]
        assert [decode_byte(group) for group in sent] == wire


def decode_byte(group):
    result = decode(group, 0)
    assert not result.cv
    return result.byte
