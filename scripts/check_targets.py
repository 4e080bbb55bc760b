#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import datetime
import os
import re
import sys
from pathlib import Path

START_UTILISATION_PCT = 52.0
START_UTILISATION_TOLERANCE_PCT = 1.0
SQUARE_RATIO = 1.10
INSERTION_NS = 3.5
SKEW_NS = 0.6
SRAM_LEAD_NS = (0.0, 0.25)
FLOP_SPREAD_NS = 0.35
HOLD_AREA_PCT = 8.0
FULL_POWER_MW = 16.3
IDLE_POWER_PCT = 15.0
PADS_PER_SIDE = 14
SUPPLY_PADS_PER_SIDE = 4

# Signal ports by side, as the pad list gives them
PAD_SIDES = [
    (r"ph_.*", "west"),
    (r"po_.*", "east"),
    (r"clk|rst_n|sync|spi_.*|irq", "south"),
    (r"test_mode|scan_.*", "north"),
]

# Cells that hold repair adds: the repair names its buffers hold<n>. Delay cells that synthesis did not place
# are counted with them, although setup repair names a few of its own that way (rebuffer<n>, load_slew<n>).
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")

rows = []


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def record(name, limit, measured, ok, source, plan=False):
    if plan:
        rows.append((name, limit, measured, "met" if ok else "missed", source))
    else:
        rows.append((name, limit, measured, "pass" if ok else "FAIL", source))


def cannot(name, limit, reason, source):
    rows.append((name, limit, f"not measured: {reason}", "FAIL", source))


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows_found = [(int(x) / units, int(y) / units, int(count), int(step) / units, site)
                  for site, x, y, count, step in
                  re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("\nEND COMPONENTS", start)]
    declared = int(re.match(r"\nCOMPONENTS (\d+)", body).group(1))
    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = (master, (int(placed.group(1)) / units, int(placed.group(2)) / units,
                                                       placed.group(3)) if placed else None)
    if len(components) != declared:
        raise ValueError(f"{len(components)} components parsed, {declared} declared")
    port_pads = {}
    for port, inst, pin in re.findall(r"\( PIN (\S+) \) \( (\S+) (\S+) \)", text):
        port_pads[port.replace("\\", "")] = inst.replace("\\", "")
    return die, rows_found, components, port_pads


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if not value:
            raise ValueError(f"{path} line {number}: no value")
        figures.setdefault(key, []).append(value)
    return {key: values[0] if len(values) == 1 else values for key, values in figures.items()}


def netlist_masters(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the latest stage")
    parser.add_argument("--database", required=True, help="database the DEF and the figures were made from")
    parser.add_argument("--netlist", required=True, help="synthesised netlist")
    parser.add_argument("--start-netlist", help="netlist that sized the floorplan, if not the synthesised one (an ECO)")
    parser.add_argument("--clock", action="append", default=[], help="clock figures of one corner")
    parser.add_argument("--power-full", required=True)
    parser.add_argument("--power-idle", required=True)
    parser.add_argument("--workload", required=True, help="bench verdict of the workload run on the netlist")
    parser.add_argument("--vectors", help="workload vectors that the power figures must rest on")
    parser.add_argument("--period-ns", help="clk period in ns that the power figures must rest on")
    parser.add_argument("--source", help="note of the stage that the database was copied from")
    parser.add_argument("--out", required=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit_lef = f"{flow_home}/platforms/ihp-sg13g2/lef"
    sram_lef = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser.add_argument("--lef", action="append", default=[
        f"{kit_lef}/sg13g2_tech.lef", f"{kit_lef}/sg13g2_stdcell.lef", f"{kit_lef}/sg13g2_io.lef",
        f"{kit_lef}/bondpad_70x70.lef", f"{sram_lef}/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
        f"{sram_lef}/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"])
    args = parser.parse_args()

    # List the inputs and their dates
    print("Targets: inputs")
    args.start_netlist = args.start_netlist or args.netlist
    inputs = [args.def_file, args.database, args.netlist, args.start_netlist, *args.clock, args.power_full, args.power_idle,
              args.workload]
    for path in inputs:
        print(f"  {stamp(path) if os.path.exists(path) else 'missing         '}  {path}")
    for path in (args.def_file, args.netlist):
        if not os.path.exists(path):
            print(f"Targets: FAILED, {path} is missing")
            return 1
    database_time = datetime.datetime.fromtimestamp(os.path.getmtime(args.database)).strftime("%Y-%m-%dT%H:%M:%S") \
        if os.path.exists(args.database) else None
    stage = os.path.basename(args.database)
    if args.source:
        if not os.path.exists(args.source):
            print(f"Targets: FAILED, {args.source} is missing")
            return 1
        note = Path(args.source).read_text().strip()
        print(f"Targets: {note}")
        found = re.search(r"stage (\S+)", note)
        stage = os.path.basename(found.group(1)) if found else stage
    pre_route = not re.match(r"[56]_", stage)

    print(f"Targets: reading {args.def_file} and {len(args.lef)} LEF files")
    sizes, classes = read_lef(args.lef)
    die, def_rows, components, port_pads = read_def(args.def_file)
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    if unknown:
        print(f"Targets: FAILED, masters without a LEF size: {unknown[:5]}")
        return 1
    print(f"  {len(components)} components, {len(def_rows)} rows, {len(port_pads)} ports on pads")

    # Core outline from the rows
    def_source = os.path.basename(args.def_file)
    if not def_rows:
        cannot("core square", f"within {SQUARE_RATIO - 1:.0%}", "no rows in the DEF", def_source)
        core_area = None
    else:
        site_height = sizes[def_rows[0][4]][1]
        x0 = min(r[0] for r in def_rows)
        y0 = min(r[1] for r in def_rows)
        x1 = max(r[0] + r[2] * r[3] for r in def_rows)
        y1 = max(r[1] for r in def_rows) + site_height
        width, height = x1 - x0, y1 - y0
        core_area = width * height
        ratio = max(width, height) / min(width, height)
        record("core square", f"sides within {SQUARE_RATIO - 1:.0%}", f"{width:.1f} x {height:.1f} um, ratio {ratio:.3f}",
               ratio <= SQUARE_RATIO, def_source)

    # Utilisation at the start: synthesised standard cells and SRAMs over the core
    if core_area:
        start_area = 0.0
        counted = 0
        for master, _ in netlist_masters(args.start_netlist):
            if classes.get(master, "").split()[:1] in (["CORE"], ["BLOCK"]):
                start_area += sizes[master][0] * sizes[master][1]
                counted += 1
        if not counted:
            cannot("utilisation at the start", f"{START_UTILISATION_PCT:g}%", "no cells in the netlist",
                   args.start_netlist)
        else:
            start = 100.0 * start_area / core_area
            record("utilisation at the start", f"{START_UTILISATION_PCT:g}% +- {START_UTILISATION_TOLERANCE_PCT:g}",
                   f"{start:.1f}% ({counted} cells and SRAMs, {start_area:,.0f} um2)",
                   abs(start - START_UTILISATION_PCT) <= START_UTILISATION_TOLERANCE_PCT,
                   f"{os.path.basename(args.start_netlist)}, {def_source}")

    # Hold cells against the standard-cell area, fill and decap left out
    synthesised = {name.lstrip("\\").rstrip() for _, name in netlist_masters(args.netlist)}
    cell_area = 0.0
    hold_area = 0.0
    hold_named = 0
    hold_delay = 0
    for name, (master, _) in components.items():
        kind = classes.get(master, "")
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        area = sizes[master][0] * sizes[master][1]
        cell_area += area
        if HOLD_NAME.match(name):
            hold_area += area
            hold_named += 1
        elif DELAY_MASTER.match(master) and name not in synthesised:
            hold_area += area
            hold_delay += 1
    if cell_area == 0.0:
        cannot("hold buffers", f"under {HOLD_AREA_PCT:g}% of cell area", "no standard cells in the DEF", def_source)
    else:
        share = 100.0 * hold_area / cell_area
        note = " (before clock tree and routing)" if pre_route else ""
        record("hold buffers", f"under {HOLD_AREA_PCT:g}% of cell area",
               f"{share:.2f}% ({hold_named} hold* and {hold_delay} other new delay cells, {hold_area:,.0f} of "
               f"{cell_area:,.0f} um2){note}", share < HOLD_AREA_PCT, def_source)

    # Pad sides from the pad positions against the die edges
    pads = {}
    for name, (master, place) in components.items():
        if classes.get(master, "").startswith("PAD") and classes[master] != "PAD SPACER":
            if place is None:
                cannot("pad sides", "as the pad list", f"pad {name} is not placed", def_source)
                break
            x, y, orient = place
            pad_width, pad_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                pad_width, pad_height = pad_height, pad_width
            center_x, center_y = x + pad_width / 2, y + pad_height / 2
            distances = {"west": center_x - die[0], "east": die[2] - center_x,
                         "south": center_y - die[1], "north": die[3] - center_y}
            pads[name] = (master, min(distances, key=distances.get))
    wrong = []
    checked = 0
    for port, pad in sorted(port_pads.items()):
        if pad not in pads:
            continue
        wanted = next((side for pattern, side in PAD_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port))), None)
        checked += 1
        if wanted is None or pads[pad][1] != wanted:
            wrong.append(f"{port} on {pads[pad][1]}, wanted {wanted}")
    per_side = {side: [0, 0] for side in ("west", "east", "south", "north")}
    for master, side in pads.values():
        per_side[side][0] += 1
        per_side[side][1] += classes[master] == "PAD POWER"
    counts = ", ".join(f"{side} {total}/{supply}" for side, (total, supply) in per_side.items())
    record("signal pads on their sides", "as the pad list (36 ports)",
           f"{checked - len(wrong)} of {checked} ports right" + (f": {'; '.join(wrong[:4])}" if wrong else ""),
           not wrong and checked == 36, def_source)
    record("pads per side", f"{PADS_PER_SIDE} a side, at least {SUPPLY_PADS_PER_SIDE} supply",
           f"pads/supply {counts}",
           all(total == PADS_PER_SIDE and supply >= SUPPLY_PADS_PER_SIDE for total, supply in per_side.values()),
           def_source)

    # Clock insertion and skew from the clock report of each corner
    if not args.clock:
        cannot("insertion delay", f"at most {INSERTION_NS} ns", "no clock figures given", "")
    for path in args.clock:
        source = os.path.basename(path)
        try:
            figures = read_figures(path)
            corner = figures["corner"]
            estimate = " (estimate)" if "estimated" in figures["parasitics"] or pre_route else ""
            stale = figures["database"] != args.database or figures["database_time"] != database_time
            if stale:
                raise ValueError(f"made from {figures['database']} of {figures['database_time']}")
            insertion = float(figures["insertion_ns"])
            skew = float(figures["skew_ns"])
            lead_min = float(figures["sram_lead_min_ns"])
            lead_max = float(figures["sram_lead_max_ns"])
            spread = float(figures["flop_spread_ns"])
            flops = int(figures["flops"])
        except (OSError, KeyError, ValueError) as error:
            cannot("insertion delay and skew", f"{INSERTION_NS} ns, {SKEW_NS} ns", str(error), source)
            continue
        record(f"insertion delay, {corner}", f"at most {INSERTION_NS} ns",
               f"{insertion:.3f} ns{estimate}", insertion <= INSERTION_NS, source)
        record(f"skew, {corner}", f"at most {SKEW_NS} ns",
               f"{skew:.3f} ns over {flops} flops and 9 SRAMs{estimate}", skew <= SKEW_NS, source)
        record(f"SRAM lead (plan), {corner}", f"{SRAM_LEAD_NS[0]:g} to {SRAM_LEAD_NS[1]:g} ns ahead",
               f"{lead_min:.3f} to {lead_max:.3f} ns{estimate}",
               lead_min >= SRAM_LEAD_NS[0] and lead_max <= SRAM_LEAD_NS[1], source, plan=True)
        record(f"flop spread (plan), {corner}", f"at most {FLOP_SPREAD_NS} ns", f"{spread:.3f} ns{estimate}",
               spread <= FLOP_SPREAD_NS, source, plan=True)

    # Full-load and idle standard-cell power, valid only from a passing workload run
    power_source = f"{os.path.basename(args.power_idle)}, {os.path.basename(args.power_full)}"
    try:
        full = read_figures(args.power_full)
        idle = read_figures(args.power_idle)
        for figures in (full, idle):
            if figures["database"] != args.database or figures["database_time"] != database_time:
                raise ValueError(f"{figures['window']} made from {figures['database']} of {figures['database_time']}")
            if args.vectors and figures.get("vectors") != args.vectors:
                raise ValueError(f"{figures['window']} rests on {figures.get('vectors', 'unnamed vectors')}, "
                                 f"not {args.vectors}")
            if args.period_ns and abs(float(figures.get("clk_period_ns", "nan")) - float(args.period_ns)) > 1e-6:
                raise ValueError(f"{figures['window']} rests on clk {figures.get('clk_period_ns', 'unnamed')} ns, "
                                 f"not {args.period_ns} ns")
        if (full.get("vectors"), full.get("clk_period_ns")) != (idle.get("vectors"), idle.get("clk_period_ns")):
            raise ValueError("the full and idle windows rest on different vectors or clk periods")
        grade = f", {full.get('vectors', 'vectors not named')} at clk {full.get('clk_period_ns', '?')} ns"
        full_mw = float(full["standard_cell_mw"])
        idle_mw = float(idle["standard_cell_mw"])
        if full_mw <= 0.0:
            raise ValueError("full-load power is not positive")
        bench = Path(args.workload).read_text().strip()
        estimate = " (estimate)" if "estimated" in full["parasitics"] or pre_route else ""
        share = 100.0 * idle_mw / full_mw
        passed = bench.startswith("bench BENCH PASS")
        note = "" if passed else f", but the workload run failed: {bench}"
        record("full-load power", f"at most {FULL_POWER_MW:g} mW in the standard cells",
               f"{full_mw:.3f} mW{grade}{estimate}{note}", full_mw <= FULL_POWER_MW and passed,
               f"{os.path.basename(args.power_full)}, {os.path.basename(args.workload)}")
        record("idle power", f"at most {IDLE_POWER_PCT:g}% of full load",
               f"{share:.1f}% ({idle_mw:.2f} of {full_mw:.2f} mW{grade}){estimate}{note}",
               share <= IDLE_POWER_PCT and passed, f"{power_source}, {os.path.basename(args.workload)}")
    except (OSError, KeyError, ValueError) as error:
        cannot("full-load and idle power", f"at most {FULL_POWER_MW:g} mW, idle {IDLE_POWER_PCT:g}% of it", str(error),
               power_source)

    # Print and write the table
    titles = ("target", "limit", "measured", "result", "source")
    widths = [max(len(titles[i]), *(len(row[i]) for row in rows)) for i in range(5)]
    header = "  ".join(title.ljust(widths[i]) for i, title in enumerate(titles))
    lines = ["  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip() for row in rows]
    text = "\n".join([f"database {args.database} ({database_time}), stage {stage}", header.rstrip(), *lines]) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    # The clock plan's split is reported, and only the specification's targets decide
    failed = [row[0] for row in rows if row[3] == "FAIL"]
    missed_plan = [row[0] for row in rows if row[3] == "missed"]
    targets = [row for row in rows if row[3] in ("pass", "FAIL")]
    if missed_plan:
        print(f"Targets: the clock plan's split is missed in: {'; '.join(missed_plan)}")
    if failed:
        print(f"Targets: {len(failed)} of {len(targets)} missed: {'; '.join(failed)}")
        return 1
    print(f"Targets: all {len(targets)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
