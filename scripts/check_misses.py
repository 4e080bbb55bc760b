#!/usr/bin/env python3
"""Judge the project's own checks of one or more grades against the open items in signoff/pending.

Every check must pass, or each of its misses must stand in the pending file under that miss's key (a key without
a colon). A check that did not run, a verdict without its figures and a miss that no key covers all fail.
"""

import argparse
import re
import sys
from pathlib import Path

# Checks that every grade runs, each with the key of a miss that its figures do not break down further
CHECKS = {
    "check-reset4": "reset4",
    "check-clock": "clock",
    "check-power": "power",
    "check-power-breakdown": "power_breakdown",
    "check-board": "board",
    "check-board-settings": "board_settings",
    "check-scan": "scan_shift",
    "check-top-layer": "top_layer",
    "check-decap": "decap",
    "check-targets": "targets",
}

# Board cases judged at the reset setting of PO_DELAY. The two cases at 7 pF with 1 pF on the other pin are the
# loads 6 pF apart that the reset setting must meet.
BOARD_KEYS = {
    "po_clk1_data10": "board_po_clk1_data10",
    "po_clk10_data1": "board_po_clk10_data1",
    "po_clk1_data7": "board_reset_6pf",
    "po_clk7_data1": "board_reset_6pf",
    "ph_edge3p0": "board_ph_edge3p0",
}

# Clock results by name, the specification's limits and the clock plan's
CLOCK_KEYS = {
    "insertion": "clock_insertion",
    "skew": "clock_skew",
    "sram_lead": "clock_sram_lead",
    "flop_spread": "clock_flop_spread",
}

# Rows of the targets table by the start of their name
TARGET_KEYS = [
    ("core square", "core_square"),
    ("utilisation at the start", "start_utilisation"),
    ("hold buffers", "hold_buffers"),
    ("signal pads on their sides", "pad_sides"),
    ("pads per side", "pads_per_side"),
    ("insertion delay", "clock_insertion"),
    ("skew", "clock_skew"),
    ("SRAM lead (plan)", "clock_sram_lead"),
    ("flop spread (plan)", "clock_flop_spread"),
    ("full-load power", "power_full_load"),
    ("full-load and idle power", "power_full_load"),
    ("idle power", "power_idle"),
]


class Unreadable(Exception):
    pass


def read_pending(path):
    keys = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise Unreadable(f"{path}:{number}: a row needs a key and its reason")
        keys[words[0]] = words[1]
    return keys


def read_verdicts(path):
    verdicts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in CHECKS or words[1] not in ("pass", "FAIL"):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        verdicts[words[0]] = words[1]
    return verdicts


def read_results(path):
    """Result lines ('result NAME VERDICT' or 'result VERDICT') of a figures file."""
    results = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "result":
            results.append(words[1:])
    if not results:
        raise Unreadable(f"{path} holds no result")
    return results


def board_misses(folder):
    misses = []
    files = sorted(folder.glob("board_*_*.txt"))
    files = [path for path in files if not path.name.startswith("board_settings")]
    if not files:
        raise Unreadable(f"no board figures in {folder}")
    for path in files:
        match = re.fullmatch(r"board_(.+)_(slow|fast|typ)\.txt", path.name)
        if not match:
            raise Unreadable(f"cannot name the case of {path}")
        case, corner = match.groups()
        verdict = read_results(path)[-1]
        if verdict not in (["pass"], ["FAIL"]):
            raise Unreadable(f"{path}: cannot read result {' '.join(verdict)}")
        if verdict == ["FAIL"]:
            if case not in BOARD_KEYS:
                raise Unreadable(f"{path}: no key for board case {case}")
            misses.append((BOARD_KEYS[case], f"{case} at the {corner} corner"))
    return misses


def board_settings_misses(folder):
    """Failures of the settings table: a board with no setting, or the reset setting on boards within 6 pF."""
    path = folder / "board_settings.txt"
    misses = []
    for line in path.read_text().splitlines():
        if not line.startswith("FAIL"):
            continue
        if re.match(r"FAIL: setting \d+ fails at the \w+ corner with po_clk", line):
            misses.append(("board_reset_6pf", line[len("FAIL: "):]))
        elif re.match(r"FAIL: po_clk \S+ pF has no setting", line):
            misses.append(("board_settings", line[len("FAIL: "):]))
        else:
            raise Unreadable(f"{path}: cannot read '{line}'")
    if not any(line.startswith("Boards ") for line in path.read_text().splitlines()):
        raise Unreadable(f"{path} holds no count of boards")
    return misses


def clock_misses(folder):
    misses = []
    files = sorted(folder.glob("clock_*.txt"))
    if not files:
        raise Unreadable(f"no clock figures in {folder}")
    for path in files:
        for words in read_results(path):
            if len(words) != 2 or words[0] not in CLOCK_KEYS or words[1] not in ("pass", "FAIL", "met", "missed"):
                raise Unreadable(f"{path}: cannot read result {' '.join(words)}")
            if words[1] in ("FAIL", "missed"):
                misses.append((CLOCK_KEYS[words[0]], f"{words[0]} {words[1]} in {path.name}"))
    return misses


def target_misses(folder):
    path = folder / "targets.txt"
    misses = []
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[1].startswith("target"):
        raise Unreadable(f"{path} holds no table")
    for line in lines[2:]:
        cells = re.split(r"\s{2,}", line.strip())
        result = next((cell for cell in cells if cell in ("pass", "FAIL", "met", "missed")), None)
        if result is None:
            raise Unreadable(f"{path}: cannot read row '{line}'")
        if result in ("FAIL", "missed"):
            key = next((key for start, key in TARGET_KEYS if cells[0].startswith(start)), None)
            if key is None:
                raise Unreadable(f"{path}: no key for target '{cells[0]}'")
            misses.append((key, f"{cells[0]} {result}"))
    return misses


def grade_misses(folder):
    """Misses of one grade's checks, as (check, key, what) rows."""
    verdicts = read_verdicts(folder / "verdicts.txt")
    rows = []
    for check, whole_key in CHECKS.items():
        if check not in verdicts:
            rows.append((check, whole_key, "did not run"))
            continue
        try:
            if check == "check-board":
                misses = board_misses(folder)
            elif check == "check-board-settings":
                misses = board_settings_misses(folder)
            elif check == "check-clock":
                misses = clock_misses(folder)
            elif check == "check-targets":
                misses = target_misses(folder)
            else:
                misses = []
        except (OSError, Unreadable) as error:
            rows.append((check, whole_key, f"figures unreadable: {error}"))
            continue
        if verdicts[check] == "FAIL" and not misses:
            misses = [(whole_key, "failed")]
        rows.extend((check, key, what) for key, what in misses)
    passed = sum(verdict == "pass" for verdict in verdicts.values())
    return passed, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--grade", action="append", required=True, metavar="NAME=FOLDER",
                        help="a grade's name and its checks folder, which holds verdicts.txt")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
    except (OSError, Unreadable) as error:
        print(f"Misses: FAILED, {error}")
        return 1
    own_keys = {key for key in pending if ":" not in key}

    lines = []
    unlisted = 0
    used = set()
    for grade in args.grade:
        name, _, folder = grade.partition("=")
        if not name or not folder:
            print(f"Misses: FAILED, --grade {grade} is not NAME=FOLDER")
            return 1
        try:
            passed, rows = grade_misses(Path(folder))
        except (OSError, Unreadable) as error:
            print(f"Misses: FAILED, {name}: {error}")
            return 1
        print(f"Misses: {name} ({folder}): {passed} of {len(CHECKS)} checks passed, {len(rows)} misses")
        for check, key, what in rows:
            listed = key in own_keys
            used.add(key)
            unlisted += not listed
            line = f"{name}  {check:22s}  {key:22s}  {'listed' if listed else 'NOT LISTED':10s}  {what}"
            lines.append(line)
            print(f"  {line}")

    for key in sorted(own_keys - used):
        print(f"Misses: the row {key} has no miss in these checks")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + ("\n" if lines else ""))
    if unlisted:
        print(f"Misses: FAILED, {unlisted} not listed in {args.pending}")
        return 1
    print(f"Misses: passed, {len(lines)} misses, each listed in {args.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
