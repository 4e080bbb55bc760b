#!/usr/bin/env python3
"""Datapath limit vectors"""

import argparse
import math
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from spc import solver  # noqa: E402
from spc.chip import Ambiguous  # noqa: E402
from gen_bench import check_counters, settle, start_chip  # noqa: E402
from vectors import Bench, MASK32, SOLVE_EN  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "limits")
US = 1000000
INTERVAL = 10 * US

# Axes 1 to 6 each see one coordinate with a gain of 0.25. The normal-matrix pivot is then 2^12, above the floor of
# 512, and a residual of 2^29 u already asks for a step beyond 2^31 u, so both steps of every sample saturate.
DRIVES = ((1, 0), (2, 1), (3, 2), (4, 3), (5, 4), (6, 5))
DRIVE_GAIN = 1 << 22
LENGTH_STEP = 1 << 28

# Each coordinate moves 2^32 u per sample, so after 48 samples the six add up to 2^40.1 u. Axis 0 then gets the
# most negative gain word (-2^31, a gain of -128) on every coordinate, which puts its modelled length near
# -2^47.1 u, about 10% beyond the 48-bit range. After 40 samples it would stay inside.
RAMP_SAMPLES = 48
CLAMP_GAIN = -(1 << 31)
CLAMP_SAMPLES = 4
SPOT = 256 << 16


class Setup:
    """Calibration words and profiles of the run, in the form start_chip loads."""

    def __init__(self, seed):
        self.profiles = solver.example_profiles(seed)
        self.points = None
        self.cal = [0] * 64
        for axis, coord in DRIVES:
            self.put(solver.gain_word(axis // 2, coord), axis, DRIVE_GAIN)
        for axis in range(8):
            self.put(solver.CAL_SPOT + axis // 2, axis, SPOT)

    def put(self, address, axis, value):
        shift = 32 * (axis % 2)
        self.cal[address] = self.cal[address] & ~(MASK32 << shift) | (value & MASK32) << shift


def model_clamp(setup, bench):
    """Drive the solution registers far out, then give axis 0 gains that take its modelled length past -2^47 u."""
    start_chip(bench, setup)
    offsets = [bench.rng.getrandbits(32) for _ in range(9)]

    def phases(sample):
        lengths = [0] * 9
        for axis, _ in DRIVES:
            lengths[axis] = sample * LENGTH_STEP
        return [(offset + length) & MASK32 for offset, length in zip(offsets, lengths)]

    # Ramp with every step saturated, after the longer first sample
    bench.write("CTRL", SOLVE_EN)
    begin = bench.phase_edge_after(bench.spi_free + 2 * US)
    bench.note("%d samples with saturated steps" % RAMP_SAMPLES, begin)
    starts = [begin, begin + 3 * INTERVAL // 2] + [begin + (5 + 2 * k) * INTERVAL // 2 for k in range(RAMP_SAMPLES - 2)]
    for sample, at in enumerate(starts):
        _, _, last = bench.frame(phases(sample), at=at)
    bench.read("SOLUTIONS", settle(bench, last))

    # Gains of axis 0, written between samples with the solver enabled
    bench.note("axis 0 gains set to %d on every coordinate" % CLAMP_GAIN, bench.spi_free)
    for coord in range(6):
        address = solver.gain_word(0, coord)
        setup.put(address, 0, CLAMP_GAIN)
        bench.mem_write(8, address, setup.cal[address])

    # Samples whose residual of axis 0 comes from the clamped modelled length
    begin = bench.phase_edge_after(bench.spi_free + 2 * US)
    bench.note("samples after the modelled length of axis 0 clamps", begin)
    for sample in range(RAMP_SAMPLES, RAMP_SAMPLES + CLAMP_SAMPLES):
        _, _, last = bench.frame(phases(sample), at=begin)
        begin += INTERVAL
    check_counters(bench, settle(bench, last))
    return bench


RUNS = {"model_clamp": model_clamp}
SEEDS = {"model_clamp": 51}


def plusargs(name):
    return "+test=%s +vectors=tests/cases/limits/%s.vec +verilator+rand+reset+2 +verilator+seed+%d" % (
        name, name, SEEDS[name])


def finish_watched(bench, path):
    """Finish the run, noting the lowest value that the solver model saturates to 48 bits."""
    lowest = 0
    original = solver.sat

    def watched(value, bits):
        nonlocal lowest
        if bits == 48:
            lowest = min(lowest, value)
        return original(value, bits)

    solver.sat = watched
    try:
        summary = bench.finish(path)
    finally:
        solver.sat = original
    summary["lowest"] = lowest
    return summary


def generate(name, output):
    """Write one run in two passes, as the chip testbench vectors are written."""
    seed = SEEDS[name]
    dry = Bench(name, seed, dry=True)
    RUNS[name](Setup(seed), dry)
    dry.finish(None)
    setup = Setup(seed)
    setup.points = {(memory, word) for memory, word in dry.chip.touched if memory < 8}
    bench = Bench(name, seed)
    RUNS[name](setup, bench)
    path = os.path.join(output, name + ".vec")
    summary = finish_watched(bench, path)
    if summary["lowest"] >= -(1 << 47):
        os.remove(path)
        raise ValueError("%s: the lowest modelled length is %d u, inside the 48-bit range" % (name, summary["lowest"]))
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace("# generated by tests/gen/gen_bench.py", "# generated by tests/gen/gen_limits.py", 1))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the datapath limit vectors.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--output", default=OUTPUT)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)
    for name in options.runs or RUNS:
        began = time.time()
        try:
            summary = generate(name, options.output)
        except Ambiguous as problem:
            sys.exit("%s: %s" % (name, problem))
        print("%-12s %3d phase frames, %3d position frames, %4d SPI transactions, %8.1f us (%.1f s)"
              % (name, summary["frames"], summary["outputs"], summary["spi"], summary["end_us"], time.time() - began))
        print("             lowest modelled length -2^%.3f u, clamped to -2^47 u" % math.log2(-summary["lowest"]))
    with open(os.path.join(options.output, "runs.txt"), "w") as handle:
        handle.write("# generated by tests/gen/gen_limits.py, do not edit\n")
        for name in RUNS:
            handle.write(plusargs(name) + "\n")


if __name__ == "__main__":
    main()
