# ----------------------------------------------------------------------------
# test_lane.py : whole lane from RX words to TX words
# ----------------------------------------------------------------------------
import random

from lttpr_model.code8b10b import K28_0, K28_5, decode
from lttpr_model.deskew import SLOT_FILL
from lttpr_model.lane import LaneConfig, run_link, run_lane
from lttpr_model.source import SourceEncoder, pack_words
from lttpr_model.tx import TxLane


def scrambled_stream(seed=4, length=1500):
    generator = random.Random(seed)
    source = SourceEncoder(rd=1, scramble=True)
    source.idle(12)
    source.send(1, K28_0)
    for index in range(length):
        if index % 200 == 100:
            source.send(1, K28_5)
        else:
            source.send(0, generator.randrange(256))
    return source


def test_scrambled_pass_through():
    source = scrambled_stream()
    result = run_lane(pack_words(source.groups, 8, filler=0x5A), LaneConfig())
    received = result.receive[0]
    start = [index for index, entry in enumerate(source.log) if entry.k and entry.byte == K28_0][0]

    # Descrambled slots carry the plaintext
    slots = result.deskew.lanes[0]
    plain = [entry.byte for entry in source.log[start:start + len(slots)]]
    assert [slot & 0xFF for slot in slots] == plain
    assert received.code_errors == 0 and received.disparity_errors == 0

    # TX words pair consecutive groups, the earlier in bits [9:0]
    words = result.tx_words(0)
    groups = result.transmit[0].groups
    assert words[0] == groups[0] | (groups[1] << 10)
    sent = [decode(group, 0).byte for group in groups]
    wire = [entry.wire_byte for entry in source.log[start:start + len(groups)]]
    assert sent == wire


def test_descrambling_off_forwards_received_bytes():
    source = scrambled_stream()
    result = run_lane(pack_words(source.groups), LaneConfig(scramble_en=False))
    start = [index for index, entry in enumerate(source.log) if entry.k and entry.byte == K28_0][0]
    slots = result.deskew.lanes[0]
    wire = [entry.wire_byte for entry in source.log[start:start + len(slots)]]
    assert [slot & 0xFF for slot in slots] == wire


def test_disabled_lane_sends_fill():
    source = scrambled_stream()
    words = pack_words(source.groups)
    configs = [LaneConfig(), LaneConfig(lane_en=False), LaneConfig(), LaneConfig()]
    result = run_link([words] * 4, configs)
    assert result.deskew.aligned
    assert set(result.deskew.lanes[1]) == {SLOT_FILL}
    fill = [decode(group, 0) for group in result.transmit[1].groups]
    assert {(symbol.k, symbol.byte) for symbol in fill} == {(1, K28_5)}


def test_raw_slot_leaves_tx_disparity():
    lane = TxLane(LaneConfig(scramble_en=False))
    lane.push(0x1BC)
    rd = lane.rd
    lane.push(0x400 | 0x000)
    assert lane.groups[-1] == 0x000 and lane.rd == rd
