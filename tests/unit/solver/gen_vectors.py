#!/usr/bin/env python3
"""Solver unit-bench scripts from the reference model"""

import argparse
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from spc import solver as sm  # noqa: E402

MASK40 = (1 << 40) - 1


# Script lines for solver_tb.sv, fields in hex:
#   C addr data    host write of a calibration word      R addr data    host read, checked
#   E flag         solve_en                              F l0 .. l8     frame of nine 40-bit lengths
#   S p0 .. p5 st  expected solution, in order           M s0..s7 h0..h7 g0..g7   expected lookup, in order
#   W cycles       wait                                  I              wait until the solver and map are idle
#   X              solver reset pulse                    Q text         progress mark
#   L              measure the latency of the next frame
#   T              mark: the last accepted frame's cycle is the reference of A and N
#   A cycles       wait until that many cycles after the mark
#   N cycles count quiet window: wait until the expected solutions and lookups have come, then until that many
#                  cycles after the mark no solution and no lookup start, and exactly count solutions since the mark
#   G              mark: wait for the sequencer's next load start, which becomes the reference of A and N
#   O count        overrun pulses since the start, checked
class Script:
    def __init__(self, name, geometry, profiles):
        self.name = name
        self.profiles = profiles
        self.cal = sm.make_cal(geometry, profiles)
        self.geometry = sm.decode_cal(self.cal)
        self.live = [0] * 64
        self.model = sm.Solver(self.live, profiles)
        self.enabled = False
        self.lines = []
        self.solutions = 0

    def emit(self, *fields):
        self.lines.append(" ".join(str(f) for f in fields))

    def load_cal(self, check=(0, 23, 56, 57)):
        for address, value in enumerate(self.cal):
            self.write(address, value)
        for address in check:
            self.emit("R", "%x" % address, "%016x" % self.live[address])

    def write(self, address, value):
        self.live[address] = value
        self.emit("C", "%x" % address, "%016x" % value)

    def read(self, address):
        self.emit("R", "%x" % address, "%016x" % self.live[address])

    def enable(self, flag):
        self.enabled = flag
        self.model.set_enable(flag)
        self.emit("E", int(flag))

    def reset(self):
        self.model.reset()
        self.model.set_enable(self.enabled)
        self.emit("X")

    def lengths(self, pose, index=1.0):
        return [int(round(v)) for v in sm.truth(self.geometry, self.profiles, pose, index)]

    def frame(self, lengths, solved=True, measure=False, then="I", post=True):
        if measure:
            self.emit("L")
        self.emit("F", *("%010x" % (value & MASK40) for value in lengths))
        if solved and self.enabled:
            result = self.model.sample(lengths)
            # With solve_en cleared during the solution the lookup after it is left out
            lookups = self.model.lookups if post else self.model.lookups[:-1]
            for spots, heights, tangents in lookups:
                self.emit("M", *(["%08x" % s for s in spots] + ["%08x" % h for h in heights] +
                                 ["%08x" % g for g in tangents]))
            words, status = result
            self.emit("S", *(["%08x" % w for w in words] + ["%03x" % status]))
            self.solutions += 1
        if then == "I":
            self.emit("I")
        elif then:
            self.emit("W", "%x" % then)

    def mark(self):
        self.emit("T")

    def at(self, cycles):
        self.emit("A", "%x" % cycles)

    def quiet(self, cycles, count):
        self.emit("N", "%x" % cycles, "%x" % count)

    def mark_load(self):
        self.emit("G")

    def overruns(self, count):
        self.emit("O", "%x" % count)

    def save(self, folder):
        path = os.path.join(folder, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


def moving(t, speed=1.0):
    return (speed * 2.0e8 * math.sin(2 * math.pi * 5 * t), speed * 1.5e8 * math.sin(2 * math.pi * 3 * t + 0.5),
            4e5 * math.sin(2 * math.pi * 7 * t), 60e-6 * math.sin(2 * math.pi * 2 * t),
            -45e-6 * math.sin(2 * math.pi * 4 * t), 250e-6 * math.sin(2 * math.pi * 1 * t + 0.3))


def approach(script, pose, samples, then="I"):
    for n in range(1, samples + 1):
        share = 0.5 - 0.5 * math.cos(math.pi * n / samples)
        script.frame(script.lengths([value * share for value in pose]), then=then)


def basic(seed=1):
    script = Script("basic", sm.example_geometry(seed), sm.example_profiles(seed))
    script.emit("Q", "load")
    script.load_cal()
    script.emit("Q", "disabled")
    script.frame(script.lengths(moving(0.0)), then=200)
    script.enable(True)
    script.emit("Q", "idle-spaced")
    for n in range(1, 25):
        script.frame(script.lengths(moving(n * 1e-5)), measure=True)
    script.emit("Q", "sustained at 1150 cycles")
    for n in range(25, 60):
        script.frame(script.lengths(moving(n * 1e-5)), then=1150)
    script.emit("I")
    return script


def random_motion(seed):
    rng = random.Random(seed)
    script = Script("random%d" % seed, sm.example_geometry(100 + seed), sm.example_profiles(100 + seed))
    script.load_cal(check=())
    script.enable(True)
    pose = [0.0] * 6
    velocity = [0.0] * 6
    scale = [3e4, 3e4, 3e3, 3e-8, 3e-8, 1e-7]
    for n in range(30):
        for j in range(6):
            velocity[j] = 0.9 * velocity[j] + rng.gauss(0, scale[j])
            pose[j] += velocity[j]
        script.frame(script.lengths(pose, 1.0 + rng.uniform(-3e-7, 3e-7) * n), then=rng.choice(["I", 1150, 1300]))
    script.emit("I")
    return script


def index_still():
    script = Script("index", sm.example_geometry(5), sm.example_profiles(5))
    script.load_cal(check=())
    script.enable(True)
    pose = (1.1e9, -0.9e9, 2e6, 80e-6, -60e-6, 300e-6)
    approach(script, pose, 40, then=1150)
    for k in list(range(0, 21, 4)) + list(range(0, -21, -4)):
        script.frame(script.lengths(pose, 1.0 + 1e-4 * k / 20))
    return script


def travel():
    script = Script("travel", sm.example_geometry(6), sm.example_profiles(6))
    script.load_cal(check=())
    script.enable(True)
    far = (2.25e9, 0.3e9, 0.0, 20e-6, 10e-6, 100e-6)
    approach(script, far, 90, then=1150)
    for n in range(6):
        script.frame(script.lengths((far[0] + 1e7 * n,) + far[1:]))
    return script


def invalid():
    script = Script("invalid", sm.example_geometry(8), sm.example_profiles(8))
    script.load_cal(check=())
    script.enable(True)
    for n in range(6):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.write(sm.CAL_THRESHOLD, 1 << 30)
    script.read(sm.CAL_THRESHOLD)
    script.frame(script.lengths(moving(6e-5)))
    script.frame(script.lengths(moving(7e-5)))
    script.write(sm.CAL_THRESHOLD, script.cal[sm.CAL_THRESHOLD])
    for n in range(8, 14):
        script.frame(script.lengths(moving(n * 1e-5)))
    return script


def singular():
    geometry = sm.example_geometry(9)
    for axis in range(4, 8):
        geometry["gain"][axis] = list(geometry["gain"][4])
    script = Script("singular", geometry, sm.example_profiles(9))
    script.load_cal(check=())
    script.enable(True)
    for n in range(4):
        script.frame(script.lengths(moving(n * 1e-5)))
    return script


def clamp():
    script = Script("clamp", sm.example_geometry(10), sm.example_profiles(10))
    script.load_cal(check=())
    script.enable(True)
    approach(script, (0.0, 2.0e9, 0.0, 0.0, 0.0, 0.0), 50, then=1150)
    approach(script, (0.0, -4.0e9, 0.0, 0.0, 0.0, 0.0), 50, then=1150)
    return script


def overrun():
    script = Script("overrun", sm.example_geometry(12), sm.example_profiles(12))
    script.load_cal(check=())
    script.enable(True)
    for n in range(4):
        script.frame(script.lengths(moving(n * 1e-5)))
    # Two frames during a solution: the first is held, then replaced
    script.frame(script.lengths(moving(4e-5)), then=150)
    script.frame(script.lengths(moving(5e-5)), solved=False, then=150)
    script.frame(script.lengths(moving(6e-5)))
    # A frame while the residuals are being loaded restarts the load
    script.frame(script.lengths(moving(7e-5)), solved=False, then=6)
    script.frame(script.lengths(moving(8e-5)))
    # A frame during the lookup is held until it ends
    script.frame(script.lengths(moving(9e-5)), then=760)
    script.frame(script.lengths(moving(10e-5)))
    for n in range(11, 15):
        script.frame(script.lengths(moving(n * 1e-5)))
    return script


def resets():
    script = Script("reset", sm.example_geometry(13), sm.example_profiles(13))
    script.load_cal(check=())
    script.enable(True)
    for n in range(5):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.frame(script.lengths(moving(5e-5)), solved=False, then=300)
    script.reset()
    script.emit("I")
    for n in range(6, 12):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.enable(False)
    script.frame(script.lengths(moving(12e-5)), then=300)
    script.enable(True)
    for n in range(13, 17):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.frame(script.lengths(moving(17e-5)), then=300, post=False)
    script.enable(False)
    script.emit("I")
    script.enable(True)
    for n in range(18, 22):
        script.frame(script.lengths(moving(n * 1e-5)))
    return script


def toggle():
    """SOLVE_EN cleared and set again during a solution that holds a frame (clk cycles from frame N's acceptance):
    0 frame N starts, 60 frame A is held, 225 SOLVE_EN falls, 285 frame B is accepted with SOLVE_EN low, 460 SOLVE_EN
    rises, then no frame until 3060. Clearing SOLVE_EN drops A, and B is never taken, so only N's solution comes,
    followed by its post-solution lookup (SOLVE_EN is high again when it ends). Nothing more starts until frame C
    after the enable, which gives a lookup from the solution registers and then the first solution (bit 9)."""
    script = Script("toggle", sm.example_geometry(15), sm.example_profiles(15))
    script.load_cal(check=())
    script.enable(True)
    for n in range(4):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.emit("Q", "frame N, held A, SOLVE_EN low, B while low, SOLVE_EN high")
    solutions = script.solutions
    script.frame(script.lengths(moving(4e-5)), then=None)
    assert script.solutions == solutions + 1
    status = int(script.lines[-1].split()[-1], 16)
    assert status & 0x300 == 0x100, "frame N must give a valid solution that is not a first one"
    script.mark()
    script.at(60)
    script.frame(script.lengths(moving(5e-5)), solved=False, then=None)
    script.at(225)
    script.enable(False)
    script.at(285)
    script.frame(script.lengths(moving(6e-5)), then=None)
    script.at(460)
    script.enable(True)
    script.quiet(460 + 2600, 1)
    script.emit("Q", "frame C after the enable")
    script.frame(script.lengths(moving(7e-5)))
    status = int(script.lines[-2].split()[-1], 16)
    assert status & 0x300 == 0x300, "frame C must give a valid first solution"
    for n in range(8, 10):
        script.frame(script.lengths(moving(n * 1e-5)))
    return script


def loadstop():
    """SOLVE_EN cleared inside the load of a held frame, and a frame accepted before that load ends (clk cycles from
    frame P's acceptance, L the start of frame N's load): 0 frame P starts, 60 frame N is held, L N's load starts once
    P's lookup ends, L + 10 SOLVE_EN falls, L + 16 frame B is accepted with SOLVE_EN low, then no frame until L + 2000.
    L is 884, 791 and 748 at LANES 2, 3 and 4 (the bench's own figure, printed by G in the run.sh run), so the bench
    finds it from the sequencer's step rather than from a fixed count. B ends the load, and the sequencer goes idle
    with neither N nor B solved, nothing sent and no overrun counted. After SOLVE_EN is set again, frame C gives a
    lookup from the solution registers and then the first solution (bits 9 and 8)."""
    script = Script("loadstop", sm.example_geometry(16), sm.example_profiles(16))
    script.load_cal(check=())
    script.enable(True)
    for n in range(4):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.emit("Q", "frame P, held N, SOLVE_EN low inside N's load, B while low")
    solutions = script.solutions
    script.frame(script.lengths(moving(4e-5)), then=None)
    assert script.solutions == solutions + 1
    status = int(script.lines[-1].split()[-1], 16)
    assert status & 0x300 == 0x100, "frame P must give a valid solution that is not a first one"

    # Name the solutions of N and B, to identify a stray one in the log
    held = script.lengths(moving(5e-5))
    stray = script.lengths(moving(6e-5))
    for name, lengths in (("N", held), ("B", stray)):
        words, status = copy.deepcopy(script.model).sample(lengths)
        script.emit("Q", "not to come: a solution of %s, status %03x, words" % (name, status),
                    *("%08x" % w for w in words))

    script.mark()
    script.at(60)
    script.frame(held, solved=False, then=None)
    script.mark_load()
    script.at(10)
    script.enable(False)
    script.at(16)
    script.frame(stray, then=None)
    script.quiet(2000, 0)
    script.overruns(0)

    script.emit("Q", "frame C after the enable")
    script.enable(True)
    script.frame(script.lengths(moving(7e-5)))
    status = int(script.lines[-2].split()[-1], 16)
    assert status & 0x300 == 0x300, "frame C must give a valid first solution"
    for n in range(8, 11):
        script.frame(script.lengths(moving(n * 1e-5)))
    script.overruns(0)
    return script


def host():
    script = Script("host", sm.example_geometry(14), sm.example_profiles(14))
    script.load_cal(check=())
    script.enable(True)
    for n in range(4):
        script.frame(script.lengths(moving(n * 1e-5)), then=100)
        script.read(n * 7)
        script.read(63)
        script.emit("I")
    script.write(62, 0x0123456789ABCDEF)
    script.read(62)
    for n in range(4, 8):
        script.frame(script.lengths(moving(n * 1e-5)))
    return script


SCRIPTS = {"basic": basic, "index": index_still, "travel": travel, "invalid": invalid, "singular": singular,
           "clamp": clamp, "overrun": overrun, "reset": resets, "host": host, "toggle": toggle,
           "loadstop": loadstop,
           "random1": lambda: random_motion(1), "random2": lambda: random_motion(2),
           "random3": lambda: random_motion(3)}


def pivots(path, count=20000):
    """Pivots for recip_tb with the model's results: edges, every window and random values."""
    from spc.fixed import reciprocal, signed
    rng = random.Random(7)
    values = [0, 1, 511, 512, 513, 0x10000, 0x1FFFF, 0x20000, 0x20001, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x800000]
    values += [1 << b for b in range(31)] + [(1 << b) - 1 for b in range(1, 32)]
    while len(values) < count:
        values.append(rng.randrange(1, 1 << 31) >> rng.randrange(0, 23))
    with open(path, "w") as handle:
        for number, value in enumerate(values):
            threshold = [4096, 0, 0x20000, -1 & 0xFFFFFFFF][number % 4]
            mantissa, window, flag = reciprocal(signed(value, 32), signed(threshold, 32))
            handle.write("%08x %08x %06x %x %x\n" % (value, threshold, mantissa, window, flag))
    return len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not args.names or "pivots" in args.names:
        print("wrote %d pivots" % pivots(os.path.join(args.out, "pivots.txt")))
        args.names = [name for name in args.names if name != "pivots"]
    for name in args.names or SCRIPTS:
        script = SCRIPTS[name]()
        path = script.save(args.out)
        print("wrote %s: %d lines, %d solutions" % (path, len(script.lines), script.solutions))


if __name__ == "__main__":
    main()
