"""Fixed-point primitives of the solver datapath"""

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    """Two's complement value of the low bits of an int."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    """Saturate a signed int to the given width."""
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def word(value):
    """Signed int to an unsigned 32-bit register-file word."""
    return value & MASK32


# Operand B of a lane from a 32-bit word
def b_sat(value):
    return sat(value, 24)


def b_high(value):
    return value >> 8


def b_low(value):
    return value & 0xFF


B_MODES = {"S": b_sat, "H": b_high, "L": b_low}


def product(a_value, b_value, shift, negate):
    """One lane term: a 32x24 signed product, shifted right with rounding half up, then negated."""
    assert -(1 << 31) <= a_value < (1 << 31)
    assert -(1 << 23) <= b_value < (1 << 23)
    full = a_value * b_value
    term = full >> shift
    if shift:
        term += (full >> (shift - 1)) & 1
    return -term if negate else term


def accumulate(acc, term, first):
    """The accumulator after one term; 56-bit saturation."""
    if first:
        return term
    return sat(acc + term, 56)


# Reciprocal unit
RECIP_TABLE = [round(2.0 / ((128 + 2 * i + 1) / 128.0) * 512) for i in range(64)]
RECIP_FLOOR = 512
MANTISSA_MAX = (1 << 23) - 1


def leading_zeros32(value):
    return 32 - value.bit_length()


def reciprocal_quotient(mantissa):
    """2^47 / m for a 24-bit m with its top bit set, within one of the floor, step by step as the hardware does."""
    seed = RECIP_TABLE[(mantissa >> 17) & 63]
    p0 = (mantissa * seed) >> 17
    x1 = (seed * (~p0 & 0x1FFFF)) >> 9
    p1 = (mantissa * x1) >> 16
    x2 = (x1 * (~p1 & 0x1FFFFFF)) >> 16
    return min((x2 + 1) >> 1, (1 << 24) - 1)


def reciprocal(pivot, threshold):
    """Reciprocal unit: (mantissa, window, flag) of a pivot word in units of 2^-16.

    The reciprocal is mantissa * 2^-16 (window 0) or mantissa * 2^-24 (window 1).
    """
    if pivot <= threshold or pivot < RECIP_FLOOR:
        return MANTISSA_MAX, 0, 1
    zeros = leading_zeros32(pivot)
    mantissa = ((pivot << zeros) & MASK32) >> 8
    quotient = reciprocal_quotient(mantissa)
    window = 1 if zeros <= 14 else 0
    shift = (15 - zeros) if window else (23 - zeros)
    return quotient >> shift, window, 0
