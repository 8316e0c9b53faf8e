# ----------------------------------------------------------------------------
# test_deskew.py : deskew window of 64 symbols
# ----------------------------------------------------------------------------
import pytest

from lttpr_model.code8b10b import decode
from lttpr_model.deskew import SLOT_FILL, DeskewSymbol, deskew
from lttpr_model.lane import LaneConfig, run_link
from lttpr_model.streams import skewed_lanes


def marked_stream(delay, length=600, period=300, fec_start=None, sr_lost=()):
    return [DeskewSymbol(delay + index, index, sr=index % period == 5 and index not in sr_lost,
                         fec_start=fec_start is not None and index % period == fec_start)
            for index in range(length)]


@pytest.mark.parametrize("skew, aligned", [(0, True), (64, True), (65, False)])
def test_window(skew, aligned):
    streams = [marked_stream(0), marked_stream(skew // 2), marked_stream(skew), marked_stream(3)]
    result = deskew(streams)
    assert result.aligned == aligned
    if aligned:
        assert result.errors == 0
        assert all(lane[:10] == list(range(5, 15)) for lane in result.lanes)
    else:
        # Both the early window and the one the late marker opens expire
        assert result.errors == 4


def test_late_marker_opens_next_window():
    streams = [marked_stream(0, period=100), marked_stream(65, period=100)]
    result = deskew(streams)
    assert result.aligned and result.errors == 1
    assert result.lanes[0][0] == 105 and result.lanes[1][0] == 5


def test_down_lane_sends_fill():
    result = deskew([marked_stream(0), None, marked_stream(10), marked_stream(20)])
    assert result.aligned
    assert set(result.lanes[1]) == {SLOT_FILL}
    assert len(result.lanes[1]) == len(result.lanes[0])


# ----------------------------------------------------------------------------
# Marker and word bits
# ----------------------------------------------------------------------------
def test_marker_is_sr_with_fec_starts():
    streams = [marked_stream(delay, fec_start=40) for delay in (0, 17, 64, 3)]
    result = deskew(streams)
    assert result.aligned and result.errors == 0
    assert all(lane == list(range(5, 600)) for lane in result.lanes)


@pytest.mark.parametrize("fec_start, sr_lost, mismatches",
                         [(44, (), [32, 32]), (40, (305,), [300])])
def test_word_bit_mismatch_is_an_error(fec_start, sr_lost, mismatches):
    # Lane 2 carries its FEC-block starts one word late, or loses its second SR
    streams = [marked_stream(0, fec_start=40), marked_stream(20, fec_start=40),
               marked_stream(41, fec_start=fec_start, sr_lost=sr_lost)]
    result = deskew(streams)
    assert result.aligned and result.mismatches == mismatches
    assert result.errors == len(mismatches)

    # Each alignment sends through the mismatching word and stops
    expected = []
    for markers, mismatch in zip(result.alignments, mismatches):
        expected += list(range(markers[0], markers[0] + mismatch + 4))
    assert result.lanes[0] == expected
    assert [markers[0] for markers in result.alignments] == [5, 305][:len(mismatches)]


@pytest.mark.parametrize("bad, errors", [(38, 0), (41, 2)])
def test_fec_start_compared_per_word(bad, errors):
    # Words start at the SR in slot 5, so slots 37 to 40 form one word
    streams = [marked_stream(0, fec_start=40), marked_stream(9, fec_start=bad)]
    result = deskew(streams)
    assert result.aligned and result.errors == errors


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
