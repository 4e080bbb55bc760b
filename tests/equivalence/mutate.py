#!/usr/bin/env python3
"""Functional mutant of a placed netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)

# Two inputs of a cell whose swap changes its function
SWAPS = {
    "sg13g2_a21oi": ("A1", "B1"),
    "sg13g2_a21o": ("A1", "B1"),
    "sg13g2_o21ai": ("A1", "B1"),
    "sg13g2_a22oi": ("A1", "B1"),
    "sg13g2_nand2b": ("A_N", "B"),
    "sg13g2_nor2b": ("A", "B_N"),
    "sg13g2_mux2": ("A0", "A1"),
}
OUTPUT_PINS = ("Y", "X")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--flops", default=r"\u_core.u_spi.shift", help="start of the names of the flops to aim at")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, pins))
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers[pins[pin]] = len(instances) - 1

    # Take the first flop, by name, whose data pin a swappable gate drives
    flops = sorted((match.group(2), pins) for match, pins in instances
                   if match.group(2).startswith(args.flops) and "D" in pins and "CLK" in pins)
    print(f"mutate: {len(flops)} flops named {args.flops}*", flush=True)
    for flop, flop_pins in flops:
        index = drivers.get(flop_pins["D"])
        if index is None:
            continue
        match, pins = instances[index]
        cell_kind = re.sub(r"_\d+$", "", match.group(1))
        if cell_kind not in SWAPS:
            continue
        first, second = SWAPS[cell_kind]
        if not pins.get(first) or not pins.get(second) or pins[first] == pins[second]:
            continue
        break
    else:
        print(f"mutate: FAILED, no flop named {args.flops}* has a gate that can be mutated at its data pin")
        return 1

    # Swap the two nets inside that one instance. An escaped name ends at white space, so it keeps a space
    # before the closing parenthesis.
    def net(name):
        return name + " " if name.startswith("\\") else name

    body = match.group(3)
    swapped = PIN.sub(lambda pin: f".{pin.group(1)}({net(pins[second] if pin.group(1) == first else pins[first])})"
                      if pin.group(1) in (first, second) else pin.group(0), body)
    mutated = text[:match.start(3)] + swapped + text[match.end(3):]
    changed = [line for old, line in zip(text.splitlines(), mutated.splitlines()) if old != line]
    if len(changed) != 2:
        print(f"mutate: FAILED, the swap changed {len(changed)} lines, not two")
        return 1
    with open(args.output, "w") as target:
        target.write(mutated)
    print(f"mutate: {match.group(2)} ({match.group(1)}) drives D of {flop}; swapped {first} ({pins[first]}) "
          f"and {second} ({pins[second]})")
    print(f"mutate: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
