"""Map unit reference model"""

POINTS = 512
LAST_INDEX = POINTS - 2
FRACTION_BITS = 16
BASIS_BITS = 17
ONE = 1 << BASIS_BITS
BASIS_MAX = (1 << 17) - 1
HEIGHT_BITS = 17
TANGENT_BITS = 19


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_spot(spot_word):
    """Return the spot word clamped to points 0 to 510 with any fraction (non-negative int)."""
    spot = _signed(spot_word, 32)
    if spot < 0:
        return 0
    if spot >= (LAST_INDEX + 1) << FRACTION_BITS:
        return (LAST_INDEX << FRACTION_BITS) | 0xFFFF
    return spot


def powers(fraction):
    """Return (t2, t3) of a 16-bit fraction, both in units of 2^-17, truncated."""
    t2 = (fraction * fraction) >> 15
    t3 = (t2 * fraction) >> 16
    return t2, t3


def basis(fraction):
    """Return the six multiplier operands of one fraction.

    h01, h10, h11 are in units of 2^-17 and d01, d10, d11 in units of 2^-16.
    """
    t2, t3 = powers(fraction)
    h01 = min(3 * t2 - 2 * t3, BASIS_MAX)
    h10 = t3 - 2 * t2 + 2 * fraction
    h11 = t3 - t2
    d01 = 6 * fraction - 3 * t2
    d10 = (3 * t2 - 8 * fraction + ONE) >> 1
    d11 = (3 * t2 - 4 * fraction) >> 1
    return {"h01": h01, "h10": h10, "h11": h11, "d01": d01, "d10": d10, "d11": d11}


def _point(word):
    return _signed(word >> 16, 16), _signed(word, 16)


def lookup_signed(profile_words, spot_word):
    """Return (height, tangent) as signed ints, height in u and tangent in u per point."""
    spot = clamp_spot(spot_word)
    index = spot >> FRACTION_BITS
    fraction = spot & 0xFFFF
    height0, slope0 = _point(profile_words[index])
    height1, slope1 = _point(profile_words[index + 1])
    rise = height1 - height0
    b = basis(fraction)

    # accumulate in the same order as the multiplier; the 36-bit sums never wrap
    tangent_sum = (1 << 15) + b["d01"] * rise + b["d10"] * slope0 + b["d11"] * slope1
    height_sum = (height0 << 17) + (1 << 16) + b["h10"] * slope0 + b["h01"] * rise + b["h11"] * slope1

    height = _signed(height_sum >> 17, HEIGHT_BITS)
    tangent = _signed(tangent_sum >> 16, TANGENT_BITS)
    return height, tangent


def lookup(profile_words, spot_word):
    """Return (h_word, g_word), the register-file words as unsigned 32-bit ints."""
    if len(profile_words) != POINTS:
        raise ValueError("a profile has %d words" % POINTS)
    height, tangent = lookup_signed(profile_words, spot_word)
    return height & 0xFFFFFFFF, tangent & 0xFFFFFFFF
