#!/usr/bin/env python3
# Position link board budget

import argparse
import os
import re
import sys

import board_settings

CORNERS = {
    "slow": ("sg13g2_io_slow_1p08V_3p0V_125C", "sg13g2_stdcell_slow_1p08V_125C"),
    "typ": ("sg13g2_io_typ_1p2V_3p3V_25C", "sg13g2_stdcell_typ_1p20V_25C"),
    "fast": ("sg13g2_io_fast_1p32V_3p6V_m40C", "sg13g2_stdcell_fast_1p32V_m40C"),
}
PADS = ["sg13g2_IOPadOut30mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut4mA"]
EDGES = ("rise", "fall")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind, name=None):
        for child in self.children:
            if child.kind == kind and (name is None or child.args[:1] == [name]):
                return child
        return None

    def find_all(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SyntaxError(f"Liberty: cannot read from offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


def parse_liberty(path):
    try:
        return read_groups(path)
    except IndexError:
        raise SyntaxError(f"Liberty: {path} ends inside a statement") from None


def read_groups(path):
    stream = list(tokens(open(path, encoding="utf-8", errors="replace").read()))
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(mark):
        nonlocal index
        if stream[index] != ("mark", mark):
            raise SyntaxError(f"Liberty: {path}: expected '{mark}' at token {index}, found {stream[index]}")
        index += 1

    while index < len(stream):
        kind, value = stream[index]
        if (kind, value) == ("mark", "}"):
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise SyntaxError(f"Liberty: {path}: unexpected {value!r} at token {index}")
        name = value
        index += 1
        if stream[index] == ("mark", ":"):
            index += 1
            words = []
            while stream[index] not in (("mark", ";"), ("mark", "}")):
                words.append(stream[index][1])
                index += 1
            if stream[index] == ("mark", ";"):
                index += 1
            stack[-1].attributes[name] = " ".join(words)
            continue
        expect("(")
        args = []
        while stream[index] != ("mark", ")"):
            if stream[index] != ("mark", ","):
                args.append(stream[index][1])
            index += 1
        index += 1
        if index < len(stream) and stream[index] == ("mark", "{"):
            index += 1
            group = Group(name, args)
            stack[-1].children.append(group)
            stack.append(group)
        else:
            if index < len(stream) and stream[index] == ("mark", ";"):
                index += 1
            stack[-1].complex.setdefault(name, []).append(args)
    if len(stack) != 1:
        raise SyntaxError(f"Liberty: {path}: {len(stack) - 1} groups left open")
    library = root.find("library")
    if library is None:
        raise SyntaxError(f"Liberty: {path}: no library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """Two-dimensional lookup with linear extrapolation beyond the edges, as the timer does."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        variables = {}
        axes = {}
        if template is not None:
            for number in ("1", "2"):
                variable = template.attributes.get(f"variable_{number}")
                if variable:
                    variables[number] = variable
                if f"index_{number}" in template.complex:
                    axes[number] = numbers(template.complex[f"index_{number}"][0][0])
        for number in ("1", "2"):
            if f"index_{number}" in group.complex:
                axes[number] = numbers(group.complex[f"index_{number}"][0][0])
        rows = [numbers(row) for row in group.complex["values"][0]]
        if "2" not in axes:
            raise ValueError(f"Liberty: table {group.kind} has one axis only")
        slew_first = "transition" in variables.get("1", "input_net_transition")
        self.slew_axis = axes["1"] if slew_first else axes["2"]
        self.load_axis = axes["2"] if slew_first else axes["1"]
        self.values = rows if slew_first else [list(column) for column in zip(*rows)]
        if len(self.values) != len(self.slew_axis) or any(len(row) != len(self.load_axis) for row in self.values):
            raise ValueError(f"Liberty: table {group.kind} does not match its axes")

    @staticmethod
    def segment(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(axis) - 1 and value > axis[upper]:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    def __call__(self, slew, load):
        i0, i1, fi = self.segment(self.slew_axis, slew)
        j0, j1, fj = self.segment(self.load_axis, load)
        low = self.values[i0][j0] + fj * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + fj * (self.values[i1][j1] - self.values[i1][j0])
        return low + fi * (high - low)


class Arc:
    def __init__(self, library, cell_name, to_pin, from_pin):
        templates = {group.args[0]: group for group in library.find_all("lu_table_template")}
        cell = library.find("cell", cell_name)
        if cell is None:
            raise KeyError(f"Liberty: no cell {cell_name} in {library.args[0]}")
        pin = cell.find("pin", to_pin)
        if pin is None:
            raise KeyError(f"Liberty: no pin {cell_name}/{to_pin}")
        timing = None
        for candidate in pin.find_all("timing"):
            if candidate.attributes.get("related_pin") == from_pin and "hold" not in candidate.attributes.get(
                    "timing_type", "") and "setup" not in candidate.attributes.get("timing_type", ""):
                timing = candidate
                break
        if timing is None:
            raise KeyError(f"Liberty: no arc {from_pin} to {to_pin} in {cell_name}")
        self.delay = {}
        self.transition = {}
        for edge in EDGES:
            delay = timing.find(f"cell_{edge}")
            transition = timing.find(f"{edge}_transition")
            if delay is None or transition is None:
                raise KeyError(f"Liberty: {cell_name} {from_pin} to {to_pin} has no {edge} tables")
            self.delay[edge] = Table(delay, templates)
            self.transition[edge] = Table(transition, templates)


def pin_capacitance(library, cell_name, pin_name):
    pin = library.find("cell", cell_name).find("pin", pin_name)
    return {edge: float(pin.attributes.get(f"{edge}_capacitance", pin.attributes["capacitance"])) for edge in EDGES}


def read_constraints(path):
    text = open(path, encoding="utf-8").read()
    found = {}
    patterns = {
        "early": r"set_timing_derate\s+-early\s+-cell_delay\s+([\d.]+)",
        "late": r"set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)",
        "setup_uncertainty": r"set_clock_uncertainty\s+-setup\s+([\d.]+)",
        "hold_uncertainty": r"set_clock_uncertainty\s+-hold\s+([\d.]+)",
        "max_output": r"set_output_delay\s+-clock\s+po_clk\s+-max\s+(-?[\d.]+)",
        "min_output": r"set_output_delay\s+-clock\s+po_clk\s+-min\s+(-?[\d.]+)",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"Constraints: no {key.replace('_', ' ')} in {path}")
        found[key] = float(match.group(1))
    return found


def budget(pad, flop, load_pf, constraints, clock_slew, wire_pf, branch_ns, clock_load, data_load):
    """Slacks of both unequal-load cases with matched launches, and the rows that make up their sum."""
    early, late = constraints["early"], constraints["late"]
    after = -constraints["max_output"]
    before = constraints["min_output"]

    launch = {}
    for edge in EDGES:
        q_delay = flop.delay[edge](clock_slew, load_pf[edge] + wire_pf)
        q_slew = flop.transition[edge](clock_slew, load_pf[edge] + wire_pf)
        launch[edge] = (q_delay, q_slew)

    def arrival(edge, load):
        q_delay, q_slew = launch[edge]
        return q_delay, pad.delay[edge](q_slew, load)

    clock_flop_low, clock_pad_low = arrival("rise", clock_load[0])
    clock_flop_high, clock_pad_high = arrival("rise", clock_load[1])
    late_edge = max(EDGES, key=lambda edge: sum(arrival(edge, data_load[1])))
    early_edge = min(EDGES, key=lambda edge: sum(arrival(edge, data_load[0])))
    data_flop_high, data_pad_high = arrival(late_edge, data_load[1])
    data_flop_low, data_pad_low = arrival(early_edge, data_load[0])

    # Setup: data at the high load against the clock at the low load
    data_late = data_flop_high + data_pad_high + branch_ns
    clock_early = clock_flop_low + clock_pad_low + branch_ns
    setup = after - constraints["setup_uncertainty"] - (late * data_late - early * clock_early)

    # Hold: data at the low load against the clock at the high load
    data_early = data_flop_low + data_pad_low + branch_ns
    clock_late = clock_flop_high + clock_pad_high + branch_ns
    hold = before - constraints["hold_uncertainty"] + (early * data_early - late * clock_late)

    rows = {
        "window": after + before,
        "uncertainty": -(constraints["setup_uncertainty"] + constraints["hold_uncertainty"]),
        "load": -((data_pad_high - clock_pad_low) + (clock_pad_high - data_pad_low)),
        "flop": -((data_flop_high - clock_flop_low) + (clock_flop_high - data_flop_low)),
        "skew": -((late - 1.0) + (1.0 - early)) * 2 * branch_ns,
        "ocv": -((late - 1.0) * (data_late - branch_ns + clock_late - branch_ns)
                 + (1.0 - early) * (clock_early - branch_ns + data_early - branch_ns)),
    }
    rows["margin"] = sum(rows.values())
    if abs(rows["margin"] - (setup + hold)) > 1e-9:
        raise AssertionError("Budget: the rows do not add up to the two slacks")
    return {"setup": setup, "hold": hold, "rows": rows, "launch": launch}


class Line:
    """PO_DELAY's tapped line on po_clk and the fixed delay on each data pin, at one corner."""

    TAPS = 8

    def __init__(self, cell_library, io_library, flop, options):
        self.flop = flop
        self.options = options
        self.cell = Arc(cell_library, options.delay_cell, "X", "A")
        self.tap_mux = {pin: Arc(cell_library, options.tap_mux, "X", pin) for pin in ("A0", "A1", "A2", "A3")}
        self.out_mux = {pin: Arc(cell_library, options.out_mux, "X", pin) for pin in ("A0", "A1")}
        self.drive = Arc(cell_library, options.drive, "X", "A")
        self.pad = Arc(io_library, options.pad, "pad", "c2p")
        self.cell_in = pin_capacitance(cell_library, options.delay_cell, "A")
        self.tap_mux_in = {pin: pin_capacitance(cell_library, options.tap_mux, pin) for pin in self.tap_mux}
        self.out_mux_in = {pin: pin_capacitance(cell_library, options.out_mux, pin) for pin in self.out_mux}
        self.drive_in = pin_capacitance(cell_library, options.drive, "A")
        self.pad_in = pin_capacitance(io_library, options.pad, "c2p")
        self.table_low = min(self.pad.delay["rise"].load_axis[0], self.pad.delay["fall"].load_axis[0])

    def clock_stages(self, setting, edge):
        """Cells from the po_clk register to the pad input, each with the load it drives."""
        wire = self.options.tap_wire_pf
        half = setting // (self.TAPS // 2)
        mux_pin = f"A{setting % (self.TAPS // 2)}"
        stages = [(self.flop, self.cell_in[edge] + self.tap_mux_in["A0"][edge] + wire)]
        for tap in range(1, setting + 1):
            following = self.cell_in[edge] if tap < self.TAPS - 1 else 0.0
            stages.append((self.cell, following + self.tap_mux_in[f"A{tap % (self.TAPS // 2)}"][edge] + wire))
        stages.append((self.tap_mux[mux_pin], self.out_mux_in[f"A{half}"][edge] + wire))
        stages.append((self.out_mux[f"A{half}"], self.drive_in[edge] + wire))
        stages.append((self.drive, self.pad_in[edge] + self.options.wire_pf))
        return stages

    def data_stages(self, setting, edge):
        """Cells from a data register to its pad input. The data multiplexers take the select of po_clk's, with
        every input of a multiplexer joined, so the data pass the same multiplexer pins as po_clk."""
        wire = self.options.tap_wire_pf
        cells = self.options.data_cells
        half = setting // (self.TAPS // 2)
        mux_pin = f"A{setting % (self.TAPS // 2)}"
        joined_mux = sum(self.tap_mux_in[pin][edge] for pin in self.tap_mux_in)
        joined_out = sum(self.out_mux_in[pin][edge] for pin in self.out_mux_in)
        stages = [(self.flop, (self.cell_in[edge] if cells else joined_mux) + wire)]
        for number in range(1, cells + 1):
            stages.append((self.cell, (self.cell_in[edge] if number < cells else joined_mux) + wire))
        stages.append((self.tap_mux[mux_pin], joined_out + wire))
        stages.append((self.out_mux[f"A{half}"], self.drive_in[edge] + wire))
        stages.append((self.drive, self.pad_in[edge] + self.options.wire_pf))
        return stages

    def core(self, stages, edge):
        """Delay from the register clock to the pad input and the transition there."""
        slew = self.options.clock_slew
        total = 0.0
        for arc, load in stages:
            total += arc.delay[edge](slew, load)
            slew = arc.transition[edge](slew, load)
        return total, slew

    def arrivals(self, settings, loads):
        """Nominal arrival at the pin of rising po_clk for each setting, and of each data edge, by load."""
        clock = {}
        for setting in settings:
            delay, slew = self.core(self.clock_stages(setting, "rise"), "rise")
            for load in loads:
                clock[setting, load] = delay + self.pad.delay["rise"](slew, load)
        data = {}
        for setting in settings:
            for edge in EDGES:
                delay, slew = self.core(self.data_stages(setting, edge), edge)
                for load in loads:
                    data[setting, edge, load] = delay + self.pad.delay[edge](slew, load)
        return clock, data

    def pad_inputs(self, settings):
        clock = {setting: self.core(self.clock_stages(setting, "rise"), "rise")[0] for setting in settings}
        data = {(setting, edge): self.core(self.data_stages(setting, edge), edge)[0] for setting in settings
                for edge in EDGES}
        return clock, data


def setting_slacks(line, constraints, settings, loads, branch_ns):
    """Setup and hold slack of a data pin against po_clk for each setting and pair of loads, by data edge, with
    the late derate on one path and the early on the other."""
    early, late = constraints["early"], constraints["late"]
    after = -constraints["max_output"]
    before = constraints["min_output"]
    clock, data = line.arrivals(settings, loads)
    figures = {}
    for setting in settings:
        for clock_load in loads:
            clock_arrival = branch_ns + clock[setting, clock_load]
            for data_load in loads:
                entry = {}
                for edge in EDGES:
                    data_arrival = branch_ns + data[setting, edge, data_load]
                    entry[f"setup_{edge}"] = (after - constraints["setup_uncertainty"]
                                              - (late * data_arrival - early * clock_arrival))
                    entry[f"hold_{edge}"] = (before - constraints["hold_uncertainty"]
                                             + (early * data_arrival - late * clock_arrival))
                figures[setting, clock_load, data_load] = entry
    return figures


def write_figures(path, corner, figures, settings, loads, source):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"corner {corner}\nsource {source}\nparasitics none\ncase_analysis on\n")
        handle.write(f"settings {' '.join(str(setting) for setting in settings)}\n")
        handle.write(f"loads {' '.join(format(load, 'g') for load in loads)}\n")
        for (setting, clock_load, data_load), entry in sorted(figures.items()):
            handle.write(f"figure {setting} {clock_load:g} {data_load:g} "
                         + " ".join(f"{entry[key]:.6f}" for key in board_settings.FIGURES) + "\n")
        handle.write(f"end {len(figures)}\n")


def tolerated_difference(evaluate, low, high, step=0.05):
    """Largest difference of load between po_clk and the data pins at which one launch arrangement closes both."""
    best = None
    difference = 0.0
    while difference <= high - low + 1e-9:
        setups, holds = [], []
        base = low
        while base + difference <= high + 1e-9:
            case = evaluate((base, base + difference), (base, base + difference))
            setups.append(case["setup"])
            holds.append(case["hold"])
            base += step
        if min(setups) + min(holds) < 0.0:
            break
        best = (difference, min(setups), min(holds))
        difference = round(difference + step, 6)
    return best


def main():
    parser = argparse.ArgumentParser(description="Board budget of the position link at unequal loads")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--constraints", default=os.path.join(os.path.dirname(__file__), "..", "constraints",
                                                              "func.sdc"))
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_2", help="launch register cell")
    parser.add_argument("--clock-slew", type=float, default=0.06, help="transition at the registers' clock pins, ns")
    parser.add_argument("--wire-pf", type=float, default=0.01, help="wire into each pad input, pF")
    parser.add_argument("--branch-ns", type=float, default=0.0,
                        help="clock delay after the last common buffer, on each register, ns")
    parser.add_argument("--loads", type=float, nargs=2, default=[1.0, 10.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--out", required=True, help="file for the table")
    parser.add_argument("--pad", default="sg13g2_IOPadOut30mA", help="position link pad, for the PO_DELAY table")
    parser.add_argument("--delay-cell", default="sg13g2_dlygate4sd1_1", help="cell of the po_clk line and data paths")
    parser.add_argument("--tap-mux", default="sg13g2_mux4_1", help="multiplexer of four taps, also on each data path")
    parser.add_argument("--out-mux", default="sg13g2_mux2_1", help="multiplexer of the two halves")
    parser.add_argument("--drive", default="sg13g2_buf_8", help="buffer that drives each pad, on po_clk and the data")
    parser.add_argument("--data-cells", type=int, choices=range(4), default=1,
                        help="delay cells on each data path, ahead of its multiplexers")
    parser.add_argument("--tap-wire-pf", type=float, default=0.005,
                        help="wire on each node of the line and the data paths, pF")
    parser.add_argument("--settings", type=board_settings.setting_list, default=list(range(8)),
                        help="PO_DELAY settings offered, LOW..HIGH, default 0..7")
    parser.add_argument("--reset", type=int, default=2, help="PO_DELAY reset value")
    parser.add_argument("--load-step", type=float, default=1.0, help="step of the board load grid, pF")
    parser.add_argument("--matched-pf", type=float, default=6.0,
                        help="load difference to po_clk within which the reset setting must pass, pF")
    parser.add_argument("--figures", help="folder for the model's figures in the board check's format")
    options = parser.parse_args()

    constraints = read_constraints(options.constraints)
    if constraints["early"] >= 1.0 or constraints["late"] <= 1.0:
        sys.exit("Constraints: the derates are not early below 1 and late above 1")
    low, high = options.loads
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    say(f"Position link budget: window -{constraints['min_output']:.2f}..+{-constraints['max_output']:.2f} ns about "
        f"the po_clk pin edge, loads {low:g} to {high:g} pF, derates {constraints['early']:.2f}/"
        f"{constraints['late']:.2f}, uncertainty {constraints['hold_uncertainty']:.2f}/"
        f"{constraints['setup_uncertainty']:.2f} ns")
    say(f"Launch: {options.flop} on one clock leaf, clock transition {options.clock_slew:.3f} ns, "
        f"{options.wire_pf:.3f} pF of wire to the pad, {options.branch_ns:.3f} ns of unshared clock branch")

    results = {}
    lines_by_corner = {}
    for corner, (io_name, cell_name) in CORNERS.items():
        io_path = os.path.join(options.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib", io_name + ".lib")
        cell_path = os.path.join(options.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                                 cell_name + ".lib")
        say(f"Reading {io_name} and {cell_name}")
        io_library = parse_liberty(io_path)
        cell_library = parse_liberty(cell_path)
        flop = Arc(cell_library, options.flop, "Q", "CLK")
        clock_slew = options.clock_slew
        lines_by_corner[corner] = Line(cell_library, io_library, flop, options)
        for pad_name in PADS:
            pad = Arc(io_library, pad_name, "pad", "c2p")
            load_pf = pin_capacitance(io_library, pad_name, "c2p")

            def evaluate(clock_load, data_load, pad=pad, load_pf=load_pf):
                return budget(pad, flop, load_pf, constraints, clock_slew, options.wire_pf, options.branch_ns,
                              clock_load, data_load)

            result = evaluate((low, high), (low, high))
            result["pad"] = pad
            result["difference"] = tolerated_difference(evaluate, low, high)
            result["equal"] = [evaluate((load, load), (load, load)) for load in (low, high)]
            results[corner, pad_name] = result

    # Pad delays
    say()
    say("Pad delay into the board load, ns, at the transition that the launch register drives")
    say(f"{'corner':<6} {'pad':<21} {'c2p edge r/f':>13} "
        f"{'rise ' + format(low, 'g') + 'pF':>10} {'rise ' + format(high, 'g') + 'pF':>10} "
        f"{'fall ' + format(low, 'g') + 'pF':>10} {'fall ' + format(high, 'g') + 'pF':>10} {'ns/pF':>6}")
    for corner in CORNERS:
        for pad_name in PADS:
            result = results[corner, pad_name]
            launch = result["launch"]
            pad_rows = [result["pad"].delay[edge](launch[edge][1], load) for edge in EDGES for load in (low, high)]
            slope = (pad_rows[1] - pad_rows[0]) / (high - low)
            say(f"{corner:<6} {pad_name:<21} {launch['rise'][1]:>6.3f}/{launch['fall'][1]:<6.3f} "
                f"{pad_rows[0]:>10.3f} {pad_rows[1]:>10.3f} {pad_rows[2]:>10.3f} {pad_rows[3]:>10.3f} {slope:>6.3f}")

    # Budget of both unequal-load cases
    labels = [
        ("window", "available window (both sides of the edge)"),
        ("uncertainty", "clock uncertainty (setup and hold)"),
        ("load", "load spread, data pad at one load against po_clk's at the other"),
        ("flop", "clock-to-output spread of the launch registers"),
        ("skew", "core skew (a fixed offset cancels, OCV on unshared branches)"),
        ("ocv", "OCV on the register and pad delays"),
        ("margin", "margin left for both cases together"),
    ]
    light, heavy = format(low, "g"), format(high, "g")

    def row(label, values):
        say(f"{label:<64}" + "".join(cell(value) if isinstance(value, float) else f"{value:>9}" for value in values))

    for pad_name in PADS:
        found = [results[corner, pad_name] for corner in CORNERS]
        say()
        say(f"Budget with {pad_name}, ns (po_clk {light} pF with data {heavy} pF, and the reverse)")
        row("", list(CORNERS))
        for key, label in labels:
            if key == "margin":
                row("", ["-------"] * len(CORNERS))
            row(label, [result["rows"][key] for result in found])
        row(f"setup slack, po_clk {light} pF, data {heavy} pF, matched launch", [result["setup"] for result in found])
        row(f"hold slack, po_clk {heavy} pF, data {light} pF, matched launch", [result["hold"] for result in found])
        row("data register clock after po_clk register, at most (setup)", [result["setup"] for result in found])
        row("data register clock after po_clk register, at least (hold)", [-result["hold"] for result in found])
        row("each case at the best offset", [result["rows"]["margin"] / 2 for result in found])
        row("worst slack at equal loads, matched launch",
            [min(min(case["setup"], case["hold"]) for case in result["equal"]) for result in found])
        row("load difference that one arrangement tolerates, pF",
            [format_difference(result["difference"]) for result in found])

    # Verdict
    say()
    for pad_name in PADS:
        for corner in CORNERS:
            result = results[corner, pad_name]
            rows = result["rows"]
            share = -rows["load"]
            closes = rows["margin"] >= 0.0
            say(f"{pad_name} at the {corner} corner: the load spread alone takes {share:.3f} ns of the "
                f"{rows['window']:.1f} ns window, and with OCV and uncertainty the margin is {rows['margin']:+.3f} ns, "
                + ("so a launch offset between {:.3f} and {:.3f} ns closes both cases.".format(
                    -result["hold"], result["setup"]) if closes else
                   "so no launch arrangement closes both cases."))

    failures = delay_settings(options, constraints, lines_by_corner, say)
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {options.out}")
    if failures:
        sys.exit(f"Budget: FAILED, {len(failures)} failures of PO_DELAY with settings "
                 f"{min(options.settings)}..{max(options.settings)}, first: {failures[0]}")


def delay_settings(options, constraints, lines_by_corner, say):
    """PO_DELAY: offset of po_clk per setting, and the settings that close each board."""
    settings = options.settings
    every = list(range(Line.TAPS))
    loads = board_settings.load_list(options.loads[0], options.loads[1], options.load_step)
    say()
    say(f"PO_DELAY with {options.pad}: po_clk through {options.delay_cell} taps, {options.tap_mux} and "
        f"{options.out_mux}, data through {options.data_cells} {options.delay_cell}, and {options.tap_mux} and "
        f"{options.out_mux} on the same select with their inputs joined, each into {options.drive}; "
        f"{options.tap_wire_pf:.3f} pF of wire on each inner node, {options.wire_pf:.3f} pF "
        f"into each pad")

    # Offset of po_clk against the data at the pad inputs
    say()
    say("Rising po_clk after rising and falling data at the pad inputs, nominal, ns (equal pin loads add the same "
        "pad delay to both)")
    say(f"{'setting':>7}" + "".join(f"{corner + ' ' + edge:>12}" for corner in lines_by_corner for edge in EDGES))
    offsets = {}
    for corner, line in lines_by_corner.items():
        clock, data = line.pad_inputs(every)
        for setting in every:
            for edge in EDGES:
                offsets[corner, setting, edge] = clock[setting] - data[setting, edge]
    for setting in every:
        say(f"{setting:>7}" + "".join(f"{offsets[corner, setting, edge]:>12.3f}" for corner in lines_by_corner
                                      for edge in EDGES))
    steps = {corner: [offsets[corner, setting + 1, "rise"] - offsets[corner, setting, "rise"]
                      for setting in every[:-1]] for corner in lines_by_corner}
    for corner in lines_by_corner:
        say(f"{corner}: one step moves po_clk by {sum(steps[corner]) / len(steps[corner]):.3f} ns on average "
            f"({min(steps[corner]):.3f} to {max(steps[corner]):.3f}), settings 0..7 span "
            f"{offsets[corner, every[0], 'rise'] - offsets[corner, options.reset, 'rise']:+.3f} to "
            f"{offsets[corner, every[-1], 'rise'] - offsets[corner, options.reset, 'rise']:+.3f} ns about "
            f"setting {options.reset}, and falling data lags rising data by "
            f"{offsets[corner, options.reset, 'rise'] - offsets[corner, options.reset, 'fall']:.3f} ns")

    # Slacks of each setting and pair of loads, and the table
    figures_by_corner = {}
    for corner, line in lines_by_corner.items():
        figures_by_corner[corner] = setting_slacks(line, constraints, settings, loads, options.branch_ns)
        if options.figures:
            os.makedirs(options.figures, exist_ok=True)
            path = os.path.join(options.figures, f"board_settings_{corner}.txt")
            write_figures(path, corner, figures_by_corner[corner], settings, loads, "model po_link_budget.py")
            say(f"Wrote the model's figures to {path}")
    table_low = min(line.table_low for line in lines_by_corner.values())
    say()
    return board_settings.analyse(figures_by_corner, settings, loads, options.reset, options.matched_pf,
                                  table_low, say)


def cell(value):
    return f"{value + 0.0:>9.3f}".replace("-0.000", " 0.000")


def format_difference(found):
    return "none" if found is None else f"{found[0]:.2f}"


if __name__ == "__main__":
    main()
