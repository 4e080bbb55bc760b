#!/usr/bin/env python3
"""Pad list from the routed DEF"""

import argparse
import datetime
import hashlib
import math
import os
import re
import subprocess
import sys
import textwrap

PAD_PREFIX = "sg13g2_IOPad"
BOND_PREFIX = "bondpad_"
SIGNAL_MASTERS = {
    "sg13g2_IOPadIn": "in",
    "sg13g2_IOPadOut4mA": "out",
    "sg13g2_IOPadOut16mA": "out",
    "sg13g2_IOPadOut30mA": "out",
}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": ("core", "POWER"),
    "sg13g2_IOPadVss": ("core", "GROUND"),
    "sg13g2_IOPadIOVdd": ("I/O", "POWER"),
    "sg13g2_IOPadIOVss": ("I/O", "GROUND"),
}
REQUIRED_MODES = ("func", "shift")
REQUIRED_CORNERS = ("slow", "fast")
CORNER_ORDER = ("slow", "typ", "fast")
SIDE_ORDER = ("west", "north", "east", "south")
FIRST_CORNER = {"west": "south-west", "north": "north-west", "east": "north-east", "south": "south-east"}


class PadError(Exception):
    pass


def log(message):
    print(f"pad_list: {message}", file=sys.stderr, flush=True)


# Read the DEF as statements of the sections that matter
def def_statements(path):
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    section = None
    words = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                head = stripped.split()
                if not head:
                    continue
                if head[0] in wanted:
                    section = head[0]
                    words = []
                elif head[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    yield head[0], stripped.rstrip(";").split()
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section in ("NETS", "SPECIALNETS") and words and "+" in words:
                # Only the connections are needed, so the routing of a net is skipped
                if stripped.endswith(";"):
                    yield section, words
                    words = []
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words[:-1] if words[-1] == ";" else words
                words = []


def parse_def(path):
    units = None
    die = None
    design = None
    components = {}
    pins = {}
    nets = {}
    for section, words in def_statements(path):
        if section == "UNITS":
            units = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "DESIGN":
            design = words[1]
        elif section == "COMPONENTS" and words and words[0] == "-":
            master = words[2]
            if not (master.startswith(PAD_PREFIX) or master.startswith(BOND_PREFIX)):
                continue
            location = None
            for index, word in enumerate(words):
                if word in ("FIXED", "PLACED", "COVER") and words[index + 1] == "(":
                    location = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            components[words[1]] = {"master": master, "location": location}
        elif section == "PINS" and words and words[0] == "-":
            pins[words[1]] = parse_pin(words)
        elif section in ("NETS", "SPECIALNETS") and words and words[0] == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            nets.setdefault(words[1], []).extend(connections)
    if units is None or die is None:
        raise PadError(f"{path} has no UNITS or DIEAREA")
    return {"units": units, "die": die, "design": design, "components": components, "pins": pins, "nets": nets}


def parse_pin(words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    shape = None
    for index, word in enumerate(words):
        if word != "+" or index + 1 >= len(words):
            continue
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
        elif key == "USE":
            pin["use"] = words[index + 2]
        elif key == "LAYER":
            numbers = [float(words[index + offset]) for offset in (4, 5, 8, 9)]
            shape = (words[index + 2], numbers)
        elif key in ("FIXED", "PLACED", "COVER") and shape is not None:
            x, y = float(words[index + 3]), float(words[index + 4])
            layer, (x0, y0, x1, y1) = shape
            pin["ports"].append((layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2))
            shape = None
    return pin


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# Pair pads, bond pads and ports
def build_pads(layout, expected):
    units = layout["units"]
    components = layout["components"]
    pads = {name: item for name, item in components.items() if item["master"].startswith(PAD_PREFIX)}
    bonds = {name: item for name, item in components.items() if item["master"].startswith(BOND_PREFIX)}
    problems = []

    unknown = sorted({item["master"] for item in pads.values()} - set(SIGNAL_MASTERS) - set(SUPPLY_MASTERS))
    if unknown:
        raise PadError(f"pad cells of unknown kind: {', '.join(unknown)}")
    if len(pads) != expected:
        problems.append(f"found {len(pads)} pad cells, expected {expected}")

    # Bond pad centres. The DEF places a cell by the lower left corner of its rotated outline, and the bond
    # pad is square, so the centre lies half its size from there whatever the orientation.
    bond_centres = {}
    for name, item in bonds.items():
        size = re.search(r"(\d+(?:\.\d+)?)x(\d+(?:\.\d+)?)", item["master"])
        if not size or item["location"] is None or size.group(1) != size.group(2):
            problems.append(f"bond pad {name} ({item['master']}) has no square size or no place")
            continue
        half = float(size.group(1)) * units / 2
        bond_centres[name] = (item["location"][0] + half, item["location"][1] + half)

    # Nets and ports of each pad and bond pad pin
    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pin_net[(instance, pin)] = net
    net_port = {pin["net"] or name: name for name, pin in layout["pins"].items()}

    rows = []
    served = set()
    for name, item in sorted(pads.items()):
        master = item["master"]
        if master in SIGNAL_MASTERS:
            net = pin_net.get((name, "pad"))
            bond_names = [bond for bond in bond_centres if pin_net.get((bond, "pad")) == net] if net else []
        else:
            bond_names = [bond for bond in bond_centres if bond == f"IO_BOND_{name}"]
            net = pin_net.get((bond_names[0], "pad")) if bond_names else None
        if len(bond_names) != 1:
            problems.append(f"pad {name} has {len(bond_names)} bond pads")
            continue
        bond = bond_names[0]
        served.add(bond)
        port = net_port.get(net)
        if port is None:
            problems.append(f"pad {name} reaches no port (net {net})")
            continue
        pin = layout["pins"][port]
        centre = bond_centres[bond]

        # The port must have a shape on the bond pad itself
        if not any(math.dist(centre, (x, y)) < units * 0.01 for _, x, y in pin["ports"]):
            problems.append(f"port {port} has no shape on bond pad {bond} of pad {name}")
        nearest = min(pads, key=lambda other: math.dist(centre, pads[other]["location"][:2]))
        if nearest != name:
            problems.append(f"bond pad {bond} lies nearest to pad {nearest}, not to {name}")

        if master in SIGNAL_MASTERS:
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], pin["direction"])
            if direction != SIGNAL_MASTERS[master]:
                problems.append(f"port {port} is {pin['direction']} on pad cell {master}")
            domain = "I/O ring"
        else:
            domain, use = SUPPLY_MASTERS[master]
            if pin["use"] != use:
                problems.append(f"supply pad {name} ({master}) is on port {port} of use {pin['use']}")
            direction = pin["use"].lower()
            domain = f"{domain} ({port})"
        rows.append({
            "pad": name, "master": master, "bond": bond, "port": port, "direction": direction,
            "domain": domain, "x": centre[0] / units, "y": centre[1] / units,
            "side": side_of(centre[0], centre[1], layout["die"]),
        })

    for bond in sorted(set(bond_centres) - served):
        problems.append(f"bond pad {bond} serves no pad")
    padded_ports = {row["port"] for row in rows}
    for port in sorted(set(layout["pins"]) - padded_ports):
        problems.append(f"port {port} has no pad")
    if problems:
        raise PadError("; ".join(problems))

    # Number each side clockwise, seen from above, from the corner where it starts
    keys = {"west": lambda row: row["y"], "north": lambda row: row["x"],
            "east": lambda row: -row["y"], "south": lambda row: -row["x"]}
    ordered = []
    for side in SIDE_ORDER:
        on_side = sorted((row for row in rows if row["side"] == side), key=keys[side])
        for index, row in enumerate(on_side, start=1):
            row["order"] = index
            ordered.append(row)
    return ordered


# Read the port timing tables
def read_timing(locations):
    paths = []
    for location in locations:
        if os.path.isdir(location):
            paths.extend(sorted(os.path.join(location, name) for name in os.listdir(location)
                                if name.startswith("ports_") and name.endswith(".txt")))
        else:
            paths.append(location)
    if not paths:
        raise PadError(f"no timing tables in {' '.join(locations)}")
    rows = []
    sources = set()
    for path in paths:
        header = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("# database "):
                    sources.add(tuple(line.split()[2:4]))
                    continue
                if not line or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if header is None:
                    header = fields
                    continue
                if len(fields) != len(header):
                    raise PadError(f"{path}: row of {len(fields)} fields, header has {len(header)}: {line}")
                rows.append(dict(zip(header, fields)))
        if header is None:
            raise PadError(f"{path}: no table")
    if len(sources) != 1:
        raise PadError(f"timing tables come from {len(sources)} databases: {sorted(sources)}")
    return rows, sources.pop()


def number(text):
    return None if text == "-" else float(text)


def worst(entries, column):
    timed = [entry for entry in entries if number(entry[column]) is not None]
    if not timed:
        return None
    return min(timed, key=lambda entry: number(entry[column]))


def where(entry):
    return f"{entry['corner']}, {entry['edge_ns']} ns"


def port_key(port):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


def constraint_text(entry):
    kind = entry["class"]
    clock = entry["clock"]
    edges = {"rise": "rise", "fall": "fall", "fall+rise": "rise and fall"}.get(entry["clock_edges"], "")
    if kind == "clock":
        return f"clock {clock}, period {float(entry['bound_ns']):g} ns"
    if kind == "generated_clock":
        return f"generated clock {clock}"
    if kind == "static":
        return f"held at {float(entry['bound_ns']):g} by case analysis"
    if kind == "idle":
        return "no clock in this mode, blocked by case analysis"
    if kind == "bounded":
        return f"max delay {float(entry['bound_ns']):g} ns, hold cut"
    delay = "input" if entry["dir"] == "in" else "output"
    text = (f"{delay} delay {float(entry['delay_min_ns']):g} (min), {float(entry['delay_max_ns']):g} (max) ns"
            f" {'after' if entry['dir'] == 'in' else 'against'} {clock} {edges}")
    if kind == "cut":
        text += ", false path"
    if entry["note"] != "-":
        text += ", " + entry["note"].replace("_", " ").replace(",", "")
    return text


def timing_rows(ports, timing):
    by_port = {}
    for entry in timing:
        by_port.setdefault((entry["port"], entry["mode"]), []).append(entry)
    edges = sorted({float(entry["edge_ns"]) for entry in timing})
    corners = [corner for corner in CORNER_ORDER if any(entry["corner"] == corner for entry in timing)]
    missing = []
    for port in ports:
        for mode in REQUIRED_MODES:
            entries = by_port.get((port, mode), [])
            have = {(entry["corner"], float(entry["edge_ns"])) for entry in entries}
            for corner in REQUIRED_CORNERS:
                for edge in (min(edges), max(edges)):
                    if (corner, edge) not in have:
                        missing.append(f"{port} {mode} {corner} {edge:g}")
    extra = sorted({entry["port"] for entry in timing} - set(ports))
    if missing or extra:
        raise PadError(f"timing missing for {', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}"
                       f"{'; timing of ports without a pad: ' + ', '.join(extra) if extra else ''}")
    if len(edges) < 2:
        raise PadError(f"timing has one input edge only ({edges})")

    tables = {}
    for mode in REQUIRED_MODES:
        table = []
        for port in sorted(ports, key=port_key):
            entries = by_port[(port, mode)]
            kinds = {(entry["clock"], entry["delay_min_ns"], entry["delay_max_ns"], entry["bound_ns"],
                      entry["load_pf"]) for entry in entries}
            classes = {entry["class"] for entry in entries}
            if len(kinds) != 1 or (len(classes) != 1 and classes != {"timed", "bounded"}):
                raise PadError(f"{port} in {mode} is constrained differently across corners and edges")
            # An input with a port delay and a max delay into another clock is named after its worst path, which
            # can change with the corner. Show both constraints then.
            first = entries[0]
            constraint = constraint_text(first)
            if len(classes) == 2:
                first = next(entry for entry in entries if entry["class"] == "timed")
                bounded = next(entry for entry in entries if entry["class"] == "bounded")
                constraint = f"{constraint_text(first)}; {constraint_text(bounded)} into clk"
            setup = worst(entries, "setup_slack_ns")
            hold = worst(entries, "hold_slack_ns")
            if first["class"] in ("timed", "bounded") and setup is None:
                raise PadError(f"{port} in {mode} is {first['class']} without a setup slack")
            cut = "cut" if first["class"] in ("timed", "bounded", "cut") else "-"
            table.append({
                "port": port,
                "dir": first["dir"],
                "constraint": constraint,
                "load": f"{float(first['load_pf']):g}" if first["load_pf"] != "-" else "-",
                "edge": f"{min(edges):g} to {max(edges):g}" if first["dir"] == "in" else "-",
                "setup": f"{number(setup['setup_slack_ns']):.3f}" if setup else cut if first["class"] == "cut" else "-",
                "setup_at": where(setup) if setup else "-",
                "hold": f"{number(hold['hold_slack_ns']):.3f}" if hold else cut,
                "hold_at": where(hold) if hold else "-",
            })
        tables[mode] = table
    return tables, corners, edges, by_port


def figure(by_port, port, mode, column, pick=max):
    values = [number(entry[column]) for entry in by_port[(port, mode)] if number(entry[column]) is not None]
    if not values:
        raise PadError(f"no {column} for {port} in {mode}, which the board rules need")
    return pick(values)


def board_rules(by_port, edges, ports):
    outputs = [port for port in ports if by_port[(port, "func")][0]["dir"] == "out"]
    load = max(figure(by_port, port, mode, "load_pf") for port in outputs for mode in REQUIRED_MODES)
    clk_period = figure(by_port, "clk", "func", "bound_ns")
    spi_period = figure(by_port, "spi_sclk", "func", "bound_ns")
    spi_change = figure(by_port, "spi_mosi", "func", "delay_max_ns")
    spi_cs_change = figure(by_port, "spi_cs_n", "func", "delay_max_ns")
    miso_setup = figure(by_port, "spi_miso", "func", "delay_max_ns")
    miso_valid = spi_period / 2 - miso_setup
    rst_bound = figure(by_port, "rst_n", "func", "bound_ns")
    sync_setup = figure(by_port, "sync", "func", "setup_time_ns")
    sync_hold = figure(by_port, "sync", "shift", "hold_time_ns")
    sync_flops = {entry["setup_end"] for entry in by_port[("sync", "func")]}
    sync_flops |= {entry["hold_end"] for entry in by_port[("sync", "shift")]}
    if len(sync_flops) != 1:
        raise PadError(f"sync's setup and hold figures end at several pins: {', '.join(sorted(sync_flops))}")
    sync_flop = sync_flops.pop().rsplit("/", 1)[0]
    sync_least = clk_period + sync_setup + max(sync_hold, 0.0)
    sync_rule = 2 * clk_period + sync_setup
    spi_mhz = 1000 / spi_period
    return [
        f"Load every output with at most {load:g} pF, the load at which the outputs are timed above. Drive every "
        f"input with edges of {edges[0]:g} to {edges[-1]:g} ns between 10 and 90% of the swing.",

        f"The SPI port runs in mode 0 at up to {spi_mhz:g} MHz. The host must change spi_mosi at most "
        f"{spi_change:g} ns and spi_cs_n at most {spi_cs_change:g} ns after the falling edge of spi_sclk. The "
        f"constraints ask for spi_miso {miso_setup:g} ns before the rising edge that samples it, so spi_miso is "
        f"valid {miso_valid:g} ns after the falling edge of spi_sclk at {spi_mhz:g} MHz, and the host's setup "
        f"time must fit into the remaining {miso_setup:g} ns.",

        f"rst_n and sync are asynchronous. rst_n asserts every reset of the chip at once, within the "
        f"{rst_bound:g} ns bound of the table, and must be held low for at least 100 ns. Its release reaches clk "
        f"and ph_clk through their reset synchronisers.",

        f"sync enters a two-flop synchroniser on clk. Its first flop ({sync_flop}) has a setup time of "
        f"{sync_setup:.3f} ns and a hold time of {sync_hold:.3f} ns at the worst corner of these runs. A pulse of "
        f"any phase against clk is caught only if a rising clk edge finds it stable through that window, which "
        f"takes one clk period plus setup and hold, {sync_least:.2f} ns. Hold sync high for at least two clk "
        f"periods plus the setup time, 2 x {clk_period:g} + {sync_setup:.3f} = {sync_rule:.2f} ns, and low for "
        f"as long before the next rising edge. The second period is margin for the jitter of clk and for the "
        f"skew between the sync and clk pads, which these runs do not measure. The input pad delays a falling "
        f"edge more than a rising one at slow board edges, which lengthens a high pulse on its way in.",

        "The position link at unequal loads on po_clk and the data pins is described in the section Board "
        "rules of :doc:`integration`.",
    ]


# Write reStructuredText
def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def git_commit(directory):
    try:
        commit = subprocess.run(["git", "-C", directory, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", directory, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with local changes" if dirty else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def write_rst(args, layout, pads, timing, database, command):
    tables, corners, edges, by_port = timing
    def_path = os.path.abspath(args.def_file)
    database_path, database_time = database
    die = layout["die"]
    size = (die[2] - die[0]) / layout["units"]
    signals = [row["port"] for row in pads if row["direction"] in ("in", "out")]
    lines = []

    def add(text=""):
        lines.append(text)

    def prose(text):
        lines.append(textwrap.fill(text, width=115, break_long_words=False, break_on_hyphens=False))
        lines.append("")

    def heading(text, mark):
        lines.extend([text, mark * len(text), ""])

    add(".. Generated by scripts/pad_list.py from the routed layout. Do not edit it, run the script again.")
    add()
    heading(f"Pad list, {args.grade}" if args.grade else "Pad list", "=")
    prose(f"This page is generated by ``{command}``. It is read from the routed DEF "
          f"``{os.path.relpath(def_path, args.root)}`` of {stamp(def_path)} (SHA-256 starting "
          f"``{sha256(def_path)[:16]}``), written by the layout run of design {layout['design']} together with "
          f"its database ``{os.path.relpath(database_path, args.root)}`` of {database_time.replace('T', ' ')[:16]}, "
          f"whose port timing it shows. The checkout was at commit {git_commit(args.root)}.")
    prose(f"The die is {size:,.0f} um square with {len(pads)} pads, {len(signals)} for signals and "
          f"{len(pads) - len(signals)} for supplies. Each pad cell has a bond pad of its own outside it, towards "
          f"the die edge, and the port's pin is drawn on that bond pad. The centre given is that of the bond pad, "
          f"in um from the lower left corner of the die. Pads are numbered clockwise as seen from above, from the "
          f"corner where each side starts: the west side from its {FIRST_CORNER['west']} corner, the north side "
          f"from the {FIRST_CORNER['north']}, the east side from the {FIRST_CORNER['east']} and the south side "
          f"from the {FIRST_CORNER['south']} corner. The corner cells and the I/O fillers between the pads are not "
          f"listed.")

    heading("Pads", "-")
    prose("A signal pad takes its supplies from the ring (IOVDD and IOVSS for its driver and receiver, VDD and VSS "
          "for its core side), which the pad cells join by abutment. A supply pad feeds the ring of its domain. "
          "VDD and VSS are the core supply, and IOVDD and IOVSS the 3.3 V I/O supply.")
    add(rst_table(
        ["Side", "No.", "Bond pad centre (um)", "Pad cell", "Port", "Dir", "Supply"],
        [[row["side"], row["order"], f"{row['x']:.1f}, {row['y']:.1f}", row["master"], row["port"],
          row["direction"], row["domain"]] for row in pads]))
    add()

    heading("Board timing", "-")
    prose(f"Every figure is taken at the pin, with the constraints of each mode as sign-off reads them and the "
          f"parasitics of the routed database. Each signal is timed at the {', '.join(corners[:-1])} and "
          f"{corners[-1]} corners, each at both ends of the input edge range, {edges[0]:g} and {edges[-1]:g} ns "
          f"(10 to 90%). The slack is the worst of these runs, and the corner and input edge of the run that "
          f"gives it are shown beside it. Outputs carry the load shown.")
    prose("An input delay is the time from the clock edge at its pin to the data at the pin, at the earliest "
          "(min) and the latest (max). An output's data must reach its pin at least the max delay before the "
          "capturing clock edge, and no earlier than the min delay before the edge that the hold check uses. "
          "A multicycle moves those edges as the constraints say. \"cut\" marks a check that a false path removes.")
    prose("A clock pin is given with its period and without a slack, because the board paths that its clock "
          "times are those of the data pins. A pin held by case analysis has no path in that mode. Where a mode "
          "gives a pin no clock, no delay and no path, the run checked that the pin is a clock input that the "
          "case analysis keeps out of the chip in that mode.")
    for mode, title in (("func", "Functional mode"), ("shift", "Scan shift mode")):
        heading(title, "~")
        add(rst_table(
            ["Port", "Dir", "Constraint at the pin", "Load (pF)", "Edge (ns)", "Setup (ns)", "Setup at",
             "Hold (ns)", "Hold at"],
            [[row["port"], row["dir"], row["constraint"], row["load"], row["edge"], row["setup"], row["setup_at"],
              row["hold"], row["hold_at"]] for row in tables[mode]]))
        add()
    prose("These figures rest on the layout flow's own extraction, with one RC model for every corner, and not on "
          "sign-off's, which moves RC away from nominal at the slow and fast corners. The fast corner takes the "
          "memories' -55 C view. Outputs are timed at the full board load only, so a lighter load, which makes "
          "an output faster, is not covered by the hold figures. Input edges slower than the range above are not "
          "covered either.")

    heading("Board rules", "-")
    for paragraph in board_rules(by_port, edges, signals):
        prose(paragraph)
    if args.board_settings:
        heading("Position link delay", "-")
        prose("PO_DELAY sets the delay of po_clk against the data (doc/interface.rst). The table below is the "
              f"board check's table of settings on this layout (``{os.path.relpath(args.board_settings, args.root)}``"
              f" of {stamp(args.board_settings)}): the settings that meet setup and hold at the slow, typical and "
              "fast corners, by the load on po_clk (rows) and on a data pin (columns). A board takes a setting "
              "that appears under both its lightest and its heaviest data load.")
        add("::")
        add()
        for line in settings_table(args.board_settings):
            add("   " + line)
        add()
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def settings_table(path):
    """The table of PO_DELAY settings that the board check wrote, with its footnote."""
    lines = open(path, encoding="utf-8").read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Settings that meet setup and hold")]
    if len(starts) != 1:
        raise PadError(f"{path} holds no single table of settings")
    table = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        table.append(line)
    if len(table) < 12 or not table[-1].startswith("A board takes"):
        raise PadError(f"the table of settings in {path} is cut short")
    return table[:-1]


def main():
    parser = argparse.ArgumentParser(description="Write the pad list of the routed chip.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--timing", nargs="+", help="port timing tables of flow/port_timing.tcl")
    parser.add_argument("--out", help="reStructuredText page to write")
    parser.add_argument("--pads", type=int, default=56, help="number of pads that the DEF must have")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--board-settings", help="table of PO_DELAY settings written by the board check")
    parser.add_argument("--grade", help="speed grade that the port timing was made at, for the title")
    args = parser.parse_args()
    command = " ".join(["python3", os.path.relpath(os.path.abspath(sys.argv[0]), args.root)] + sys.argv[1:])

    try:
        log(f"reading {args.def_file}")
        layout = parse_def(args.def_file)
        pads = build_pads(layout, args.pads)
        log(f"{len(pads)} pads, each with its bond pad and port")
        for row in pads:
            log(f"  {row['side']:5} {row['order']:2}  {row['x']:8.1f} {row['y']:8.1f}  {row['master']:20} "
                f"{row['port']:12} {row['direction']:6} {row['domain']}")
        if args.out:
            if not args.timing:
                raise PadError("--out needs --timing")
            timing, database = read_timing(args.timing)
            expected_database = os.path.splitext(os.path.abspath(args.def_file))[0] + ".odb"
            if os.path.abspath(database[0]) != expected_database:
                raise PadError(f"timing is of {database[0]}, not of {expected_database}")
            odb_time = datetime.datetime.fromtimestamp(os.path.getmtime(expected_database))
            if odb_time.strftime("%Y-%m-%dT%H:%M:%S") != database[1]:
                raise PadError(f"timing is of the database of {database[1]}, which is now of {odb_time}")
            signals = [row["port"] for row in pads if row["direction"] in ("in", "out")]
            tables = timing_rows(signals, timing)
            log(f"{len(timing)} timing rows of {len(signals)} signal ports")
            write_rst(args, layout, pads, tables, database, command)
            log(f"wrote {args.out}")
    except PadError as error:
        log(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
