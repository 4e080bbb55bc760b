#!/usr/bin/env python3
"""Solver model self-test against the float stage model"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from spc import solver as sm  # noqa: E402
from spc.fixed import signed, reciprocal_quotient  # noqa: E402

# Tolerances against the float truth; the lengths are whole counts, so about 0.5 count is noise
TRANSLATION_COUNTS = 1.0
ROTATION_RAD = 1.5e-9
STILL_COUNTS = 1.0

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("PASS %s %s" % (name, detail))
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail))


def solution_float(solver):
    return [solver.solution[j] / 16.0 if j < 3 else solver.solution[j] / 2.0 ** 32 for j in range(6)]


def errors(solver, pose):
    return [abs(a - b) for a, b in zip(solution_float(solver), pose)]


def within(err):
    return max(err[:3]) <= TRANSLATION_COUNTS and max(err[3:]) <= ROTATION_RAD


def describe(err):
    return "worst %.3f counts, %.2e rad" % (max(err[:3]), max(err[3:]))


class Stage:
    def __init__(self, seed):
        self.geometry_in = sm.example_geometry(seed)
        self.profiles = sm.example_profiles(seed)
        self.cal = sm.make_cal(self.geometry_in, self.profiles)
        self.geometry = sm.decode_cal(self.cal)
        self.solver = sm.Solver(self.cal, self.profiles)

    def lengths(self, pose, index=1.0):
        return [int(round(value)) for value in sm.truth(self.geometry, self.profiles, pose, index)]


def approach(stage, pose, samples=60):
    """Move the stage from home to a pose in a smooth ramp, one sample at a time."""
    for n in range(1, samples + 1):
        share = 0.5 - 0.5 * math.cos(math.pi * n / samples)
        stage.solver.sample(stage.lengths([value * share for value in pose]))


def moving(t, speed=1.0, offset=(0, 0, 0, 0, 0, 0)):
    return (offset[0] + speed * 2.0e8 * math.sin(2 * math.pi * 5 * t),
            offset[1] + speed * 1.5e8 * math.sin(2 * math.pi * 3 * t + 0.5),
            offset[2] + 4e5 * math.sin(2 * math.pi * 7 * t),
            offset[3] + 60e-6 * math.sin(2 * math.pi * 2 * t),
            offset[4] - 45e-6 * math.sin(2 * math.pi * 4 * t),
            offset[5] + 250e-6 * math.sin(2 * math.pi * 1 * t + 0.3))


def test_tracking():
    print("-- moving stage, three geometries")
    for seed in (1, 2, 3):
        stage = Stage(seed)
        stage.solver.set_enable(True)
        worst = [0.0] * 6
        for n in range(300):
            pose = moving(n * 1e-5)
            stage.solver.sample(stage.lengths(pose))
            if n >= 5:
                worst = [max(w, e) for w, e in zip(worst, errors(stage.solver, pose))]
        check("tracking seed %d" % seed, within(worst), describe(worst))


def test_first_after_enable():
    print("-- disabled solver, first solutions after enable")
    stage = Stage(4)
    pose = moving(0.0)
    check("disabled gives nothing", stage.solver.sample(stage.lengths(pose)) is None)
    stage.solver.set_enable(True)
    _, status = stage.solver.sample(stage.lengths(pose))
    check("first solution flagged", status & 0x200 != 0, "status %03x" % status)
    _, status = stage.solver.sample(stage.lengths(moving(1e-5)))
    check("second solution not flagged", status & 0x200 == 0, "status %03x" % status)
    for n in range(2, 8):
        stage.solver.sample(stage.lengths(moving(n * 1e-5)))
    err = errors(stage.solver, moving(7e-5))
    check("converged from far away in 8 samples", within(err), describe(err))
    stage.solver.set_enable(False)
    check("disabled again gives nothing", stage.solver.sample(stage.lengths(pose)) is None)
    stage.solver.set_enable(True)
    _, status = stage.solver.sample(stage.lengths(moving(8e-5)))
    check("re-enable flags the first solution", status & 0x300 == 0x300, "status %03x" % status)


def test_index_still():
    print("-- air index change with a still stage far from home")
    stage = Stage(5)
    stage.solver.set_enable(True)
    pose = (1.1e9, -0.9e9, 2e6, 80e-6, -60e-6, 300e-6)
    approach(stage, pose)
    start = solution_float(stage.solver)
    worst = [0.0] * 6
    for index in [1 + 1e-4 * k / 20 for k in range(21)] + [1 - 1e-4 * k / 20 for k in range(21)]:
        stage.solver.sample(stage.lengths(pose, index))
        now = solution_float(stage.solver)
        worst = [max(w, abs(a - b)) for w, a, b in zip(worst, now, start)]
    check("index -1e-4 to +1e-4 reads a still stage", max(worst[:3]) <= STILL_COUNTS and max(worst[3:]) <= ROTATION_RAD,
          describe(worst))
    first_order = [abs(1e-4 ** 2 * (stage.geometry["dead"][axis] + 2 * 1.1e9)) for axis in range(2)]
    print("   first-order index factor would be off by %.1f counts on axis 0" % first_order[0])


def test_wrap_and_travel():
    print("-- axis lengths past 2^32 counts")
    stage = Stage(6)
    stage.solver.set_enable(True)
    worst = [0.0] * 6
    longest = 0
    start = (-1.3e9, 0.4e9, 0.0, 20e-6, 10e-6, 100e-6)
    approach(stage, start)
    for n in range(200):
        x = -1.3e9 + 1.3e7 * n
        pose = (x, 0.4e9, 0.0, 20e-6, 10e-6, 100e-6)
        lengths = stage.lengths(pose)
        longest = max(longest, max(abs(v) for v in lengths[:8]))
        stage.solver.sample(lengths)
        if n >= 5:
            worst = [max(w, e) for w, e in zip(worst, errors(stage.solver, pose))]
    check("long travel tracked", within(worst) and longest > 2 ** 31, describe(worst) + ", longest %.3g" % longest)
    far = (2.25e9, 0.0, 0.0, 0.0, 0.0, 0.0)
    approach(stage, far, 200)
    lengths = stage.lengths(far)
    stage.solver.sample(lengths)
    err = errors(stage.solver, far)
    check("axis past 2^32 counts", max(abs(v) for v in lengths[:8]) > 2 ** 32 and within(err),
          describe(err) + ", longest %.3g" % max(abs(v) for v in lengths[:8]))


def test_rejected_frames():
    print("-- lost frames leave no lasting error")
    stage = Stage(7)
    stage.solver.set_enable(True)
    worst = [0.0] * 6
    for n in range(120):
        if 40 <= n < 44 or n == 70:
            continue
        pose = moving(n * 1e-5)
        stage.solver.sample(stage.lengths(pose))
        if n >= 50:
            worst = [max(w, e) for w, e in zip(worst, errors(stage.solver, pose))]
    check("after lost frames", within(worst), describe(worst))


def test_invalid_not_committed():
    print("-- invalid solution is sent and not committed")
    stage = Stage(8)
    stage.solver.set_enable(True)
    for n in range(10):
        stage.solver.sample(stage.lengths(moving(n * 1e-5)))
    before = list(stage.solver.solution)
    history = (list(stage.solver.previous), list(stage.solver.model))
    saved = stage.cal[sm.CAL_THRESHOLD]
    stage.cal[sm.CAL_THRESHOLD] = 1 << 30
    words, status = stage.solver.sample(stage.lengths(moving(10e-5)))
    stage.cal[sm.CAL_THRESHOLD] = saved
    check("status invalid with pivot flags", status & 0x100 == 0 and status & 0x3F == 0x3F, "status %03x" % status)
    check("solution registers kept", stage.solver.solution == before)
    check("history and modelled lengths kept", (stage.solver.previous, stage.solver.model) == history)
    worst = [0.0] * 6
    for n in range(11, 40):
        stage.solver.sample(stage.lengths(moving(n * 1e-5)))
        worst = [max(w, e) for w, e in zip(worst, errors(stage.solver, moving(n * 1e-5)))]
    check("next samples from the last valid pose", within(worst), describe(worst))


def test_singular():
    print("-- singular geometry")
    geometry = sm.example_geometry(9)
    for axis in range(4, 8):
        geometry["gain"][axis] = list(geometry["gain"][4])
    profiles = sm.example_profiles(9)
    cal = sm.make_cal(geometry, profiles)
    solver = sm.Solver(cal, profiles)
    solver.set_enable(True)
    statuses = [solver.sample([0] * 9)[1] for _ in range(3)]
    check("singular geometry is never valid", all(s & 0x100 == 0 and s & 0x3F for s in statuses),
          "statuses " + " ".join("%03x" % s for s in statuses))
    check("nothing committed", solver.solution == [0] * 6)


def test_spot_clamp():
    print("-- spot beyond the profile end")
    stage = Stage(10)
    stage.solver.set_enable(True)
    far = (0.0, 2.0e9, 0.0, 0.0, 0.0, 0.0)
    approach(stage, far, 100)
    spots = stage.solver.spots
    check("spots clamped to 0..510", all(0 <= s <= sm.SPOT_MAX for s in spots) and
          any(s in (0, sm.SPOT_MAX) for s in spots), " ".join("%x" % s for s in spots))


def test_reciprocal():
    print("-- reciprocal quotient")
    rng = random.Random(1)
    wrong = 0
    mantissas = [1 << 23, (1 << 24) - 1] + [rng.randrange(1 << 23, 1 << 24) for _ in range(100000)]
    for mantissa in mantissas:
        if abs(reciprocal_quotient(mantissa) - min((1 << 47) // mantissa, (1 << 24) - 1)) > 1:
            wrong += 1
    check("2^47/m within one of the floor on %d mantissas" % len(mantissas), wrong == 0, "%d wrong" % wrong)


def test_reciprocal_all():
    print("-- reciprocal quotient, every mantissa")
    import numpy as np
    from spc.fixed import RECIP_TABLE
    one = np.uint64(1)
    mantissa = np.arange(1 << 23, 1 << 24, dtype=np.uint64)
    seed = np.array(RECIP_TABLE, dtype=np.uint64)[(mantissa >> np.uint64(17)) & np.uint64(63)]
    p0 = (mantissa * seed) >> np.uint64(17)
    x1 = (seed * (~p0 & np.uint64(0x1FFFF))) >> np.uint64(9)
    p1 = (mantissa * x1) >> np.uint64(16)
    x2 = (x1 * (~p1 & np.uint64(0x1FFFFFF))) >> np.uint64(16)
    quotient = np.minimum((x2 + one) >> one, np.uint64((1 << 24) - 1)).astype(np.int64)
    exact = np.minimum((one << np.uint64(47)) // mantissa, np.uint64((1 << 24) - 1)).astype(np.int64)
    error = quotient - exact
    samples = [int(m) for m in mantissa[::99991]]
    same = all(reciprocal_quotient(m) == int(quotient[m - (1 << 23)]) for m in samples)
    check("2^23 mantissas within one of the floor", int(abs(error).max()) <= 1 and same,
          "error %d to %d, %.1f%% exact" % (error.min(), error.max(), 100.0 * np.mean(error == 0)))


def test_lanes_independent():
    print("-- lane count does not change results")
    outputs = []
    for lanes in (2, 3, 4):
        stage = Stage(11)
        stage.solver = sm.Solver(stage.cal, stage.profiles, lanes=lanes)
        stage.solver.set_enable(True)
        outputs.append([stage.solver.sample(stage.lengths(moving(n * 1e-5))) for n in range(5)])
    check("LANES 2, 3 and 4 agree", outputs[0] == outputs[1] == outputs[2])


if __name__ == "__main__":
    for test in (test_reciprocal, test_reciprocal_all, test_tracking, test_first_after_enable, test_index_still, test_wrap_and_travel,
                 test_rejected_frames, test_invalid_not_committed, test_singular, test_spot_clamp,
                 test_lanes_independent):
        test()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)
