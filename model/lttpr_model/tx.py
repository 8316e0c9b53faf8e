# ----------------------------------------------------------------------------
# tx.py : transmit path from deskewed slot to TX word
# ----------------------------------------------------------------------------
"""Pattern mux, substitution, scrambler, encoder and parity update.

For every deskewed slot:

* Pattern mux: with a pattern mode the slot is replaced by the pattern's
  symbol.  Otherwise a decoded slot whose {K, byte} equals the match is
  replaced by the substitute value.
* Scrambler: resets on a sent K28.0 and otherwise advances one slot.  A
  forwarded data byte is scrambled when scrambling is enabled, a pattern
  byte only for TPS4.
* Encoder: decoded symbols are encoded with the TX running disparity, raw
  groups pass unchanged and leave the RD alone.
* Parity update (FEC enabled, no pattern): the received group is rebuilt
  from the slot's byte, scrambled with the same mask, its K flag and its
  RD, and the difference to the sent group goes to the parity LFSR.
* TX FIFO: groups fill the even bank (word bits [9:0]) and then the odd bank
  ([19:10]) of each word.
"""

from .code8b10b import K28_0, K28_6, encode
from .fec import ParityUpdate
from .patterns import PatternGenerator, active, scrambled
from .scrambler import Lfsr


def slot_fields(slot):
    """Return (raw, rd, k, byte or group) of an 11-bit slot."""
    if slot & 0x400:
        return True, 0, 0, slot & 0x3FF
    return False, (slot >> 9) & 1, (slot >> 8) & 1, slot & 0xFF


class TxLane:
    def __init__(self, config):
        self.config = config
        self.generator = PatternGenerator(config.tx_pattern, config.custom)
        self.lfsr = Lfsr()
        self.rd = 0
        self.update = ParityUpdate()
        self.groups = []

    def push(self, slot):
        config = self.config
        raw, slot_rd, slot_k, value = slot_fields(slot)

        # Pattern mux and substitution
        pattern = active(config.tx_pattern)
        if pattern:
            send_raw = False
            send_k, send_byte = self.generator.next()
            send_scrambled = scrambled(config.tx_pattern)
        else:
            send_raw, send_k, send_byte = raw, slot_k, value
            send_scrambled = config.scramble_en
            if not raw and config.sub_en and ((slot_k << 8) | value) == config.sub_match:
                send_k = (config.sub_value >> 8) & 1
                send_byte = config.sub_value & 0xFF

        # Scrambler
        is_sr = not send_raw and send_k and send_byte == K28_0
        mask = self.lfsr.slot(is_sr) or 0
        if not send_raw and not send_k and send_scrambled:
            send_byte ^= mask

        # Encoder
        if send_raw:
            group = send_byte
        else:
            group, self.rd = encode(send_byte, send_k, self.rd)

        # Parity update
        if config.fec_en and not pattern:
            if raw:
                rebuilt = value
            else:
                received_byte = value
                if not slot_k and config.scramble_en:
                    received_byte ^= mask
                rebuilt, _ = encode(received_byte, slot_k, slot_rd)
            is_pm = not raw and slot_k and value == K28_6
            group = self.update.push(is_pm, group, rebuilt)
        else:
            self.update.clear()

        self.groups.append(group)
        return group

    def words(self):
        """Complete 20-bit TX words; a trailing odd group is left out."""
        pairs = len(self.groups) // 2
        return [self.groups[2 * index] | (self.groups[2 * index + 1] << 10)
                for index in range(pairs)]
