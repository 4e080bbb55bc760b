"""Solver reference model"""

import math
import random

from . import map_interp
from .fixed import (MASK32, B_MODES, signed, sat, word, product, accumulate, reciprocal)

AXES = 8
COORDS = 6
PAIRS = 4

# Register-file words
E8 = 8
DELTA1 = 35
DELTA2 = 89
JACOBIAN = 41
EPSILON36 = 56
EPSILON32 = 57
INDEX_DELTA = 58
SPOT_SHIFT = 59
FLATNESS = 67
THETA = 41
THETA_SQUARE = 44
SPOT_RAW = 47
MODEL_WORDS = 75


def residual(axis):
    return axis


def length_high(axis):
    return 9 + axis


def height(axis):
    return 17 + axis


def tangent(axis):
    return 25 + axis


def triangle(row):
    return row * (row + 1) // 2


def normal(row, col):
    """Normal matrix and right-hand side (row 6), overwritten in place by the factor's unscaled columns."""
    return 8 + triangle(row) + col


def jacobian(axis, coord):
    return JACOBIAN + COORDS * axis + coord


def factor(row, col):
    """Unit lower factor, rows 1 to 5."""
    return JACOBIAN + triangle(row - 1) + col


# Calibration words; a pair word holds axis 2p in bits 31:0 and axis 2p+1 in bits 63:32
CAL_GT = 0
CAL_GR = 12
CAL_C = 24
CAL_P = 36
CAL_ARM = 44
CAL_SPOT = 48
CAL_DEAD = 52
CAL_INDEX = 56
CAL_THRESHOLD = 57
CAL_HOME = 58

SPOT_MAX = (510 << 16) | 0xFFFF


def gain_word(pair, coord):
    """Translation gains in words 0 to 11, rotation gains in words 12 to 23."""
    if coord < 3:
        return CAL_GT + 3 * pair + coord
    return CAL_GR + 3 * pair + coord - 3


class Item:
    """One dot product: terms accumulated in order, the result written back or captured."""

    __slots__ = ("phase", "dest", "terms", "write", "pivot", "capture")

    def __init__(self, phase, dest, terms, write=True, pivot=None, capture=None):
        self.phase = phase
        self.dest = dest
        self.terms = terms
        self.write = write
        self.pivot = pivot
        self.capture = capture


def term(a, b, shift=0, negate=False):
    return (a, b, shift, negate)


ONE = ("one",)


def rf(address, mode="S"):
    return ("rf", address, mode)


def a_rf(address):
    return ("rf", address)


def a_cal(address, half):
    return ("cal", address, half)


def seq(piece, index):
    return ("seq", piece, index)


def recip(base_shift):
    return ("recip", base_shift)


# Schedule
def index_items():
    items = [Item("eps", EPSILON36, [term(a_cal(CAL_INDEX, 0), rf(E8), 24)]),
             Item("eps", EPSILON32, [term(a_cal(CAL_INDEX, 1), rf(E8), 24)])]
    for axis in range(AXES):
        items.append(Item("arm", SPOT_SHIFT + axis,
                          [term(a_cal(CAL_ARM + axis // 2, axis % 2), seq("theta", 2), 24)]))
    items.append(Item("delta", INDEX_DELTA, [term(a_rf(EPSILON36), ONE, 0, True),
                                             term(a_rf(EPSILON36), rf(EPSILON32, "H"), 24)]))
    for axis in range(AXES):
        items.append(Item("flat", FLATNESS + axis, [term(a_rf(height(axis)), ONE),
                                                   term(a_rf(SPOT_SHIFT + axis), rf(tangent(axis)), 16)]))
    for axis in range(AXES):
        pair, half = divmod(axis, 2)
        items.append(Item("start", residual(axis), [
            term(a_rf(residual(axis)), ONE),
            term(a_rf(length_high(axis)), rf(INDEX_DELTA), 24),
            term(a_cal(CAL_DEAD + pair, half), rf(INDEX_DELTA), 24),
            term(a_cal(CAL_HOME + pair, half), ONE),
            term(a_rf(FLATNESS + axis), ONE, 0, True)]))
    return items


def iteration_items(second):
    items = []
    delta = DELTA2 if second else DELTA1
    for pair in range(PAIRS):
        for coord in range(3):
            for half in range(2):
                items.append(Item("jt", jacobian(2 * pair + half, coord),
                                  [term(a_cal(gain_word(pair, coord), half), ONE)]))
    for pair in range(PAIRS):
        for rot in range(3):
            for half in range(2):
                cosine = a_cal(CAL_C + 3 * pair + rot, half)
                items.append(Item("jr", jacobian(2 * pair + half, 3 + rot), [
                    term(a_cal(gain_word(pair, 3 + rot), half), ONE),
                    term(cosine, seq("theta2", rot), 16),
                    term(cosine, rf(DELTA1 + 3 + rot), 24)]))
    if second:
        for axis in range(AXES):
            terms = [term(a_rf(residual(axis)), ONE)]
            for coord in range(COORDS):
                terms.append(term(a_rf(jacobian(axis, coord)), rf(DELTA1 + coord, "H"), 16, True))
                terms.append(term(a_rf(jacobian(axis, coord)), rf(DELTA1 + coord, "L"), 24, True))
            items.append(Item("rr", residual(axis), terms))
    for col in range(COORDS):
        for row in range(col, 7):
            terms = []
            for axis in range(AXES):
                if row < COORDS:
                    terms.append(term(a_rf(jacobian(axis, row)), rf(jacobian(axis, col), "H"), 24))
                else:
                    terms.append(term(a_rf(residual(axis)), rf(jacobian(axis, col), "H"), 16))
            items.append(Item("nn", normal(row, col), terms))
    for col in range(COORDS):
        if col == 0:
            items.append(Item("lw", normal(0, 0), [term(a_rf(normal(0, 0)), ONE)], pivot=0))
        else:
            for row in range(col, 7):
                terms = [term(a_rf(normal(row, col)), ONE)]
                for k in range(col):
                    terms.append(term(a_rf(normal(row, k)), rf(factor(col, k), "H"), 16, True))
                items.append(Item("lw", normal(row, col), terms, pivot=col if row == col else None))
        for row in range(col + 1, 7):
            if row < COORDS:
                items.append(Item("ll", factor(row, col), [term(a_rf(normal(row, col)), recip(8))]))
            else:
                items.append(Item("ll", delta + col, [term(a_rf(normal(row, col)), recip(16))]))
    for number in range(5):
        col = 4 - number
        terms = [term(a_rf(delta + col), ONE)]
        for row in range(5, col, -1):
            terms.append(term(a_rf(factor(row, col)), rf(delta + row, "H"), 16, True))
            terms.append(term(a_rf(factor(row, col)), rf(delta + row, "L"), 24, True))
        items.append(Item("back", delta + col, terms))
    return items


def post_items():
    items = []
    for rot in range(3):
        items.append(Item("square", THETA_SQUARE + rot, [term(a_rf(THETA + rot), rf(THETA + rot, "H"), 16),
                                                         term(a_rf(THETA + rot), rf(THETA + rot, "L"), 24)]))
    for pair in range(PAIRS):
        for half in range(2):
            terms = [term(a_cal(CAL_SPOT + pair, half), ONE)]
            for coord in range(2):
                gain = a_cal(CAL_P + 2 * pair + coord, half)
                terms.append(term(gain, seq("predict_high", coord), 8))
                terms.append(term(gain, seq("predict_low8", coord), 24))
            items.append(Item("spot", SPOT_RAW + 2 * pair + half, terms))
    return items


def model_items():
    items = []
    for pair in range(PAIRS):
        for half in range(2):
            terms = []
            for coord in range(COORDS):
                gain = a_cal(gain_word(pair, coord), half)
                terms.append(term(gain, seq("high", coord), 0))
                terms.append(term(gain, seq("low", coord), 24))
            for rot in range(3):
                cosine = a_cal(CAL_C + 3 * pair + rot, half)
                terms.append(term(cosine, rf(THETA_SQUARE + rot, "H"), 16))
                terms.append(term(cosine, rf(THETA_SQUARE + rot, "L"), 24))
            items.append(Item("model", None, terms, write=False, capture=2 * pair + half))
    return items


INDEX_ITEMS = index_items()
ITERATION_ITEMS = (iteration_items(False), iteration_items(True))
POST_ITEMS = post_items()
MODEL_ITEMS = model_items()


def split_high(value):
    """Upper piece of a 48-bit value: value = high * 2^24 + sext(value[23:0])."""
    return sat((value >> 24) + ((value >> 23) & 1), 24)


class Solver:
    """The solver as the host sees it: one call of sample() per accepted frame."""

    def __init__(self, cal_words, profiles, lanes=3):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES is 2 to 4")
        self.cal = cal_words
        self.profiles = profiles
        self.lanes = lanes
        self.rf = [0] * 96
        self.spots = [0] * AXES
        self.lookups = []
        self.reset()

    # Host view
    def reset(self):
        self.solution = [0] * COORDS
        self.previous = [0] * COORDS
        self.model = [0] * AXES
        self.history = 0
        self.enabled = False
        self.started = False
        self.first = False

    def set_enable(self, enabled):
        self.enabled = bool(enabled)
        if not self.enabled:
            self.started = False

    def sample(self, lengths):
        if len(lengths) != 9:
            raise ValueError("a sample has nine lengths")
        if not self.enabled:
            return None
        self.lookups = []
        if not self.started:
            self.started = True
            self.first = True
            self.history = 0
            self._post()
        result = self._solve([signed(length, 40) for length in lengths])
        self._post()
        return result

    # Datapath
    def _cal_half(self, address, half):
        return signed(self.cal[address] >> (32 * half), 32)

    def _seq_piece(self, piece, index):
        if piece == "theta":
            return sat(self.solution[3 + index] >> 8, 24)
        if piece == "theta2":
            return sat(self.solution[3 + index] >> 7, 24)
        if piece == "high":
            return split_high(self.solution[index])
        if piece == "low":
            return signed(self.solution[index], 24)
        predicted = self.solution[index]
        if self.history >= 2:
            predicted = signed(2 * predicted - self.previous[index], 48)
        if piece == "predict_high":
            return split_high(predicted)
        return signed(predicted, 24) >> 8

    def _run(self, items):
        for item in items:
            acc = 0
            for number, (a, b, shift, negate) in enumerate(item.terms):
                if a[0] == "rf":
                    a_value = signed(self.rf[a[1]], 32)
                else:
                    a_value = self._cal_half(a[1], a[2])
                if b[0] == "one":
                    b_value = 1
                elif b[0] == "rf":
                    b_value = B_MODES[b[2]](signed(self.rf[b[1]], 32))
                elif b[0] == "recip":
                    b_value = self.recip[0]
                    shift = b[1] + 8 * self.recip[1]
                else:
                    b_value = self._seq_piece(b[1], b[2])
                acc = accumulate(acc, product(a_value, b_value, shift, negate), number == 0)
            if item.write:
                self.rf[item.dest] = word(sat(acc, 32))
            if item.pivot is not None:
                self.recip = reciprocal(sat(acc, 32), self.threshold)
                self.flags[item.pivot] = self.recip[2]
            if item.capture is not None:
                value = sat(acc, 48)
                self.model[item.capture] = value
                self.rf[MODEL_WORDS + 2 * item.capture] = value & MASK32
                self.rf[MODEL_WORDS + 2 * item.capture + 1] = word(value >> 32)

    def _solve(self, lengths):
        rf = self.rf
        rf[E8] = word(sat(lengths[8] << 4, 32))
        for axis in range(AXES):
            model = (signed(rf[MODEL_WORDS + 2 * axis + 1], 16) << 32) | rf[MODEL_WORDS + 2 * axis]
            rf[residual(axis)] = word(sat((lengths[axis] << 4) - model, 32))
            rf[length_high(axis)] = word(lengths[axis] >> 8)
        for coord in range(COORDS):
            rf[DELTA1 + coord] = 0
        self.threshold = signed(self.cal[CAL_THRESHOLD], 32)
        self._run(INDEX_ITEMS)
        all_flags = 0
        for second in (False, True):
            self.flags = [0] * COORDS
            self._run(ITERATION_ITEMS[second])
            all_flags |= sum(flag << pivot for pivot, flag in enumerate(self.flags))
        flags = sum(flag << pivot for pivot, flag in enumerate(self.flags))
        valid = all_flags == 0
        pose = []
        for coord in range(COORDS):
            step = signed(rf[DELTA1 + coord], 32) + signed(rf[DELTA2 + coord], 32)
            pose.append(signed(self.solution[coord] + step, 48))
        status = flags | (int(valid) << 8) | (int(self.first) << 9)
        self.first = False
        if valid:
            self.previous = self.solution
            self.solution = pose
            self.history = min(self.history + 1, 2)
        return [(value >> 4) & MASK32 for value in pose], status

    def _post(self):
        for rot in range(3):
            self.rf[THETA + rot] = word(sat(self.solution[3 + rot], 32))
        self._run(POST_ITEMS)
        for axis in range(AXES):
            self.spots[axis] = min(max(signed(self.rf[SPOT_RAW + axis], 32), 0), SPOT_MAX)
        self._run(MODEL_ITEMS)
        for axis in range(AXES):
            h_word, g_word = map_interp.lookup(self.profiles[axis], self.spots[axis])
            self.rf[height(axis)] = h_word
            self.rf[tangent(axis)] = g_word
        self.lookups.append((list(self.spots), self.rf[17:25], self.rf[25:33]))


# Calibration and stimulus
U_PER_COUNT = 16
R_PER_RAD = 2.0 ** 32


def _fixed(value, fraction_bits, what, bits=32):
    result = int(round(value * 2.0 ** fraction_bits))
    if not -(1 << (bits - 1)) <= result < (1 << (bits - 1)):
        raise ValueError("%s = %g does not fit its calibration format" % (what, value))
    return result


def _pair(words, address, axis, value):
    words[address] |= (value & MASK32) << (32 * (axis % 2))


def make_cal(geometry, profiles=None):
    """The 64 calibration words (ints) of a stage geometry given in counts, points and radians.

    Keys: gain (8x6: counts per count, counts per radian), cosine (8x3: counts per square radian of rx, ry, rz),
    spot_gain (8x2: points per count of x and y), spot_arm (8: points per radian of rz), spot (8: points at the zero
    pose), dead (8: optical length in counts at the zero pose and reference index), tracker (counts), threshold
    (smallest pivot accepted, normal-matrix units). With profiles, each axis's height at its zero-pose spot is
    stored as the home height; without them it is zero.
    """
    words = [0] * 64
    for axis in range(AXES):
        pair = axis // 2
        for coord in range(COORDS):
            gain = geometry["gain"][axis][coord]
            if coord >= 3:
                gain = gain * U_PER_COUNT / R_PER_RAD
            _pair(words, gain_word(pair, coord), axis, _fixed(gain, 24, "gain"))
        for rot in range(3):
            cosine = geometry["cosine"][axis][rot] * U_PER_COUNT / R_PER_RAD ** 2
            _pair(words, CAL_C + 3 * pair + rot, axis, _fixed(cosine, 48, "cosine"))
        for coord in range(2):
            gain = geometry["spot_gain"][axis][coord] * 65536.0 / U_PER_COUNT
            _pair(words, CAL_P + 2 * pair + coord, axis, _fixed(gain, 32, "spot gain"))
        arm = geometry["spot_arm"][axis] * 65536.0 / R_PER_RAD
        _pair(words, CAL_ARM + pair, axis, _fixed(arm, 32, "spot arm"))
        _pair(words, CAL_SPOT + pair, axis, _fixed(geometry["spot"][axis], 16, "spot"))
        _pair(words, CAL_DEAD + pair, axis, _fixed(geometry["dead"][axis] / 256.0, 0, "dead path"))
        home = 0
        if profiles is not None:
            spot = _fixed(geometry["spot"][axis], 16, "spot")
            home = signed(map_interp.lookup(profiles[axis], min(max(spot, 0), SPOT_MAX))[0], 32)
        _pair(words, CAL_HOME + pair, axis, home)
    tracker = geometry["tracker"] * U_PER_COUNT
    words[CAL_INDEX] = (_fixed(2.0 ** 60 / tracker, 0, "tracker") & MASK32) | \
                       ((_fixed(2.0 ** 56 / tracker, 0, "tracker") & MASK32) << 32)
    words[CAL_THRESHOLD] = _fixed(geometry["threshold"], 16, "threshold") & MASK32
    return words


def decode_cal(words):
    """The geometry that a set of calibration words holds exactly, with each home height in u."""
    def half(address, axis):
        return signed(words[address] >> (32 * (axis % 2)), 32)

    geometry = {"gain": [], "cosine": [], "spot_gain": [], "spot_arm": [], "spot": [], "dead": [], "home": []}
    for axis in range(AXES):
        pair = axis // 2
        gain = []
        for coord in range(COORDS):
            value = half(gain_word(pair, coord), axis) / 2.0 ** 24
            if coord >= 3:
                value = value * R_PER_RAD / U_PER_COUNT
            gain.append(value)
        geometry["gain"].append(gain)
        geometry["cosine"].append([half(CAL_C + 3 * pair + rot, axis) / 2.0 ** 48 * R_PER_RAD ** 2 / U_PER_COUNT
                                   for rot in range(3)])
        geometry["spot_gain"].append([half(CAL_P + 2 * pair + coord, axis) / 2.0 ** 32 * U_PER_COUNT / 65536.0
                                      for coord in range(2)])
        geometry["spot_arm"].append(half(CAL_ARM + pair, axis) / 2.0 ** 32 * R_PER_RAD / 65536.0)
        geometry["spot"].append(half(CAL_SPOT + pair, axis) / 65536.0)
        geometry["dead"].append(half(CAL_DEAD + pair, axis) * 256.0)
        geometry["home"].append(half(CAL_HOME + pair, axis))
    geometry["tracker"] = 2.0 ** 60 / signed(words[CAL_INDEX], 32) / U_PER_COUNT
    geometry["threshold"] = signed(words[CAL_THRESHOLD], 32) / 65536.0
    return geometry


def profile_height(profile_words, position):
    """Cubic Hermite height in u of a profile at a point position (float), clamped like the map unit."""
    position = min(max(position, 0.0), 510.0 + 65535.0 / 65536.0)
    index = int(math.floor(position))
    t = position - index
    height0, slope0 = signed(profile_words[index] >> 16, 16), signed(profile_words[index], 16)
    height1, slope1 = signed(profile_words[index + 1] >> 16, 16), signed(profile_words[index + 1], 16)
    h00 = 2 * t ** 3 - 3 * t ** 2 + 1
    h10 = t ** 3 - 2 * t ** 2 + t
    h01 = -2 * t ** 3 + 3 * t ** 2
    h11 = t ** 3 - t ** 2
    return h00 * height0 + h10 * slope0 + h01 * height1 + h11 * slope1


def truth(geometry, profiles, pose, index=1.0):
    """Ideal unwrapped lengths (counts, floats) of the nine axes for a pose and an air index.

    pose is (x, y, z) in counts and (rx, ry, rz) in radians. index is the air index relative to its value at the
    receiver's first frame, which is taken at the zero pose. The geometry is best taken from decode_cal, so that it
    holds the values that the chip holds. Axis 8 is the tracker.
    """
    lengths = []
    for axis in range(AXES):
        path = sum(geometry["gain"][axis][coord] * pose[coord] for coord in range(COORDS))
        path += sum(geometry["cosine"][axis][rot] * pose[3 + rot] ** 2 for rot in range(3))
        position = (geometry["spot"][axis] + geometry["spot_gain"][axis][0] * pose[0]
                    + geometry["spot_gain"][axis][1] * pose[1] + geometry["spot_arm"][axis] * pose[5])
        home = geometry.get("home", [0] * AXES)[axis]
        path += (profile_height(profiles[axis], position) - home) / U_PER_COUNT
        dead = geometry["dead"][axis]
        lengths.append((dead + path) * index - dead)
    lengths.append(geometry["tracker"] * (index - 1.0))
    return lengths


def phase_words(lengths, offsets=None):
    """The nine 32-bit phase words of a frame whose unwrapped lengths (counts) are given; offsets are the phases of
    the receiver's first frame."""
    offsets = offsets or [0] * 9
    return [(int(round(length)) + offset) & MASK32 for length, offset in zip(lengths, offsets)]


def pose_words(pose):
    """Output words that an exact solver would send for a float pose (counts, radians)."""
    words = []
    for coord in range(COORDS):
        scale = 1.0 if coord < 3 else 2.0 ** 28
        words.append(int(math.floor(pose[coord] * scale)) & MASK32)
    return words


def example_geometry(seed=1, count_nm=0.155):
    """A plausible stage: two x and two y axes on side mirrors, four z axes, all with small alignment errors."""
    rng = random.Random(seed)
    per_metre = 1e9 / count_nm
    pitch = 0.45 / 512 * per_metre
    gain, cosine, spot_gain, spot_arm, spot, dead = [], [], [], [], [], []
    layout = [("x", 0.09, 0.01), ("x", -0.11, -0.02), ("y", 0.10, 0.015), ("y", -0.08, -0.01),
              ("z", 0.14, 0.13), ("z", -0.13, 0.12), ("z", 0.12, -0.14), ("z", -0.15, -0.11)]
    for kind, first, second in layout:
        def jitter(value, size=0.01):
            return value * (1 + rng.uniform(-size, size))
        if kind == "x":
            row = [jitter(2.0), rng.uniform(-2e-3, 2e-3), rng.uniform(-2e-3, 2e-3),
                   0.0, jitter(2 * second) * per_metre, jitter(-2 * first) * per_metre]
            cos = [0.0, 0.4, 0.4]
            along = [0.0, -1.0 / pitch]
        elif kind == "y":
            row = [rng.uniform(-2e-3, 2e-3), jitter(2.0), rng.uniform(-2e-3, 2e-3),
                   jitter(-2 * second) * per_metre, 0.0, jitter(2 * first) * per_metre]
            cos = [0.4, 0.0, 0.4]
            along = [1.0 / pitch, 0.0]
        else:
            row = [rng.uniform(-2e-3, 2e-3), rng.uniform(-2e-3, 2e-3), jitter(2.0),
                   jitter(2 * second) * per_metre, jitter(-2 * first) * per_metre, 0.0]
            cos = [0.3, 0.3, 0.0]
            along = [1.0 / pitch, 0.0]
        gain.append(row)
        path = rng.uniform(0.3, 0.9) * per_metre
        cosine.append([c * path for c in cos])
        spot_gain.append(along)
        spot_arm.append(rng.uniform(-0.15, 0.15) * per_metre / pitch)
        spot.append(rng.uniform(200.0, 310.0))
        dead.append(path)
    return {"gain": gain, "cosine": cosine, "spot_gain": spot_gain, "spot_arm": spot_arm, "spot": spot,
            "dead": dead, "tracker": rng.uniform(0.25, 0.5) * per_metre, "threshold": 1.0 / 16}


def example_profiles(seed=1, amplitude=3000):
    """Eight smooth mirror profiles: heights in u from a few sine terms, slopes from their derivative."""
    rng = random.Random(seed)
    profiles = []
    for _ in range(AXES):
        terms = [(rng.uniform(-1, 1) * amplitude / (k + 1), rng.uniform(0, 6.283), k + 1) for k in range(5)]
        words = []
        for point in range(512):
            angle = 2 * math.pi * point / 512
            value = sum(a * math.sin(n * angle + phase) for a, phase, n in terms)
            slope = sum(a * n * 2 * math.pi / 512 * math.cos(n * angle + phase) for a, phase, n in terms)
            value = int(round(max(min(value, 32767), -32768)))
            slope = int(round(max(min(slope, 32767), -32768)))
            words.append(((value & 0xFFFF) << 16) | (slope & 0xFFFF))
        profiles.append(words)
    return profiles
