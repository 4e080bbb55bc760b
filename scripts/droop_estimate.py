#!/usr/bin/env python3
"""Estimate of the core supply's droop over one full-load clock cycle, with and without the decap.

The charge that full load draws in a cycle is Q = P * T / V, from the standard cells' full-load power P at the
clock period T. Within the cycle it is taken to come from the capacitance between the supplies on the die alone,
and the droop is Q / C. C is the decap's capacitance plus the share of the signal nets' capacitance that bridges
the supplies: a net that does not switch in the cycle holds its capacitance across VDD and VSS while it sits high,
so half of the nets' capacitance (wire from the SPEF, pins from Liberty) less the capacitance switched in the
cycle (P / (V^2 f)) is counted.

It is an estimate, and leaves out: charge from the package and board within the cycle (which lowers the droop),
the cells' junction, well and internal node capacitance and the memories' own (which lower it too), the
resistance of the decap cells' channels and of the grid between decap and load (which delays its charge), the
shape of the current within the cycle, and any difference between corners. It prints figures and judges nothing.
"""

import argparse
import re
import sys


def fail(message):
    print(f"droop: FAILED: {message}")
    sys.exit(1)


def liberty_input_caps(paths):
    caps = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    caps.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([-+0-9.eE]+)", line)
                if match and pin and direction in ("input", "inout"):
                    caps[cell][pin] = float(match.group(1))
    return caps


def netlist_pin_caps(path, caps):
    """Sum of the input pin capacitances of every instance of the netlist, and the cells Liberty lacks."""
    text = open(path).read()
    total = 0.0
    missing = set()
    instances = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        cell, body = match.group(1), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        if cell not in caps:
            if pins:
                missing.add(cell)
            continue
        instances += 1
        for pin, net in pins:
            if net and pin in caps[cell]:
                total += caps[cell][pin]
    return total, instances, missing


def spef_wire_cap(path, supplies):
    total = 0.0
    nets = 0
    unit = None
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                continue
            elif re.match(r"^\*\d+ ", line) and not nets:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, name, value = line.split()[:3]
                if names.get(name, name) in supplies:
                    continue
                total += float(value)
                nets += 1
    if unit is None:
        fail(f"{path} has no *C_UNIT line")
    if not nets:
        fail(f"{path} has no *D_NET")
    return total * unit, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--power", required=True, help="figures of the full-load window (standard_cell_mw)")
    parser.add_argument("--decap-pf", type=float, action="append", default=[], metavar="PF",
                        help="decap capacitance of a layout to compare; 0 for none")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    figures = {}
    with open(args.power) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    if "standard_cell_mw" not in figures:
        fail(f"{args.power} gives no standard_cell_mw")
    power = float(figures["standard_cell_mw"]) * 1e-3
    caps = liberty_input_caps(args.liberty)
    pins, instances, missing = netlist_pin_caps(args.netlist, caps)
    if missing:
        fail(f"no Liberty input capacitance for {', '.join(sorted(missing))}")
    wire, nets = spef_wire_cap(args.spef, {"VDD", "VSS", "IOVDD", "IOVSS"})
    period = args.period_ns * 1e-9
    charge = power * period / args.volts
    switched = power * period / args.volts ** 2
    quiet = (wire + pins) * 1e-12 - switched
    held = quiet / 2
    print(f"droop: full-load standard-cell power {power * 1e3:.3f} mW at {args.volts} V, period {args.period_ns} ns")
    print(f"droop: charge per cycle {charge * 1e12:.1f} pC, capacitance switched per cycle {switched * 1e12:.1f} pF")
    print(f"droop: signal nets {nets}, wire {wire:.1f} pF, pins {pins:.1f} pF on {instances} cells")
    print(f"droop: nets' capacitance across the supplies (half of what does not switch) {held * 1e12:.1f} pF")
    for decap in args.decap_pf or [0.0]:
        total = held + decap * 1e-12
        droop = charge / total
        print(f"droop: decap {decap:.1f} pF: {total * 1e12:.1f} pF in all, droop over one cycle "
              f"{droop * 1e3:.0f} mV ({100 * droop / args.volts:.1f}% of {args.volts} V)")


if __name__ == "__main__":
    main()
