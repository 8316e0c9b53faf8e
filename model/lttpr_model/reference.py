# ----------------------------------------------------------------------------
# reference.py : RS and code checks of a group stream
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

from .fec import DATA_GROUPS, block_syndromes
from .rx import GroupDecoder


@dataclass
class StreamCheck:
    blocks: list = field(default_factory=list)
    code_violations: list = field(default_factory=list)
    disparity_errors: list = field(default_factory=list)

    def failed_blocks(self):
        return [index for index, syndromes in enumerate(self.blocks)
                if syndromes is not None and any(any(values) for values in syndromes)]


def check_stream(groups, rd=0, starts_at_block=True):
    """Decode groups at known boundaries and check every whole FEC block.

    blocks[i] holds the syndromes of both interleaves of the i-th block
    that ends in a PM, or None when that block was not seen whole (the one
    before the first PM unless the stream starts at a block boundary) or
    did not hold 500 data groups.
    """
    decoder = GroupDecoder(rd)
    result = StreamCheck()
    data = []
    parity = []
    whole = starts_at_block
    in_parity = False

    for index, group in enumerate(groups):
        symbol = decoder.decode(group, index)
        if symbol.cv:
            result.code_violations.append(index)
        if symbol.de:
            result.disparity_errors.append(index)

        if symbol.par:
            parity.append(group)
            in_parity = True
            if len(parity) == 8:
                if whole and len(data) == DATA_GROUPS:
                    result.blocks.append(block_syndromes(data, parity))
                else:
                    result.blocks.append(None)
                data = []
                parity = []
                whole = True
                in_parity = False
        elif not symbol.pm and not in_parity:
            data.append(group)
    return result
