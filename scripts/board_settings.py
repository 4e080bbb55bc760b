#!/usr/bin/env python3
# PO_DELAY settings at board loads

import argparse
import os
import sys

CORNERS = ("slow", "typ", "fast")
FIGURES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
HEADER = ("corner", "source", "database", "database_time", "parasitics", "case_analysis", "settings", "loads")


class FiguresError(Exception):
    pass


def read_figures(path, corner):
    """Slacks of one corner by (setting, clock load, data load), from a figures file of flow/board_settings.tcl."""
    if not os.path.isfile(path):
        raise FiguresError(f"{path}: no figures file for the {corner} corner")
    header = {}
    figures = {}
    ended = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if ended is not None:
                raise FiguresError(f"{where}: text after the end line")
            key = words[0]
            if key in HEADER:
                if len(words) < 2:
                    raise FiguresError(f"{where}: {key} has no value")
                header[key] = words[1:]
            elif key == "figure":
                if len(words) != 8:
                    raise FiguresError(f"{where}: expected 7 fields after 'figure', found {len(words) - 1}")
                try:
                    setting = int(words[1])
                    loads = (round(float(words[2]), 6), round(float(words[3]), 6))
                    slacks = [float(word) for word in words[4:]]
                except ValueError:
                    raise FiguresError(f"{where}: cannot read {line.strip()!r}") from None
                if any(slack != slack or abs(slack) > 50.0 for slack in slacks):
                    raise FiguresError(f"{where}: slack is not a time in ns: {line.strip()!r}")
                entry = (setting,) + loads
                if entry in figures:
                    raise FiguresError(f"{where}: setting {setting}, {loads[0]:g}/{loads[1]:g} pF given twice")
                figures[entry] = dict(zip(FIGURES, slacks))
            elif key == "end":
                if len(words) != 2 or not words[1].isdigit():
                    raise FiguresError(f"{where}: cannot read {line.strip()!r}")
                ended = int(words[1])
            else:
                raise FiguresError(f"{where}: cannot read {line.strip()!r}")
    if ended is None:
        raise FiguresError(f"{path}: no end line, the run stopped early")
    if ended != len(figures):
        raise FiguresError(f"{path}: the end line counts {ended} figures, the file has {len(figures)}")
    missing = [key for key in ("corner", "case_analysis") if key not in header]
    if missing:
        raise FiguresError(f"{path}: no {' or '.join(missing)} line")
    if header["corner"] != [corner]:
        raise FiguresError(f"{path}: figures of the {' '.join(header['corner'])} corner, expected {corner}")
    if header["case_analysis"] != ["on"]:
        raise FiguresError(f"{path}: written without case analysis on the delay select, so it has no settings")
    return header, figures


def complete(figures, corner, settings, loads):
    """Fail on a figures file that lacks any setting and load of the grid."""
    absent = [(setting, clock, data) for setting in settings for clock in loads for data in loads
              if (setting, clock, data) not in figures]
    if absent:
        shown = ", ".join(f"{s}/{c:g}/{d:g}" for s, c, d in absent[:6])
        raise FiguresError(f"{corner}: {len(absent)} of {len(settings) * len(loads) ** 2} figures missing "
                           f"(setting/po_clk pF/data pF: {shown}{', ...' if len(absent) > 6 else ''})")


def responsive(figures, corner, settings, loads):
    """Fail on figures that do not move with the loads or the settings, as when a load or the case analysis
    never reached the timer."""
    light, heavy = loads[0], loads[-1]
    for setting in settings:
        for load in loads:
            if not worst(figures[setting, load, heavy])[0] < worst(figures[setting, load, light])[0]:
                raise FiguresError(f"{corner}: setup slack at setting {setting}, po_clk {load:g} pF does not fall "
                                   f"from {light:g} to {heavy:g} pF of data load")
            if not worst(figures[setting, heavy, load])[1] < worst(figures[setting, light, load])[1]:
                raise FiguresError(f"{corner}: hold slack at setting {setting}, data {load:g} pF does not fall "
                                   f"from {light:g} to {heavy:g} pF on po_clk")
    for earlier, later in zip(settings, settings[1:]):
        for clock in loads:
            for data in loads:
                before, after = worst(figures[earlier, clock, data]), worst(figures[later, clock, data])
                if not (after[0] > before[0] and after[1] < before[1]):
                    raise FiguresError(f"{corner}: setting {later} does not move po_clk later than setting {earlier} "
                                       f"at {clock:g}/{data:g} pF (setup {before[0]:.3f} to {after[0]:.3f}, hold "
                                       f"{before[1]:.3f} to {after[1]:.3f} ns)")


def worst(entry):
    return min(entry["setup_rise"], entry["setup_fall"]), min(entry["hold_rise"], entry["hold_fall"])


def pin_settings(figures_by_corner, settings, loads):
    """Settings at which one data pin at its load meets setup and hold against po_clk at every corner."""
    passing = {}
    for clock in loads:
        for data in loads:
            passing[clock, data] = {
                setting for setting in settings
                if all(min(worst(figures[setting, clock, data])) >= 0.0 for figures in figures_by_corner.values())}
    return passing


def board_settings(passing, loads):
    """Settings of each board, by po_clk load and the lightest and heaviest data pin. Every pin between the two
    must pass too, so the board's settings are those common to each data load in that span."""
    boards = {}
    for clock in loads:
        for first, light in enumerate(loads):
            common = None
            for heavy in loads[first:]:
                common = set(passing[clock, heavy]) if common is None else common & passing[clock, heavy]
                boards[clock, light, heavy] = set(common)
    return boards


def board_margin(figures_by_corner, settings, clock, light, heavy, loads):
    """Best setting of a board and its worst slack over corners, checks and data loads."""
    best = None
    span = [load for load in loads if light <= load <= heavy]
    for setting in settings:
        found = None
        for corner, figures in figures_by_corner.items():
            for data in span:
                setup, hold = worst(figures[setting, clock, data])
                for check, slack in (("setup", setup), ("hold", hold)):
                    if found is None or slack < found[0]:
                        found = (slack, corner, check, data)
        if best is None or found[0] > best[1][0]:
            best = (setting, found)
    return best


def span_text(settings):
    if not settings:
        return "none"
    ordered = sorted(settings)
    parts = []
    start = previous = ordered[0]
    for setting in ordered[1:] + [None]:
        if setting is not None and setting == previous + 1:
            previous = setting
            continue
        parts.append(str(start) if start == previous else f"{start}-{previous}")
        if setting is not None:
            start = previous = setting
    return ",".join(parts)


def load_text(load, table_low):
    return f"{load:g}" + ("*" if load < table_low - 1e-9 else "")


def analyse(figures_by_corner, settings, loads, reset, matched_pf, table_low, say):
    """Print the tables of settings and return the failures."""
    passing = pin_settings(figures_by_corner, settings, loads)
    boards = board_settings(passing, loads)
    failures = []
    width = 7

    # Settings for one data pin
    say(f"Settings that meet setup and hold at every corner ({', '.join(figures_by_corner)}), from "
        f"{min(settings)}..{max(settings)}, by po_clk load (rows) and data load (columns) in pF")
    say(f"{'po_clk':>7}" + "".join(f"{load_text(load, table_low):>{width}}" for load in loads))
    for clock in loads:
        say(f"{load_text(clock, table_low):>7}" + "".join(f"{span_text(passing[clock, data]):>{width}}"
                                                          for data in loads))
    if any(load < table_low - 1e-9 for load in loads):
        say(f"* below {table_low:g} pF, extrapolated beyond the pad's delay tables")
    say("A board takes a setting that appears under both its lightest and its heaviest data load.")

    # Boards by lightest and heaviest data pin
    say()
    say("Heaviest data load (pF) up to which a setting exists, by po_clk load (rows) and lightest data load "
        "(columns)")
    say(f"{'po_clk':>7}" + "".join(f"{load_text(load, table_low):>{width}}" for load in loads))
    for clock in loads:
        cells = []
        for first, light in enumerate(loads):
            covered = [heavy for heavy in loads[first:] if boards[clock, light, heavy]]
            cells.append(f"{format(max(covered), 'g') if covered else '-':>{width}}")
        say(f"{load_text(clock, table_low):>7}" + "".join(cells))
    say("'-' marks a lightest load with no setting even when every pin carries it.")

    empty = sorted(key for key, found in boards.items() if not found)
    say()
    say(f"Boards (po_clk load x lightest x heaviest data load): {len(boards)}, "
        f"{len(boards) - len(empty)} with a setting, {len(empty)} without")
    for clock in loads:
        spans = [f"{light:g}..{heavy:g}" for key_clock, light, heavy in empty if key_clock == clock]
        if spans:
            failures.append(f"po_clk {clock:g} pF has no setting for data {', '.join(spans)} pF")
            say(f"FAIL: {failures[-1]}")

    # Worst boards at their best setting
    margins = []
    for clock, light, heavy in boards:
        setting, (slack, corner, check, data) = board_margin(figures_by_corner, settings, clock, light, heavy, loads)
        margins.append((slack, clock, light, heavy, setting, corner, check, data))
    margins.sort()
    say()
    say("Worst boards at their best setting, slack in ns (worst check over corners and data pins)")
    say(f"{'po_clk':>7} {'data':>9} {'setting':>8} {'slack':>8}  worst at")
    for slack, clock, light, heavy, setting, corner, check, data in margins[:10]:
        say(f"{clock:>7g} {f'{light:g}..{heavy:g}':>9} {setting:>8} {slack:>8.3f}  {check}, {corner}, "
            f"data {data:g} pF")

    # Reset setting on boards within the matched-load rule
    say()
    if reset not in settings:
        failures.append(f"the reset setting {reset} lies outside the settings {min(settings)}..{max(settings)}")
        say(f"FAIL: {failures[-1]}")
    else:
        say(f"Setting {reset} (reset) on boards with every data pin within {matched_pf:g} pF of po_clk, "
            f"worst slack in ns")
        say(f"{'corner':<7} {'setup':>8} {'at':>10} {'hold':>8} {'at':>10}")
        for corner, figures in figures_by_corner.items():
            pairs = [(clock, data) for clock in loads for data in loads if abs(clock - data) <= matched_pf + 1e-9]
            setups = min((worst(figures[reset, clock, data])[0], clock, data) for clock, data in pairs)
            holds = min((worst(figures[reset, clock, data])[1], clock, data) for clock, data in pairs)
            say(f"{corner:<7} {setups[0]:>8.3f} {f'{setups[1]:g}/{setups[2]:g} pF':>10} {holds[0]:>8.3f} "
                f"{f'{holds[1]:g}/{holds[2]:g} pF':>10}")
            for clock, data in pairs:
                setup, hold = worst(figures[reset, clock, data])
                if min(setup, hold) < 0.0:
                    failures.append(f"setting {reset} fails at the {corner} corner with po_clk {clock:g} pF and "
                                    f"data {data:g} pF (setup {setup:.3f}, hold {hold:.3f} ns)")
                    say(f"FAIL: {failures[-1]}")
        say("At one setting each pin stands alone, so this covers every board whose pins are all within "
            f"{matched_pf:g} pF of po_clk.")
    return failures


def load_list(low, high, step):
    loads = []
    load = low
    while load <= high + 1e-9:
        loads.append(round(load, 6))
        load += step
    if not loads:
        raise FiguresError(f"no loads from {low:g} to {high:g} pF")
    return loads


def setting_list(text):
    try:
        low, high = (int(word) for word in text.split(".."))
    except ValueError:
        raise argparse.ArgumentTypeError(f"settings as LOW..HIGH, not {text!r}") from None
    if not 0 <= low <= high <= 7:
        raise argparse.ArgumentTypeError(f"settings {text} lie outside 0..7")
    return list(range(low, high + 1))


def main():
    parser = argparse.ArgumentParser(description="Table of PO_DELAY settings from the board timing of each corner")
    parser.add_argument("--figures", required=True,
                        help="figures file of each corner, with {corner} in place of the corner's name")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--settings", type=setting_list, default=list(range(8)), help="LOW..HIGH, default 0..7")
    parser.add_argument("--reset", type=int, default=2, help="PO_DELAY reset value")
    parser.add_argument("--loads", type=float, nargs=2, default=[1.0, 10.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--load-step", type=float, default=1.0)
    parser.add_argument("--matched-pf", type=float, default=6.0,
                        help="load difference to po_clk within which the reset setting must pass, pF")
    parser.add_argument("--table-low-pf", type=float, default=2.0, help="lowest load of the pad's delay tables, pF")
    parser.add_argument("--out", help="file for the tables")
    options = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        loads = load_list(options.loads[0], options.loads[1], options.load_step)
        figures_by_corner = {}
        for corner in options.corners:
            path = options.figures.replace("{corner}", corner)
            header, figures = read_figures(path, corner)
            complete(figures, corner, options.settings, loads)
            responsive(figures, corner, options.settings, loads)
            figures_by_corner[corner] = figures
            say(f"Read {path}: {len(figures)} figures, {' '.join(header.get('source', ['?']))}, "
                f"parasitics {' '.join(header.get('parasitics', ['?']))}")
    except FiguresError as error:
        print(f"Board settings: FAILED: {error}", file=sys.stderr)
        sys.exit(1)

    say()
    failures = analyse(figures_by_corner, options.settings, loads, options.reset, options.matched_pf,
                       options.table_low_pf, say)
    say()
    if failures:
        say(f"Board settings: FAILED, {len(failures)} failures with settings "
            f"{min(options.settings)}..{max(options.settings)}")
    else:
        say(f"Board settings: passed, every board has a setting in {min(options.settings)}..{max(options.settings)} "
            f"and setting {options.reset} meets every board within {options.matched_pf:g} pF")
    if options.out:
        with open(options.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
