# ----------------------------------------------------------------------------
# rs.py : RS(254,250) over GF(2^10), encoder and syndromes
# ----------------------------------------------------------------------------
"""Reed-Solomon RS(254,250) over GF(2^10) with x^10 + x^3 + 1, alpha = 2.

g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3).  A codeword is written highest
degree first: 250 data symbols, then parity p[3], p[2], p[1], p[0], where
p[j] is the coefficient of x^j of D(x) * x^4 mod g(x).
"""

POLY = 0x409
FIELD_SIZE = 1024
DATA_SYMBOLS = 250
PARITY_SYMBOLS = 4

# ----------------------------------------------------------------------------
# Field tables
# ----------------------------------------------------------------------------
EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE
_value = 1
for _power in range(FIELD_SIZE - 1):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= POLY
for _power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
    EXP[_power] = EXP[_power - (FIELD_SIZE - 1)]


def multiply(left, right):
    if left == 0 or right == 0:
        return 0
    return EXP[LOG[left] + LOG[right]]


def power(exponent):
    return EXP[exponent % (FIELD_SIZE - 1)]


def _generator():
    coefficients = [1]
    for root in range(PARITY_SYMBOLS):
        factor = power(root)
        product = [0] * (len(coefficients) + 1)
        for index, value in enumerate(coefficients):
            product[index] ^= multiply(value, factor)
            product[index + 1] ^= value
        coefficients = product
    return coefficients


# g[j] is the coefficient of x^j, g[4] = 1
GENERATOR = _generator()


# ----------------------------------------------------------------------------
# Encoder LFSR
# ----------------------------------------------------------------------------
class ParityLfsr:
    """Systematic encoder: four 10-bit stages, feedback times g's coefficients.

    One step is the loop of the parity update: XOR with the top stage,
    constant multiply, XOR into the stage below.
    """

    def __init__(self):
        self.stages = [0] * PARITY_SYMBOLS

    def clear(self):
        self.stages = [0] * PARITY_SYMBOLS

    def step(self, symbol):
        feedback = symbol ^ self.stages[3]
        for degree in range(PARITY_SYMBOLS - 1, 0, -1):
            self.stages[degree] = self.stages[degree - 1] ^ multiply(feedback, GENERATOR[degree])
        self.stages[0] = multiply(feedback, GENERATOR[0])

    def parity(self, degree):
        return self.stages[degree]


def parity(data):
    """Return [p0, p1, p2, p3] for a list of data symbols."""
    lfsr = ParityLfsr()
    for symbol in data:
        lfsr.step(symbol)
    return list(lfsr.stages)


def codeword(data):
    checks = parity(data)
    return list(data) + [checks[3], checks[2], checks[1], checks[0]]


# ----------------------------------------------------------------------------
# Syndromes
# ----------------------------------------------------------------------------
class SyndromeUnit:
    """Horner evaluation of R(a^j), j = 0..3, symbols highest degree first."""

    def __init__(self):
        self.values = [0] * PARITY_SYMBOLS

    def clear(self):
        self.values = [0] * PARITY_SYMBOLS

    def step(self, symbol):
        self.values = [multiply(value, power(index)) ^ symbol
                       for index, value in enumerate(self.values)]

    def failed(self):
        return any(self.values)


def syndromes(received):
    unit = SyndromeUnit()
    for symbol in received:
        unit.step(symbol)
    return list(unit.values)
