# ----------------------------------------------------------------------------
# fec.py : FEC block framing, syndrome tracker and parity update
# ----------------------------------------------------------------------------
from . import rs

DATA_GROUPS = 500
PARITY_GROUPS = 8
INTERLEAVES = 2
COUNTER_MAX = 0xFFFF


def parity_position(index):
    """Return (interleave, degree) of the index-th parity group after PM.

    The order on the wire is p0[3], p1[3], p0[2], p1[2], p0[1], p1[1],
    p0[0], p1[0].
    """
    return index % INTERLEAVES, rs.PARITY_SYMBOLS - 1 - index // INTERLEAVES


def parity_groups(checks):
    """Wire order of the parity groups from [[p0[0..3]], [p1[0..3]]]."""
    return [checks[interleave][degree]
            for interleave, degree in map(parity_position, range(PARITY_GROUPS))]


def block_syndromes(data, parity):
    """Syndromes of both interleaves from 500 data and 8 parity groups."""
    result = []
    for interleave in range(INTERLEAVES):
        received = list(data[interleave::INTERLEAVES])
        for index in range(PARITY_GROUPS):
            if parity_position(index)[0] == interleave:
                received.append(parity[index])
        result.append(rs.syndromes(received))
    return result


# ----------------------------------------------------------------------------
# Receive side: framing and syndrome check
# ----------------------------------------------------------------------------
class FecTracker:
    """Frames on PM and checks both codewords of every following block.

    Framing is acquired at the first PM.  The block that ends at that PM was
    not seen whole and is not checked.  A PM among the data restarts the
    framing, and that block is not checked.  A group other than PM after the
    500th data group returns the tracker to the hunt for a PM.
    """

    def __init__(self):
        self.framed = False
        self.checking = False
        self.parity_index = None
        self.data_count = 0
        self.units = [rs.SyndromeUnit() for _ in range(INTERLEAVES)]
        self.errors = 0
        self.block_results = []
        self.start_pending = False

    def push(self, code, pm, par):
        """Take one received group; return True if it starts a block."""
        starts = self.start_pending
        self.start_pending = False

        if pm and self.parity_index is None:
            self.checking = self.framed and self.data_count == DATA_GROUPS
            if self.framed and not self.checking:
                self.block_results.append(None)
            self.framed = True
            self.parity_index = 0
            return starts

        if self.parity_index is not None:
            interleave, _ = parity_position(self.parity_index)
            self.units[interleave].step(code)
            self.parity_index += 1
            if self.parity_index == PARITY_GROUPS:
                if self.checking:
                    failed = [unit.failed() for unit in self.units]
                    self._count(sum(failed))
                    self.block_results.append(failed)
                for unit in self.units:
                    unit.clear()
                self.parity_index = None
                self.data_count = 0
                self.start_pending = True
            return starts

        if self.framed and self.data_count == DATA_GROUPS:
            self.framed = False
            self.block_results.append(None)
            for unit in self.units:
                unit.clear()
        elif self.framed:
            self.units[self.data_count % INTERLEAVES].step(code)
            self.data_count += 1
        return starts

    def _count(self, number):
        self.errors = min(COUNTER_MAX, self.errors + number)


# ----------------------------------------------------------------------------
# Transmit side: parity-difference update
# ----------------------------------------------------------------------------
class ParityUpdate:
    """Adds the encoded difference of every data group to the parity.

    Framing is acquired at the first PM of the forwarded stream, so the
    block that ends at that PM passes uncorrected.  The LFSRs clear after
    the eighth parity group.
    """

    def __init__(self):
        self.framed = False
        self.parity_index = None
        self.data_count = 0
        self.lfsrs = [rs.ParityLfsr() for _ in range(INTERLEAVES)]

    def clear(self):
        self.__init__()

    def push(self, is_pm, sent, rebuilt):
        """Return the group to send for a forwarded slot.

        sent is the group after the encoder, rebuilt the received group
        rebuilt from the slot (equal to sent for raw slots).
        """
        if is_pm and self.parity_index is None:
            self.framed = True
            self.parity_index = 0
            return sent

        if self.parity_index is not None:
            interleave, degree = parity_position(self.parity_index)
            sent ^= self.lfsrs[interleave].parity(degree)
            self.parity_index += 1
            if self.parity_index == PARITY_GROUPS:
                for lfsr in self.lfsrs:
                    lfsr.clear()
                self.parity_index = None
                self.data_count = 0
            return sent

        if self.framed:
            self.lfsrs[self.data_count % INTERLEAVES].step(sent ^ rebuilt)
            self.data_count += 1
        return sent
