#!/usr/bin/env python3
"""Map model self-test"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from spc import map_interp  # noqa: E402

POINTS = 512
results = {"passed": 0, "failed": 0}


def record(ok, text):
    if ok:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL: " + text)


def word(height, slope):
    return ((height & 0xFFFF) << 16) | (slope & 0xFFFF)


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def hermite(height0, slope0, height1, slope1, t):
    h00 = 2 * t ** 3 - 3 * t ** 2 + 1
    h10 = t ** 3 - 2 * t ** 2 + t
    h01 = -2 * t ** 3 + 3 * t ** 2
    h11 = t ** 3 - t ** 2
    d00 = 6 * t ** 2 - 6 * t
    d10 = 3 * t ** 2 - 4 * t + 1
    d01 = -6 * t ** 2 + 6 * t
    d11 = 3 * t ** 2 - 2 * t
    height = h00 * height0 + h10 * slope0 + h01 * height1 + h11 * slope1
    tangent = d00 * height0 + d10 * slope0 + d01 * height1 + d11 * slope1
    return height, tangent


def tolerances(height0, slope0, height1, slope1):
    # Error bound of the truncated powers and bases, plus the final rounding
    weight = 3 * abs(height1 - height0) + 2 * abs(slope0) + 2 * abs(slope1)
    return 0.5 + weight / 2 ** 17 + 1e-9, 0.5 + weight / 2 ** 16 + 1e-9


def check_point(profile, spot, label):
    clamped = map_interp.clamp_spot(spot)
    index = clamped >> 16
    t = (clamped & 0xFFFF) / 65536.0
    height0, slope0 = map_interp._point(profile[index])
    height1, slope1 = map_interp._point(profile[index + 1])
    exact_height, exact_tangent = hermite(height0, slope0, height1, slope1, t)
    height_word, tangent_word = map_interp.lookup(profile, spot)
    height = signed32(height_word)
    tangent = signed32(tangent_word)
    height_limit, tangent_limit = tolerances(height0, slope0, height1, slope1)
    ok = abs(height - exact_height) <= height_limit and abs(tangent - exact_tangent) <= tangent_limit
    record(ok, "%s spot %08x: height %d against %.3f (limit %.3f), tangent %d against %.3f (limit %.3f)" % (
        label, spot & 0xFFFFFFFF, height, exact_height, height_limit, tangent, exact_tangent, tangent_limit))
    return abs(height - exact_height), abs(tangent - exact_tangent)


def random_profile(rng, kind):
    if kind == "full":
        return [rng.getrandbits(32) for _ in range(POINTS)]
    if kind == "extreme":
        return [word(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(POINTS)]
    if kind == "negative":
        return [word(rng.randrange(-32768, -1), rng.randrange(-2000, 2000)) for _ in range(POINTS)]
    heights = [0] * POINTS
    heights[0] = rng.randrange(-20000, 20000)
    for k in range(1, POINTS):
        heights[k] = max(-32768, min(32767, heights[k - 1] + rng.randrange(-300, 300)))
    slopes = [0] * POINTS
    for k in range(POINTS):
        before = heights[max(k - 1, 0)]
        after = heights[min(k + 1, POINTS - 1)]
        slopes[k] = (after - before) // 2
    return [word(heights[k], slopes[k]) for k in range(POINTS)]


def main():
    rng = random.Random(7)

    print("known values")
    profile = [word(0, 0)] * POINTS
    profile[10] = word(0, 0)
    profile[11] = word(1000, 0)
    height, tangent = map_interp.lookup(profile, (10 << 16) | 0x8000)
    record(height == 500 and tangent == 1500, "midpoint of a step: got %d, %d" % (height, tangent))

    print("random profiles against the float cubic")
    worst = {}
    for kind in ("smooth", "negative", "full", "extreme"):
        profile = random_profile(rng, kind)
        worst_height = 0.0
        worst_tangent = 0.0
        for _ in range(4000):
            spot = rng.randrange(0, 511 << 16)
            error_height, error_tangent = check_point(profile, spot, kind)
            worst_height = max(worst_height, error_height)
            worst_tangent = max(worst_tangent, error_tangent)
        worst[kind] = (worst_height, worst_tangent)
        print("  %-8s worst error: height %.3f u, tangent %.3f u per point" % (kind, worst_height, worst_tangent))

    print("every fraction on worst-case points")
    profile = [word(0, 0)] * POINTS
    profile[200] = word(-32768, 32767)
    profile[201] = word(32767, 32767)
    profile[300] = word(32767, -32768)
    profile[301] = word(-32768, -32768)
    for fraction in range(0, 65536, 7):
        check_point(profile, (200 << 16) | fraction, "rising")
        check_point(profile, (300 << 16) | fraction, "falling")
    check_point(profile, (200 << 16) | 0xFFFF, "rising")
    check_point(profile, (300 << 16) | 0xFFFF, "falling")

    print("points are met exactly")
    profile = random_profile(rng, "full")
    for index in range(0, 511, 5):
        height, tangent = map_interp.lookup(profile, index << 16)
        height0, slope0 = map_interp._point(profile[index])
        record(signed32(height) == height0 and signed32(tangent) == slope0,
               "point %d: got %d, %d, expected %d, %d" % (
                   index, signed32(height), signed32(tangent), height0, slope0))

    print("clamping at both ends")
    cases = [
        (0x80000000, 0), (0xFFFFFFFF, 0), (-1, 0), (-(1 << 20), 0), (0, 0), (0x0000FFFF, 0x0000FFFF),
        (0x01FEFFFF, 0x01FEFFFF), (0x01FF0000, 0x01FEFFFF), (0x01FF0001, 0x01FEFFFF), (0x7FFFFFFF, 0x01FEFFFF),
        (511 << 16, 0x01FEFFFF), (0x00FF1234, 0x00FF1234),
    ]
    for spot, expected in cases:
        clamped = map_interp.clamp_spot(spot)
        record(clamped == expected, "clamp_spot(%#x) = %#x, expected %#x" % (spot, clamped, expected))
    profile = random_profile(rng, "smooth")
    record(map_interp.lookup(profile, -12345) == map_interp.lookup(profile, 0), "negative spot is not point 0")
    record(map_interp.lookup(profile, 0x7FFFFFFF) == map_interp.lookup(profile, 0x01FEFFFF),
           "spot past the end is not 510 + 65535/65536")
    record(map_interp.lookup(profile, -5) == map_interp.lookup(profile, 0xFFFFFFFB),
           "signed and unsigned spot words differ")
    check_point(profile, 0x01FEFFFF, "end")

    print("negative heights")
    profile = [word(-20000 - 3 * k, -3) for k in range(POINTS)]
    for spot in ((5 << 16) | 0x4000, (400 << 16) | 0xC000):
        height_word, tangent_word = map_interp.lookup(profile, spot)
        exact = -20000 - 3 * spot / 65536.0
        record(height_word >> 31 == 1 and abs(signed32(height_word) - exact) <= 0.5,
               "negative ramp at %#x: got %#x, expected about %.2f" % (spot, height_word, exact))
        record(tangent_word == 0xFFFFFFFD, "negative ramp tangent at %#x: got %#x" % (spot, tangent_word))

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
