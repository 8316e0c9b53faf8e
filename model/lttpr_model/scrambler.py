# ----------------------------------------------------------------------------
# scrambler.py : DisplayPort scrambler and descrambler LFSR
# ----------------------------------------------------------------------------
"""DisplayPort scrambler, G(x) = x^16 + x^5 + x^4 + x^3 + 1.

Bit order (binding for the RTL and the testbench):

* The state is a 16-bit register L[15:0], loaded with 0xFFFF on SR.
* One serial step outputs L[15], then shifts L one place toward bit 15 with
  the output fed back: L = ((L << 1) & 0xFFFF) ^ (0x0039 if output else 0).
  0x0039 sets bits 0, 3, 4 and 5 (the x^0, x^3, x^4 and x^5 taps).
* A symbol slot takes eight steps.  The output of step n scrambles byte
  bit n, so bit 0 (A, first on the wire) takes the first output.  The mask
  of a slot is therefore mask[n] = L[15 - n] of the state before the slot.
* Data bytes (K = 0, decoded) are XORed with the mask.  K symbols and raw
  groups are sent unchanged, but the LFSR still advances for them.
* SR (K28.0) loads 0xFFFF and does not advance the LFSR, so the slot after
  SR uses mask 0xFF.

From the seed, bytes of 0x00 scramble to FF 17 C0 14 B2 E7 02 82.
"""

SEED = 0xFFFF
TAPS = 0x0039


def step_byte(state):
    """Return (mask, next state) for one symbol slot."""
    mask = 0
    for index in range(8):
        output = (state >> 15) & 1
        mask |= output << index
        state = ((state << 1) & 0xFFFF) ^ (TAPS if output else 0)
    return mask, state


class Lfsr:
    def __init__(self):
        self.state = SEED

    def slot(self, is_sr):
        """Advance for one slot and return its mask (None for SR)."""
        if is_sr:
            self.state = SEED
            return None
        mask, self.state = step_byte(self.state)
        return mask
