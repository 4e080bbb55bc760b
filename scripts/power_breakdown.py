#!/usr/bin/env python3
# Power by group and by unit of one or more workload windows, from the per-instance files of flow/power_breakdown.tcl
#
# Groups: the clock tree (buffers and inverters whose outputs are all in the clock network, with the switching power
# of the clock nets that they drive), clock gates, flops and latches, combinational cells (every other standard cell:
# logic, delay cells, ties, decap, fill, and the clock muxes and delay cells of the clock network), memories and pads.
# The four standard-cell groups must add up to report_power's sequential, combinational and clock groups, and all
# six to its total, each within the tolerance.
#
# Units: a cell whose name carries the hierarchy (u_core.u_seq..., u_core.g_lane[0].u_lane...) belongs to the
# unit instance under u_core, generate blocks included in the unit's name. The synthesis leaves most logic and
# its clock gates without hierarchy (_040373_, clockgate$_1, and the ECO's eco1__049280_); these are given to the
# unit of the registers and other named cells that they feed, the nearest ones by cells on the way and the most
# pins among those, or failing that to the unit that feeds them, and a clock gate to the unit of most of the
# registers that it clocks. Clock-tree cells without hierarchy make the row "clock tree (unassigned)", the pad
# ring the row "pads", and every other cell that the layout added without hierarchy (repair and hold buffers,
# remapped logic, scan lockups, decap, fill, ties) the row "layout-added".

import argparse
import collections
import os
import re
import sys

TOLERANCE = 0.005
GROUPS = ("clock_tree", "clock_gates", "flops", "combinational", "memories", "pads")
STANDARD = ("clock_tree", "clock_gates", "flops", "combinational")
GROUP_TITLES = {
    "clock_tree": "Clock tree (buffers, inverters, clock nets)",
    "clock_gates": "Clock gates",
    "flops": "Flops and latches",
    "combinational": "Combinational",
    "standard_cell": "Standard cells",
    "memories": "Memories",
    "pads": "Pads",
    "total": "Total",
}
REPORT_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("flops", "clock", "combinational", "memory", "pads")
COLUMN_OF_GROUP = {"clock_tree": "clock", "clock_gates": "clock", "flops": "flops",
                   "combinational": "combinational", "memories": "memory", "pads": "pads"}
ROW_UNATTRIBUTED = "synthesis logic (unattributed)"
ROW_CLOCK_TREE = "clock tree (unassigned)"
ROW_LAYOUT = "layout-added"
ROW_PADS = "pads"
ROW_TOP = "u_core (top level)"
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
DELAY = re.compile(r"^sg13g2_dly")
MEMORY = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^sg13g2_(IOPad|Corner|Filler\d)|^bondpad_")
SYNTHESIS = re.compile(r"^(_\d+_|clockgate\$_\d+|eco\d+__\d+_)$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class BreakdownError(Exception):
    pass


def read_instances(path):
    """The per-instance file of flow/power_breakdown.tcl, checked for completeness."""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: no such per-instance file")
    data = {"path": path, "header": {}, "report": {}, "masters": {}, "insts": [], "nets": {}, "clockpins": {}}
    ended = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended is not None:
                raise BreakdownError(f"{where}: text after the end line")
            kind = words[0]
            try:
                if kind == "format":
                    if words[1:] != ["spc-power-instances", "1"]:
                        raise BreakdownError(f"{where}: unknown format {' '.join(words[1:])}")
                    data["header"]["format"] = words[1]
                elif kind in ("window", "database", "database_time", "saif", "vectors", "clk_period_ns", "parasitics",
                              "annotated_pins", "corner"):
                    if len(words) < 2:
                        raise ValueError("no value")
                    data["header"][kind] = line.split(None, 1)[1].strip()
                elif kind == "report":
                    if len(words) != 6 or words[1] not in REPORT_GROUPS:
                        raise ValueError("report GROUP INTERNAL SWITCHING LEAKAGE TOTAL")
                    data["report"][words[1]] = tuple(float(word) for word in words[2:6])
                elif kind == "master":
                    if len(words) < 3:
                        raise ValueError("master NAME KEY=VALUE...")
                    fields = dict(word.split("=", 1) for word in words[2:])
                    for key in ("type", "sequential", "clock_gate", "buffer", "inverter", "memory", "macro"):
                        if key not in fields:
                            raise ValueError(f"no {key}=")
                    data["masters"][words[1]] = fields
                elif kind == "inst":
                    if len(words) != 11:
                        raise ValueError(f"{len(words)} fields, not 11")
                    ident = int(words[1])
                    if ident != len(data["insts"]):
                        raise ValueError(f"instance {ident} out of order")
                    if words[3] not in data["masters"]:
                        raise ValueError(f"master {words[3]} not described before")
                    if words[4] not in ("0", "1"):
                        raise ValueError("clock flag not 0 or 1")
                    power = tuple(float(word) for word in words[5:9])
                    outs = () if words[9] == "-" else tuple(int(word) for word in words[9].split(","))
                    ins = () if words[10] == "-" else tuple(int(word) for word in words[10].split(","))
                    data["insts"].append({"name": words[2].replace("\\", ""), "master": words[3],
                                          "clock_out": words[4] == "1", "power": power, "outs": outs, "ins": ins})
                elif kind == "net":
                    if len(words) != 4 or words[2] not in ("0", "1"):
                        raise ValueError("net ID CLOCK NAME")
                    data["nets"][int(words[1])] = (words[2] == "1", words[3].replace("\\", ""))
                elif kind == "clockpin":
                    if len(words) != 3:
                        raise ValueError("clockpin ID INTERNAL")
                    data["clockpins"][int(words[1])] = float(words[2])
                elif kind == "end":
                    if len(words) != 4:
                        raise ValueError("end INSTANCES NETS CLOCKPINS")
                    ended = tuple(int(word) for word in words[1:4])
                else:
                    raise ValueError(f"unknown line kind {kind}")
            except (ValueError, IndexError) as error:
                raise BreakdownError(f"{where}: cannot read the line ({error}): {line.strip()[:120]}")
    if ended is None:
        raise BreakdownError(f"{path}: no end line, the file is incomplete")
    counts = (len(data["insts"]), len(data["nets"]), len(data["clockpins"]))
    if counts != ended:
        raise BreakdownError(f"{path}: {counts[0]} instances, {counts[1]} nets and {counts[2]} clock pins, "
                             f"but the end line gives {ended[0]}, {ended[1]} and {ended[2]}")
    for key in ("window", "corner"):
        if key not in data["header"]:
            raise BreakdownError(f"{path}: no {key} line")
    missing = [group for group in REPORT_GROUPS if group not in data["report"]]
    if missing:
        raise BreakdownError(f"{path}: no report line of {', '.join(missing)}")
    for ident, inst in enumerate(data["insts"]):
        for net in inst["outs"] + inst["ins"]:
            if net not in data["nets"]:
                raise BreakdownError(f"{path}: instance {inst['name']} names net {net}, which has no net line")
    for ident in data["clockpins"]:
        if ident >= len(data["insts"]):
            raise BreakdownError(f"{path}: clock pin of instance {ident}, which has no inst line")
    return data


def flag(master, key):
    return master.get(key) == "1"


def group_of(inst, master):
    """The breakdown's group of a cell."""
    name = inst["master"]
    if master["type"].startswith("PAD") or master["type"] == "COVER" or PAD.match(name):
        return "pads"
    if MEMORY.match(name) or flag(master, "memory") or flag(master, "macro") or master["type"] == "BLOCK":
        return "memories"
    if CLOCK_GATE.match(name) or flag(master, "clock_gate"):
        return "clock_gates"
    if flag(master, "sequential"):
        return "flops"
    if inst["clock_out"] and (flag(master, "buffer") or flag(master, "inverter")) and not DELAY.match(name):
        return "clock_tree"
    return "combinational"


def report_group_of(inst, master, group):
    """report_power's own group of a cell, to show that the instances cover the same design."""
    if group == "memories":
        return "Macro"
    if group == "pads":
        return "Pad"
    # The timer puts a cell into the clock group where none of its outputs is off the clock network, which takes
    # in the decap and fill cells, which have no signal pins at all
    if inst["clock_out"] or not (inst["outs"] or inst["ins"]):
        return "Clock"
    if flag(master, "sequential"):
        return "Sequential"
    return "Combinational"


def unit_of_name(name):
    """The unit of a name that carries the hierarchy, or None."""
    if name.startswith("u_pads.") or name.startswith("IO_"):
        return ROW_PADS
    if not name.startswith("u_core."):
        return None
    parts = name.split(".")
    for index in range(1, len(parts) - 1):
        if not parts[index].startswith("g_"):
            return ".".join(parts[:index + 1])
    return ROW_TOP


def vote(counter):
    """Most votes, and the first name among equals, so that every run gives the same."""
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


def attribute(data, groups, units):
    """Units of the cells without hierarchy, through the nets. Returns the unit by instance for those that got one."""
    insts = data["insts"]
    clock_net = {ident: net[0] for ident, net in data["nets"].items()}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for ident, inst in enumerate(insts):
        for net in inst["outs"]:
            drivers[net].append(ident)
        for net in inst["ins"]:
            loads[net].append(ident)
    label = {ident: unit for ident, unit in enumerate(units) if unit is not None and unit != ROW_PADS}
    eligible = {ident for ident, inst in enumerate(insts) if ident not in label and units[ident] != ROW_PADS
                and groups[ident] not in ("memories", "pads", "clock_tree")
                and (groups[ident] == "clock_gates" or not insts[ident]["clock_out"])}

    # Clock gates: the unit of most of the named registers that they clock, through the clock tree
    for ident in sorted(eligible):
        if groups[ident] != "clock_gates":
            continue
        votes = collections.Counter()
        seen = {ident}
        frontier = [ident]
        while frontier:
            following = []
            for cell in frontier:
                for net in insts[cell]["outs"]:
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in label:
                            votes[label[load]] += 1
                        elif insts[load]["clock_out"]:
                            following.append(load)
            frontier = following
        if votes:
            label[ident] = vote(votes)
            eligible.discard(ident)

    # Logic: the unit of the nearest named cells that it feeds, over data nets
    frontier = sorted(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in insts[cell]["ins"]:
                if clock_net[net]:
                    continue
                for driver in drivers[net]:
                    if driver in eligible and driver not in label:
                        votes[driver][label[cell]] += 1
        for driver, counter in votes.items():
            label[driver] = vote(counter)
        frontier = sorted(votes)

    # What feeds nothing named: the unit that feeds it
    frontier = sorted(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in insts[cell]["outs"]:
                if clock_net[net]:
                    continue
                for load in loads[net]:
                    if load in eligible and load not in label:
                        votes[load][label[cell]] += 1
        for load, counter in votes.items():
            label[load] = vote(counter)
        frontier = sorted(votes)
    return label


def add(into, power):
    for index in range(4):
        into[index] += power[index]


def close(value, reference, tolerance):
    return abs(value - reference) <= tolerance * abs(reference) + 1e-12


def breakdown(data, tolerance, check_figures=None):
    """The figures of one window, in W, after the checks against report_power."""
    insts = data["insts"]
    masters = data["masters"]
    window = data["header"]["window"]
    groups = [group_of(inst, masters[inst["master"]]) for inst in insts]

    # Units by name, then the clock tree and the layout's cells, then the synthesis logic through the nets
    units = []
    for ident, inst in enumerate(insts):
        unit = unit_of_name(inst["name"])
        if unit is None and groups[ident] == "pads":
            unit = ROW_PADS
        units.append(unit)
    label = attribute(data, groups, units)
    rows = []
    attributed = [0.0] * 4
    attributed_cells = 0
    for ident, inst in enumerate(insts):
        if units[ident] is not None:
            rows.append(units[ident])
        elif groups[ident] == "clock_tree" or (inst["clock_out"] and groups[ident] != "clock_gates"
                                                and not SYNTHESIS.match(inst["name"])):
            rows.append(ROW_CLOCK_TREE)
        elif SYNTHESIS.match(inst["name"]):
            if ident in label:
                rows.append(label[ident])
                add(attributed, inst["power"])
                attributed_cells += 1
            else:
                rows.append(ROW_UNATTRIBUTED)
        else:
            rows.append(ROW_LAYOUT)

    # Sums
    group_power = {group: [0.0] * 4 for group in GROUPS}
    report_power = {group: [0.0] * 4 for group in REPORT_GROUPS[:-1]}
    unit_power = collections.defaultdict(lambda: {column: 0.0 for column in COLUMNS})
    unit_attributed = collections.defaultdict(float)
    clock = collections.defaultdict(lambda: [0.0] * 4)
    for ident, inst in enumerate(insts):
        group = groups[ident]
        master = masters[inst["master"]]
        add(group_power[group], inst["power"])
        add(report_power[report_group_of(inst, master, group)], inst["power"])
        unit_power[rows[ident]][COLUMN_OF_GROUP[group]] += inst["power"][3]
        if SYNTHESIS.match(inst["name"]) and ident in label and units[ident] is None:
            unit_attributed[rows[ident]] += inst["power"][3]
        if inst["clock_out"]:
            part = {"clock_tree": "tree", "clock_gates": "gates", "pads": "pads"}.get(group, "other")
            add(clock[part], inst["power"])
    clock_pins = sum(data["clockpins"].values())
    flops_internal = sum(insts[ident]["power"][0] for ident in data["clockpins"])

    # Checks against report_power
    report = data["report"]
    failures = []
    total = sum(group_power[group][3] for group in GROUPS)
    standard = sum(group_power[group][3] for group in STANDARD)
    report_standard = sum(report[group][3] for group in ("Sequential", "Combinational", "Clock"))
    checks = [("total", total, "report_power's Total", report["Total"][3], "W"),
              ("standard cells", standard, "report_power's Sequential, Combinational and Clock",
               report_standard, "W"),
              ("memories", group_power["memories"][3], "report_power's Macro", report["Macro"][3], "W"),
              ("pads", group_power["pads"][3], "report_power's Pad", report["Pad"][3], "W")]
    if check_figures:
        figures = read_figures(check_figures)
        checks.append(("standard cells", standard * 1e3, f"standard_cell_mw of {check_figures}",
                       figures["standard_cell_mw"], "mW"))
        checks.append(("total", total * 1e3, f"total_mw of {check_figures}", figures["total_mw"], "mW"))
    for what, value, source, reference, unit in checks:
        if not close(value, reference, tolerance):
            failures.append(f"{window} window: the instances' {what} come to {value:.6e} {unit}, "
                            f"{source} to {reference:.6e} {unit}, more than {tolerance:.1%} apart")
    if failures:
        raise BreakdownError("; ".join(failures))

    # report_power's own groups, shown beside its figures; only the totals above must agree
    for group in REPORT_GROUPS[:-1]:
        if not close(report_power[group][3], report[group][3], tolerance):
            print(f"Breakdown: note: {window} window, report_power's {group} group is {report[group][3]:.6e}, "
                  f"the instances that it would hold come to {report_power[group][3]:.6e}")

    layout_units = collections.defaultdict(float)
    for ident, inst in enumerate(insts):
        if rows[ident] == ROW_LAYOUT:
            layout_units[label.get(ident, "none")] += inst["power"][3]
    ranked = sorted(range(len(insts)), key=lambda ident: (-insts[ident]["power"][3], insts[ident]["name"]))
    top = ranked[:10]
    top_standard = [ident for ident in ranked if groups[ident] in STANDARD][:10]
    return {"window": window, "data": data, "groups": group_power, "report_groups": report_power,
            "total": total, "standard": standard, "report_standard": report_standard, "units": unit_power,
            "unit_attributed": unit_attributed, "attributed": attributed, "attributed_cells": attributed_cells,
            "unattributed_cells": sum(1 for row in rows if row == ROW_UNATTRIBUTED),
            "clock": clock, "clock_pins": clock_pins, "flops_internal": flops_internal,
            "layout_units": layout_units,
            "top": [(insts[ident]["name"], insts[ident]["master"], groups[ident], rows[ident],
                     insts[ident]["power"]) for ident in top],
            "top_standard": [(insts[ident]["name"], insts[ident]["master"], groups[ident], rows[ident],
                              insts[ident]["power"]) for ident in top_standard]}


def read_figures(path):
    """standard_cell_mw and total_mw of flow/power_report.tcl's figures."""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: no such figures file of the power check")
    figures = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(NUMBER, words[1]):
                figures[words[0]] = float(words[1])
    for key in ("standard_cell_mw", "total_mw"):
        if key not in figures:
            raise BreakdownError(f"{path}: no {key}")
    return figures


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def row_order(names):
    special = [ROW_UNATTRIBUTED, ROW_CLOCK_TREE, ROW_LAYOUT, ROW_PADS]
    return sorted((name for name in names if name not in special), key=natural) + \
        [name for name in special if name in names]


def mw(value):
    return value * 1e3


def write_figures(result, path):
    data = result["data"]
    lines = [f"{key} {data['header'][key]}" for key in
             ("window", "corner", "database", "database_time", "saif", "vectors", "clk_period_ns", "parasitics",
              "annotated_pins")
             if key in data["header"]]
    lines.append(f"instances {len(data['insts'])}")
    for group in REPORT_GROUPS:
        lines.append(f"report_{group.lower()}_mw {mw(data['report'][group][3]):.6f}")
    lines.append(f"report_standard_cell_mw {mw(result['report_standard']):.6f}")
    for group in REPORT_GROUPS[:-1]:
        lines.append(f"instances_{group.lower()}_mw {mw(result['report_groups'][group][3]):.6f}")
    for group in GROUPS:
        values = result["groups"][group]
        for index, part in enumerate(("internal", "switching", "leakage")):
            lines.append(f"group_{group}_{part}_mw {mw(values[index]):.6f}")
        lines.append(f"group_{group}_mw {mw(values[3]):.6f}")
    lines.append(f"group_standard_cell_mw {mw(result['standard']):.6f}")
    lines.append(f"group_total_mw {mw(result['total']):.6f}")
    clock = result["clock"]
    lines.append(f"clock_net_switching_tree_mw {mw(clock['tree'][1]):.6f}")
    lines.append(f"clock_buffer_internal_mw {mw(clock['tree'][0]):.6f}")
    lines.append(f"clock_buffer_leakage_mw {mw(clock['tree'][2]):.6f}")
    lines.append(f"clock_net_switching_gates_mw {mw(clock['gates'][1]):.6f}")
    lines.append(f"clock_gate_internal_mw {mw(clock['gates'][0]):.6f}")
    lines.append(f"clock_network_other_mw {mw(clock['other'][3]):.6f}")
    lines.append(f"clock_net_switching_other_mw {mw(clock['other'][1]):.6f}")
    lines.append(f"clock_input_pads_mw {mw(clock['pads'][3]):.6f}")
    lines.append(f"flop_clock_pin_internal_estimate_mw {mw(result['clock_pins']):.6f}")
    lines.append(f"flop_internal_mw {mw(result['flops_internal']):.6f}")
    for unit in row_order(result["units"]):
        values = result["units"][unit]
        key = unit.replace(" ", "_").replace("(", "").replace(")", "")
        for column in COLUMNS:
            lines.append(f"unit_{key}_{column}_mw {mw(values[column]):.6f}")
        lines.append(f"unit_{key}_total_mw {mw(sum(values.values())):.6f}")
        if unit in result["unit_attributed"]:
            lines.append(f"unit_{key}_attributed_mw {mw(result['unit_attributed'][unit]):.6f}")
    lines.append(f"attributed_cells {result['attributed_cells']}")
    lines.append(f"attributed_mw {mw(result['attributed'][3]):.6f}")
    lines.append(f"unattributed_cells {result['unattributed_cells']}")
    for unit in row_order(result["layout_units"]):
        key = unit.replace(" ", "_").replace("(", "").replace(")", "")
        lines.append(f"layout_added_near_{key}_mw {mw(result['layout_units'][unit]):.6f}")
    for rank, (name, master, group, row, power) in enumerate(result["top"], 1):
        lines.append(f"top_{rank} {name} {master} {group} {row.replace(' ', '_')} {mw(power[3]):.6f}")
    for rank, (name, master, group, row, power) in enumerate(result["top_standard"], 1):
        lines.append(f"top_standard_cell_{rank} {name} {master} {group} {row.replace(' ', '_')} {mw(power[3]):.6f}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def justify(cell, width, right):
    return str(cell).rjust(width) if right else str(cell).ljust(width)


def simple_table(title_column, spans, header, rows):
    """A reStructuredText simple table with one row of spanning titles over the columns."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *[row for row in rows if row])]
    widths[0] = max(widths[0], len(title_column[0]))
    numeric = [index > 0 and all(re.fullmatch(NUMBER, str(row[index])) for row in rows if row)
               for index in range(len(header))]
    # Spanning titles may need more room than their columns
    position = 1
    for title, count in spans:
        room = sum(widths[position:position + count]) + 2 * (count - 1)
        if len(title) > room:
            widths[position + count - 1] += len(title) - room
        position += count
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    if not spans:
        lines.append("  ".join(justify(cell, width, numeric[index])
                               for index, (cell, width) in enumerate(zip(header, widths))).rstrip())
        lines.append(border)
        header = None
    cells = [title_column[0].ljust(widths[0])]
    underline = ["-" * widths[0]]
    position = 1
    for title, count in spans:
        width = sum(widths[position:position + count]) + 2 * (count - 1)
        cells.append(title.ljust(width))
        underline.append("-" * width)
        position += count
    if header is not None:
        lines.append("  ".join(cells).rstrip())
        lines.append("  ".join(underline))
        lines.append("  ".join(justify(cell, width, numeric[index])
                               for index, (cell, width) in enumerate(zip(header, widths))).rstrip())
        lines.append(border)
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(justify(cell, width, numeric[index])
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(border)
    return lines


def window_title(window):
    return {"full": "Full load", "idle": "Idle"}.get(window, window)


def write_rst(results, path):
    first = results[0]["data"]["header"]
    lines = [f"Power by group and by unit, typical corner, {first.get('parasitics', '')} parasitics, "
             f"from {first.get('database', '')} of {first.get('database_time', '')}; in mW.", ""]
    spans = [(f"{window_title(result['window'])} ({os.path.basename(result['data']['header'].get('saif', ''))}, "
              f"{result['data']['header'].get('vectors', 'vectors not named')} at clk "
              f"{result['data']['header'].get('clk_period_ns', '?')} ns)", 4) for result in results]
    rows = []
    for group in GROUPS[:4] + ("standard_cell",) + GROUPS[4:] + ("total",):
        row = [GROUP_TITLES[group]]
        for result in results:
            if group == "standard_cell":
                values = [sum(result["groups"][name][index] for name in STANDARD) for index in range(4)]
            elif group == "total":
                values = [sum(result["groups"][name][index] for name in GROUPS) for index in range(4)]
            else:
                values = result["groups"][group]
            row += [f"{mw(value):.3f}" for value in values]
        rows.append(row)
        if group in ("combinational", "standard_cell", "pads"):
            rows.append(None)
    if rows[-1] is None:
        rows.pop()
    header = ["(mW)"] + ["Internal", "Switching", "Leakage", "Total"] * len(results)
    lines += simple_table(["Group"], [(title, 4) for title, _ in spans], header, rows)
    lines.append("")
    lines.append("report_power: " + "; ".join(
        f"{result['window']} standard cells {mw(result['report_standard']):.3f}, total "
        f"{mw(result['data']['report']['Total'][3]):.3f}" for result in results) + ".")
    lines.append("")

    names = row_order(set().union(*(result["units"] for result in results)))
    rows = []
    for name in names:
        row = [name]
        for result in results:
            values = result["units"].get(name, {column: 0.0 for column in COLUMNS})
            row += [f"{mw(values[column]):.3f}" for column in COLUMNS] + [f"{mw(sum(values.values())):.3f}"]
        rows.append(row)
    rows.append(None)
    row = ["Total"]
    for result in results:
        row += [f"{mw(sum(values[column] for values in result['units'].values())):.3f}" for column in COLUMNS]
        row.append(f"{mw(result['total']):.3f}")
    rows.append(row)
    header = ["(mW)"] + ["Flops", "Clock", "Comb.", "Memory", "Pads", "Total"] * len(results)
    lines += simple_table(["Unit"], [(window_title(result["window"]), 6) for result in results], header, rows)
    lines.append("")
    lines.append("Clock counts clock gates and clock-tree cells. " + " ".join(
        f"{window_title(result['window'])}: {result['attributed_cells']} cells of the synthesis without hierarchy "
        f"({mw(result['attributed'][3]):.3f} mW) were given to units through their nets, "
        f"{result['unattributed_cells']} stayed without a unit." for result in results))
    lines.append("")

    rows = []
    clock_rows = (
        ("Clock nets driven by the tree (switching)", lambda r: r["clock"]["tree"][1]),
        ("Clock buffers and inverters (internal)", lambda r: r["clock"]["tree"][0]),
        ("Clock buffers and inverters (leakage)", lambda r: r["clock"]["tree"][2]),
        ("Clock tree", lambda r: r["clock"]["tree"][3]),
        ("Gated clock nets (switching)", lambda r: r["clock"]["gates"][1]),
        ("Clock gates (internal and leakage)", lambda r: r["clock"]["gates"][0] + r["clock"]["gates"][2]),
        ("Clock muxes and delay cells (in combinational)", lambda r: r["clock"]["other"][3]),
        ("Clock input pads (in pads)", lambda r: r["clock"]["pads"][3]),
        ("Flop and latch clock pins, internal (estimate, in flops)", lambda r: r["clock_pins"]),
    )
    for title, value in clock_rows:
        rows.append([title] + [f"{mw(value(result)):.3f}" for result in results])
    lines += simple_table(["Clock power"], [], ["Clock power"] + [window_title(r["window"]) for r in results], rows)
    lines.append("")
    lines.append("The timer counts a register's clock-pin internal power in the register's own internal power; "
                 "the estimate is that internal power again with every other pin of the registers held still.")
    lines.append("")

    for key, what in (("top", "instances"), ("top_standard", "standard cells")):
        for result in results:
            lines.append(f"The ten {what} of highest power, {window_title(result['window']).lower()}:")
            lines.append("")
            rows = [[str(rank), name, master, row, f"{mw(power[3]):.3f}"]
                    for rank, (name, master, group, row, power) in enumerate(result[key], 1)]
            lines += simple_table(["Rank"], [], ["Rank", "Instance", "Cell", "Unit", "mW"], rows)
            lines.append("")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", nargs="+", required=True,
                        help="per-instance files of flow/power_breakdown.tcl, one for each window")
    parser.add_argument("--figures", required=True,
                        help="key/value file to write for each window; {window} stands for the window's name")
    parser.add_argument("--rst", help="reStructuredText tables of all windows side by side")
    parser.add_argument("--check-figures",
                        help="figures of flow/power_report.tcl to compare with, {window} for the window's name")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="largest share of difference")
    args = parser.parse_args()
    outputs = [args.figures.format(window=window) for window in ("full", "idle")] + ([args.rst] if args.rst else [])
    try:
        results = []
        for path in args.instances:
            data = read_instances(path)
            window = data["header"]["window"]
            if any(result["window"] == window for result in results):
                raise BreakdownError(f"{path}: window {window} given twice")
            check = args.check_figures.format(window=window) if args.check_figures else None
            results.append(breakdown(data, args.tolerance, check))
        grades = {(result["data"]["header"].get("vectors"), result["data"]["header"].get("clk_period_ns"))
                  for result in results}
        if len(grades) > 1:
            raise BreakdownError("the windows rest on different vectors or clk periods: %s" % sorted(map(str, grades)))
    except BreakdownError as error:
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
        print(f"Breakdown: FAILED: {error}")
        return 1
    for result in results:
        path = args.figures.format(window=result["window"])
        write_figures(result, path)
        header = result["data"]["header"]
        print(f"Breakdown: {result['window']} window, standard cells {mw(result['standard']):.3f} mW "
              f"(report_power {mw(result['report_standard']):.3f}), total {mw(result['total']):.3f} mW "
              f"(report_power {mw(result['data']['report']['Total'][3]):.3f}), from "
              f"{header.get('vectors', 'vectors not named')} at clk {header.get('clk_period_ns', '?')} ns, wrote {path}")
    if args.rst:
        write_rst(results, args.rst)
        print(f"Breakdown: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
