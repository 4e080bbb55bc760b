#!/usr/bin/env python3
"""Count the decap cells of a layout by master and check their capacitance against a target.

Each decap master is given with its capacitance in pF (flow/decap.sp). Any other cell whose master starts with
the decap prefix fails the check, as do a DEF without a readable COMPONENTS section and a total below the target.
"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--cells", required=True, help="decap masters and their pF, space separated pairs")
    parser.add_argument("--target-pf", type=float, required=True)
    parser.add_argument("--prefix", default="sg13g2_decap_")
    args = parser.parse_args()

    def fail(message):
        print(f"decap: FAILED: {message}")
        sys.exit(1)

    words = args.cells.split()
    if not words or len(words) % 2:
        fail(f"--cells needs pairs of master and pF, not '{args.cells}'")
    capacitance = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    try:
        handle = open(args.def_path)
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error.strerror}")
    declared = None
    counted = 0
    masters = collections.Counter()
    section = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not section:
                match = re.match(r"^COMPONENTS (\d+) ;$", text)
                if match:
                    declared = int(match.group(1))
                    section = True
                continue
            if text == "END COMPONENTS":
                section = False
                break
            if text.startswith("- "):
                fields = text.split()
                if len(fields) < 3:
                    fail(f"line {number}: cannot read the component '{text}'")
                counted += 1
                masters[fields[2]] += 1
    if declared is None:
        fail(f"{args.def_path} has no COMPONENTS section")
    if section:
        fail(f"{args.def_path}: COMPONENTS has no end")
    if counted != declared:
        fail(f"COMPONENTS declares {declared} cells and lists {counted}")
    unknown = sorted(master for master in masters if master.startswith(args.prefix) and master not in capacitance)
    if unknown:
        fail(f"no capacitance given for {', '.join(unknown)}")
    total = 0.0
    for master, value in capacitance.items():
        number = masters.get(master, 0)
        total += number * value
        print(f"decap: {master}: {number} cells, {number * value:.1f} pF")
    cells = sum(masters.get(master, 0) for master in capacitance)
    if total < args.target_pf - 1e-6:
        fail(f"{cells} decap cells, {total:.1f} pF, under the target of {args.target_pf:g} pF")
    print(f"decap: passed, {cells} decap cells, {total:.1f} pF (target {args.target_pf:g} pF)")


if __name__ == "__main__":
    main()
