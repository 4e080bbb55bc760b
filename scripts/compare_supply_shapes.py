#!/usr/bin/env python3
"""Compare the special-net shapes of two DEF files on given layers: python3 compare_supply_shapes.py A.def B.def.

For each net named by --nets, the wires and vias of its SPECIALNETS entry whose layer is one of --layers are read
from both files as text (layer, width, shape, points or via), one item each, and compared as multisets, so that the
order in which a database writes them does not matter. Exit 0 when they are equal for every net, 1 when any net
differs (the differing items are listed), 2 when the comparison cannot be made (a missing file, no SPECIALNETS
section, a named net absent from a file or without a shape on the layers, or a line of a net that is not read).
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ITEM = re.compile(r"^(?:\+ )?(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+) (\d+) (.*)$")


def fail(text):
    print(f"compare_supply_shapes: cannot compare: {text}")
    sys.exit(2)


def read_special(path, nets):
    if not Path(path).is_file():
        fail(f"no file {path}")
    lines = Path(path).read_text().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
        end = lines.index("END SPECIALNETS", start)
    except (StopIteration, ValueError):
        fail(f"{path} has no SPECIALNETS section")
    found = {}
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        text = line.strip()
        head = re.match(r"^- (\S+)", text)
        if head:
            current = head.group(1) if head.group(1) in nets else None
            if current is not None:
                found[current] = []
            continue
        if current is None or not text:
            continue
        text = text.rstrip(";").strip()
        if not text or text.startswith("+ USE"):
            continue
        item = ITEM.match(text)
        if not item:
            fail(f"{path}:{number}: line of {current} not read: {text}")
        found[current].append((item.group(1), f"{item.group(1)} {item.group(2)} {item.group(3)}"))
    for net in nets:
        if net not in found:
            fail(f"{path} has no special net {net}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    first = read_special(args.first, args.nets)
    second = read_special(args.second, args.nets)
    differ = False
    for net in args.nets:
        a = Counter(text for layer, text in first[net] if layer in args.layers)
        b = Counter(text for layer, text in second[net] if layer in args.layers)
        if not a or not b:
            fail(f"{net} has no shape on {' '.join(args.layers)} in {args.first if not a else args.second}")
        only_first = a - b
        only_second = b - a
        print(f"{net}: {sum(a.values())} and {sum(b.values())} items on {' '.join(args.layers)}, "
              f"{sum(only_first.values())} only in the first, {sum(only_second.values())} only in the second")
        for text in sorted(only_first.elements()):
            print(f"  first only:  {text}")
        for text in sorted(only_second.elements()):
            print(f"  second only: {text}")
        differ = differ or bool(only_first) or bool(only_second)
    print("supply shapes: " + ("DIFFER" if differ else "equal"))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
