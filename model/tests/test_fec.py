# ----------------------------------------------------------------------------
# test_fec.py : FEC framing, parity update and pass-through cases
# ----------------------------------------------------------------------------
from lttpr_model.code8b10b import D3_0, D10_2, decode
from lttpr_model.lane import LaneConfig, run_lane, transmit
from lttpr_model.reference import check_stream
from lttpr_model.streams import fec_stream, zero_parity_stream

PLAIN = LaneConfig(scramble_en=False, fec_en=True)


def failures(check):
    return [None if block is None else [any(values) for values in block] for block in check.blocks]


def test_rewrite_d10_2_as_d3_0():
    stream = fec_stream(flip=False)
    config = LaneConfig(scramble_en=False, fec_en=True, sub_en=True, sub_match=D10_2, sub_value=D3_0)
    result = run_lane(stream.words, config)
    sent = check_stream(result.transmit[0].groups)
    assert failures(sent)[1:] == [[False, False]] * 5
    assert not sent.code_violations and not sent.disparity_errors

    received = [decode(group, 0).byte for group in stream.source.groups]
    rewritten = sum(1 for entry in stream.source.log if entry.kind == "data" and not entry.k
                    and entry.byte == D10_2)
    assert rewritten > 5 and D10_2 in received

    # Without the update the rewritten blocks fail
    unchanged = transmit(result.deskew.lanes[0], LaneConfig(scramble_en=False, sub_en=True,
                                                            sub_match=D10_2, sub_value=D3_0))
    assert all(any(block) for block in failures(check_stream(unchanged.groups))[1:])


def test_dr05_flip_stays_in_its_block():
    stream = fec_stream(flip=True)
    result = run_lane(stream.words, PLAIN)
    receive = result.receive[0]
    assert receive.fec_errors == 1
    assert receive.disparity_errors >= 1 and receive.code_errors == 0

    sent = check_stream(result.transmit[0].groups)
    assert failures(sent) == [[True, True], [False, False], [False, False],
                              [True, False], [False, False], [False, False]]
    assert not sent.code_violations and not sent.disparity_errors

    # The sink sees the same syndromes as this hop did
    upstream = check_stream(stream.notes["groups"], rd=1, starts_at_block=False)
    assert upstream.blocks[4] == sent.blocks[3]


def test_opposite_starting_disparity():
    stream = fec_stream(flip=False, first_rd=1)
    result = run_lane(stream.words, PLAIN)
    sent_groups = result.transmit[0].groups
    first = stream.notes["blocks"]["P1"][0]
    received_groups = stream.source.groups[first:first + len(sent_groups)]
    changed = sum(1 for sent, received in zip(sent_groups, received_groups) if sent != received)
    assert changed > 1000

    sent = check_stream(sent_groups)
    assert failures(sent) == [[True, True]] + [[False, False]] * 5
    assert not sent.disparity_errors


def test_same_starting_disparity_passes_unchanged():
    stream = fec_stream(flip=False, first_rd=0)
    start = stream.notes["blocks"]["P1"][0]
    result = run_lane(stream.words, PLAIN)
    sent_groups = result.transmit[0].groups
    assert sent_groups == stream.source.groups[start:start + len(sent_groups)]


def test_zero_parity_group_is_legal():
    stream = zero_parity_stream()
    result = run_lane(stream.words, PLAIN)
    sent_groups = result.transmit[0].groups
    index = stream.notes["parity_index"] - stream.notes["first"]
    assert stream.source.groups[stream.notes["parity_index"]] != 0
    assert sent_groups[index] == 0
    assert decode(0, 0).cv and decode(0, 1).cv

    hop = run_lane(result.tx_words(0), PLAIN).receive[0]
    assert [event[1] for event in hop.events] == ["lock"]
    assert hop.code_errors == 0 and hop.disparity_errors == 0
    assert hop.fec_errors == 0 and hop.fec_blocks == [[False, False]] * 2


def test_scrambled_pass_through_without_sr_after_alignment():
    # The only SR comes before P0, so TX framing starts at the PM of P0
    stream = fec_stream(scramble=True, rd=0, flip=False, sr_in_second_block=None, sr_ahead=True,
                        first_rd=None)
    result = run_lane(stream.words, LaneConfig(scramble_en=True, fec_en=True))
    sent = check_stream(result.transmit[0].groups)
    assert failures(sent) == [None] + [[False, False]] * 6


def test_first_block_after_alignment_goes_uncorrected():
    # TX framing starts at the first PM, so P1 keeps its received parity
    stream = fec_stream(scramble=True, rd=0, flip=False, first_rd=1)
    result = run_lane(stream.words, LaneConfig(scramble_en=True, fec_en=True))
    assert result.receive[0].fec_blocks[0] == [False, False]

    sent_groups = result.transmit[0].groups
    start = stream.notes["blocks"]["P1"][0]
    received_groups = stream.source.groups[start:start + len(sent_groups)]
    assert sent_groups[501:509] == received_groups[501:509]
    assert sent_groups[:500] != received_groups[:500]
    assert sent_groups[509 + 501:509 + 509] != received_groups[509 + 501:509 + 509]

    sent = check_stream(sent_groups)
    assert failures(sent) == [[True, True]] + [[False, False]] * 5


def test_scrambled_alignment_in_mid_block():
    # Deskew aligns at an SR 100 groups into P1, which goes out unchecked
    stream = fec_stream(scramble=True, rd=0, sr_in_second_block=100)
    config = LaneConfig(scramble_en=True, fec_en=True)
    result = run_lane(stream.words, config)
    assert result.receive[0].fec_errors == 1
    sent = check_stream(result.transmit[0].groups)
    assert failures(sent) == [None, [False, False], [False, False], [True, False],
                              [False, False], [False, False]]


def test_tracker_skips_short_block():
    stream = fec_stream(flip=False, first_rd=None)
    words = list(stream.words)
    # Drop one word in block B: its PM comes among the data, the block is not checked and framing recovers
    start, _ = stream.notes["blocks"]["B"]
    drop = (10 * (start + 100) + stream.skip_bits) // 20
    del words[drop]
    receive = run_lane(words, PLAIN).receive[0]
    assert receive.fec_blocks[2] is None
    assert receive.fec_errors == 0
    assert all(block == [False, False] for block in receive.fec_blocks[3:])
