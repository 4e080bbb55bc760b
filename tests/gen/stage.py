"""Stage trajectories for the chip testbench"""

import math
import random

from spc import solver

MASK32 = 0xFFFFFFFF


class Stage:
    """An example stage geometry, its profiles and calibration, and a pose that the runs move frame by frame.

    Phases are the float truth of the model's geometry, rounded, on top of a random phase offset per axis. The
    receiver's first frame after a reset is taken at the zero pose, as the truth function assumes.
    """

    def __init__(self, seed=1, spots=None, spot_scale=1.0):
        self.rng = random.Random(seed)
        self.geometry = solver.example_geometry(seed)
        if spots is not None:
            self.geometry["spot"] = list(spots)
        for axis in range(8):
            self.geometry["spot_gain"][axis] = [gain * spot_scale for gain in self.geometry["spot_gain"][axis]]
        self.profiles = solver.example_profiles(seed)
        self.cal = solver.make_cal(self.geometry, self.profiles)
        self.exact = solver.decode_cal(self.cal)
        self.offsets = [self.rng.getrandbits(32) for _ in range(9)]
        self.pose = [0.0] * 6
        self.index = 1.0
        self.velocity = [0.0] * 6
        self.index_rate = 0.0
        self.wobble = 0.0
        self.count = 0
        self.points = None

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
