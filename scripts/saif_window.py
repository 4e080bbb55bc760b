#!/usr/bin/env python3
"""Activity of one window from the simulator's window and probe dumps."""

import argparse
import os
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\S+)\)\s*$")


partial = None


def fail(text):
    print(f"saif: FAILED: {text}")
    if partial and os.path.exists(partial):
        os.remove(partial)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="dump opened at the window start")
    parser.add_argument("--probe", required=True, help="dump opened and closed at the window start")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The simulator writes times from zero, so the window's length replaces DURATION and T0. The probe's toggle
    # on each bit that is high at the start is taken off the window's count.
    global partial
    partial = args.out + ".part"
    length = args.end_ps - args.start_ps
    if length <= 0:
        fail(f"window {args.start_ps} to {args.end_ps} ps is empty")
    print(f"saif: {args.raw}, window {args.start_ps} to {args.end_ps} ps ({length / 1e6:.3f} us)")

    nets = 0
    toggles = 0
    active = 0
    high_at_start = 0
    clock_toggles = None
    with open(args.raw) as raw, open(args.probe) as probe, open(partial, "w") as out:
        for number, (line, probe_line) in enumerate(zip(raw, probe), start=1):
            found = NET.match(line)
            if not found:
                duration = DURATION.match(line)
                if duration:
                    if int(duration.group(1)) != args.end_ps:
                        fail(f"{args.raw} line {number}: DURATION {duration.group(1)}, expected {args.end_ps}")
                    probe_duration = DURATION.match(probe_line)
                    if not probe_duration or int(probe_duration.group(1)) != args.start_ps:
                        fail(f"{args.probe} line {number}: DURATION is not the window start {args.start_ps}")
                    out.write(f"(DURATION {length})\n")
                    continue
                if line != probe_line:
                    fail(f"line {number} differs between the dumps: {line.strip()!r} and {probe_line.strip()!r}")
                timescale = TIMESCALE.match(line)
                if timescale and timescale.group(1) != "1ps":
                    fail(f"line {number}: timescale {timescale.group(1)}, expected 1ps")
                out.write(line)
                continue

            indent, name, _, high, z_time, x_time, b_time, count = found.groups()
            probe_found = NET.match(probe_line)
            if not probe_found or probe_found.group(2) != name:
                fail(f"line {number}: net {name} has no match in the probe")
            high = int(high)
            start_toggle = int(probe_found.group(8))
            count = int(count) - start_toggle
            if start_toggle > 1 or count < 0 or high > length or int(z_time) or int(x_time) or int(b_time):
                fail(f"line {number}: net {name} has impossible figures")
            out.write(f"{indent}({name} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {count}))\n")
            nets += 1
            toggles += count
            active += count > 0
            high_at_start += start_toggle
            if name == "clk" and clock_toggles is None:
                clock_toggles = count
        if next(raw, None) is not None or next(probe, None) is not None:
            fail("the dumps differ in length")

    if nets == 0 or clock_toggles is None:
        fail(f"no nets or no clk in {args.raw}")
    os.replace(partial, args.out)
    print(f"saif: {nets} bits, {active} toggling, {toggles} toggles, {high_at_start} high at the start")
    print(f"saif: the testbench clk runs at {clock_toggles / 2 / length * 1e6:.2f} MHz in the window")
    print(f"saif: wrote {args.out}")


if __name__ == "__main__":
    main()
