"""Stage trajectories for the chip testbench"""

import math
import random

from spc import solver

MASK32 = 0xFFFFFFFF


def rough_profiles(seed, amplitudes=(12000, 10000, 8000)):
    """Mirror profiles with short waves, so that tangents reach 10^4 u per point."""
    rng = random.Random(seed + 1000)
    profiles = []
    for _ in range(8):
        terms = [(rng.choice((-1, 1)) * amplitude, rng.uniform(0, 2 * math.pi), rng.randint(17, 70))
                 for amplitude in amplitudes]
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


class Stage:
    """An example stage geometry, its profiles and calibration, and a pose that the runs move frame by frame.

    Phases are the float truth of the model's geometry, rounded, on top of a random phase offset per axis. The
    receiver's first frame after a reset is taken at the zero pose, as the truth function assumes.
    """

    def __init__(self, seed=1, spots=None, spot_scale=1.0, rough=False, misalignment=1.0, reverse_rx=False):
        self.rng = random.Random(seed)
        self.geometry = solver.example_geometry(seed)
        if spots is not None:
            self.geometry["spot"] = list(spots)
        for axis in range(8):
            self.geometry["spot_gain"][axis] = [gain * spot_scale for gain in self.geometry["spot_gain"][axis]]
        # Scale the small cross gains of the translations, and reverse rx where asked
        for row in self.geometry["gain"]:
            for coord in range(3):
                if abs(row[coord]) < 0.1:
                    row[coord] *= misalignment
            if reverse_rx:
                row[3] = -row[3]
        self.profiles = rough_profiles(seed) if rough else solver.example_profiles(seed)
        self.home_offsets = [0] * 8
        self.calibrate()
        self.offsets = [self.rng.getrandbits(32) for _ in range(9)]
        self.pose = [0.0] * 6
        self.index = 1.0
        self.velocity = [0.0] * 6
        self.index_rate = 0.0
        self.wobble = 0.0
        self.count = 0
        self.points = None

    def calibrate(self):
        """Write the calibration words of the geometry, and take back the values that they hold exactly.

        A home offset moves an axis's home height away from the profile's height at the home spot, in u.
        """
        self.cal = solver.make_cal(self.geometry, self.profiles)
        for axis, offset in enumerate(self.home_offsets):
            address = solver.CAL_HOME + axis // 2
            shift = 32 * (axis % 2)
            home = solver.signed(self.cal[address] >> shift, 32) + offset
            self.cal[address] = self.cal[address] & ~(MASK32 << shift) | (home & MASK32) << shift
        self.exact = solver.decode_cal(self.cal)

    def lengths(self):
        return solver.truth(self.exact, self.profiles, self.pose, self.index)

    def phases(self):
        return [(offset + int(round(length))) & MASK32 for offset, length in zip(self.offsets, self.lengths())]

    def next_phases(self):
        """Phases at the current pose, then one frame of motion."""
        phases = self.phases()
        self.advance()
        return phases

    def advance(self):
        self.count += 1
        for coord in range(6):
            self.pose[coord] += self.velocity[coord]
        if self.wobble:
            self.pose[3] = 2e-6 * math.sin(0.7 * self.count)
            self.pose[4] = 1.5e-6 * math.sin(0.45 * self.count + 1.0)
        self.index += self.index_rate

    def move(self, velocity=None, index_rate=None, wobble=None):
        if velocity is not None:
            self.velocity = list(velocity) + [0.0] * (6 - len(velocity))
        if index_rate is not None:
            self.index_rate = index_rate
        if wobble is not None:
            self.wobble = wobble

    def restart(self):
        """Bring the stage home, keeping the phase offsets, for a receiver that starts over."""
        self.pose = [0.0] * 6
        self.index = 1.0

    def wrap_soon(self, axes, margin):
        """Set the phase offsets so that each listed axis reaches the 32-bit wrap after about margin counts."""
        lengths = self.lengths()
        for axis in axes:
            self.offsets[axis] = (-int(round(lengths[axis])) - margin) & MASK32
