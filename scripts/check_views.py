#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import collections
import hashlib
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"Views check: FAILED: {message}")
    return 1


def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 2:
            raise SystemExit(f"Views check: unparsed line in {path}: {line!r}")
        pairs[fields[0]] = fields[1:]
    if not pairs:
        raise SystemExit(f"Views check: {path} is empty")
    return pairs


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(args):
    failures = 0
    for name in args.names:
        path = args.views / name
        if not path.is_file():
            failures += fail(f"{name} is missing")
        elif path.stat().st_size == 0:
            failures += fail(f"{name} is empty")
        else:
            print(f"Views check: {name}, {path.stat().st_size:,} bytes")
    return failures


def mode_settings(args):
    config = tomllib.loads(args.config.read_text())
    shared = config.get("vars", {})
    for mode in config.get("mode", []):
        if mode.get("name") != args.mode:
            continue
        if args.what == "files":
            print(" ".join(mode["sdc"]))
            return 0
        pairs = []
        for name, value in mode.get("vars", {}).items():
            if value.startswith("$"):
                value = shared[value[1:]]
            pairs += [name, value]
        print(" ".join(pairs))
        return 0
    raise SystemExit(f"Views check: no mode {args.mode} in {args.config}")


def check_sdc(args):
    # Compare what the timer holds from the handed-off and from the committed constraints, comments aside
    failures = 0
    for mode in args.modes:
        texts = []
        for source in ("views", "committed"):
            path = args.check_dir / f"sdc_{mode}_{source}.sdc"
            if not path.is_file() or path.stat().st_size == 0:
                raise SystemExit(f"Views check: {path} is missing or empty")
            texts.append([line for line in path.read_text().splitlines() if line and not line.startswith("#")])
        if not texts[0]:
            failures += fail(f"{mode}.sdc leaves the timer with no constraints")
        elif texts[0] != texts[1]:
            differing = [pair for pair in zip(*texts) if pair[0] != pair[1]]
            first = differing[0] if differing else ("(length)", f"{len(texts[0])} against {len(texts[1])} lines")
            failures += fail(f"{mode}.sdc differs from the committed constraints: {first[0]!r} against {first[1]!r}")
        else:
            print(f"Views check: {mode}.sdc gives the timer the same {len(texts[0])} constraints as the committed files")
    return failures


def check_ports(args):
    # The netlist without supplies has the signal ports of the one with them, and each timing model names the
    # supply ports as its pg_pins
    ports = read_pairs(args.check_dir / "ports_pg.txt")
    supplies = sorted(name for name, fields in ports.items() if fields[0] in ("POWER", "GROUND"))
    signals = sorted(name for name, fields in ports.items() if fields[0] == "SIGNAL")
    plain = sorted(read_pairs(args.check_dir / "ports_plain.txt"))
    failures = 0
    if plain != signals:
        failures += fail(f"spc_chip.v has the ports {sorted(set(plain) ^ set(signals))} where spc_chip_pg.v differs")
    else:
        print(f"Views check: spc_chip.v has the {len(plain)} signal ports of spc_chip_pg.v, which adds"
              f" {', '.join(supplies)}")
    for corner in args.corners:
        text = (args.views / f"spc_chip_{corner}.lib").read_text()
        pg_pins = sorted(re.findall(r'pg_pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text))
        if pg_pins != supplies:
            failures += fail(f"{corner} model has the pg_pins {pg_pins}, the netlist the supplies {supplies}")
        else:
            print(f"Views check: {corner} model has the supply pins {', '.join(pg_pins)}")
    return failures


def check_gds(args):
    import klayout.db as db

    failures = 0
    gds = args.views / "spc_chip.gds"
    recorded = {}
    for line in (args.views / "sources.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "gds":
            recorded = {"path": fields[1], "sha256": fields[-1]}
    if not recorded:
        raise SystemExit("Views check: sources.txt names no GDS")
    if sha256(gds) != recorded["sha256"]:
        failures += fail(f"spc_chip.gds is not the file it was copied from ({recorded['path']})")
    else:
        print(f"Views check: spc_chip.gds is a copy of {recorded['path']}")

    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["spc_chip"]:
        return failures + fail(f"spc_chip.gds has the top cells {tops}")
    top = layout.top_cell()
    cells = {cell.name for cell in layout.each_cell()}
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    print(f"Views check: spc_chip.gds holds {len(cells)} cells, {sum(placed.values()):,} placements in spc_chip")

    # Every master of each netlist is a cell of the GDS, placed in the top as often as the netlist uses it
    for name in ("plain", "pg"):
        masters = {master: int(fields[0]) for master, fields in read_pairs(args.check_dir / f"masters_{name}.txt").items()}
        missing = sorted(set(masters) - cells)
        if missing:
            failures += fail(f"{name} netlist masters that the GDS lacks: {', '.join(missing)}")
        uneven = sorted(f"{master} {count} against {placed[master]}" for master, count in masters.items()
                        if master in cells and placed[master] != count)
        if uneven:
            failures += fail(f"{name} netlist instances against GDS placements: {'; '.join(uneven[:10])}")
        if not missing and not uneven:
            print(f"Views check: {name} netlist, each of its {len(masters)} masters a GDS cell placed"
                  f" {sum(masters.values()):,} times in all, as in the netlist")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="each view is there and not empty")
    files.add_argument("--views", type=Path, required=True)
    files.add_argument("names", nargs="+")
    files.set_defaults(run=check_files)

    mode = commands.add_parser("mode", help="print a mode's variables or files as sign-off's configuration gives them")
    mode.add_argument("--config", type=Path, required=True)
    mode.add_argument("--mode", required=True)
    mode.add_argument("--what", choices=("vars", "files"), required=True)
    mode.set_defaults(run=mode_settings)

    sdc = commands.add_parser("sdc", help="compare the constraints that the timer read from both sources")
    sdc.add_argument("--check-dir", type=Path, required=True)
    sdc.add_argument("modes", nargs="+")
    sdc.set_defaults(run=check_sdc)

    ports = commands.add_parser("ports", help="the netlists' ports and the timing models' supply pins")
    ports.add_argument("--views", type=Path, required=True)
    ports.add_argument("--check-dir", type=Path, required=True)
    ports.add_argument("corners", nargs="+")
    ports.set_defaults(run=check_ports)

    gds = commands.add_parser("gds", help="the netlists' masters against the GDS")
    gds.add_argument("--views", type=Path, required=True)
    gds.add_argument("--check-dir", type=Path, required=True)
    gds.set_defaults(run=check_gds)

    args = parser.parse_args()
    return 1 if args.run(args) else 0


if __name__ == "__main__":
    sys.exit(main())
