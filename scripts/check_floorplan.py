#!/usr/bin/env python3
"""Floorplan and scan check of the placed chip."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PAD_SIDES = {
    "west": ["ph_data[*]", "ph_clk", "ph_frame"],
    "east": ["po_data[*]", "po_clk", "po_frame"],
    "south": ["clk", "rst_n", "sync", "spi_sclk", "spi_cs_n", "spi_mosi", "irq", "spi_miso"],
    "north": ["test_mode", "scan_en", "scan_in[*]", "scan_out[*]"],
}
SUPPLY_PADS = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
}
# The pin edge is the bottom edge of each memory before it is turned or flipped.
PIN_EDGE = {"N": "south", "FS": "north", "S": "north", "FN": "south", "W": "east", "E": "west", "FW": "west", "FE": "east"}
EDGE_ORIENT = {"north": {"N"}, "south": {"FS"}, "west": {"W"}, "east": {"E"}}
CHANNEL_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SYNC_STAGE = re.compile(r"^(?P<unit>.+)\.(?P<stage>stage1|q)(?P<bit>\[\d+\])?(?:\$.*)?$")
FLOP = re.compile(r"^sg13g2_s?df")

failures = []


def check(ok, text):
    print(("  ok    " if ok else "  FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                sizes.setdefault(macro + "/class", words[1])
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)(.*?);", body, re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "xy": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    port_pads = {}
    for port, pad in re.findall(r"\( PIN (\S+) \) \( (\S+) pad \)", text):
        port_pads[port.replace("\\", "")] = pad.replace("\\", "")
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", nets))
    return units, die, rows, components, port_pads, wire_layers


def read_connections(text):
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {name.replace("\\", ""): master for name, master in re.findall(r"^\s+- (\S+) (\S+)", body, re.M)}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pin_nets = {}
    net_pins = {}
    for net, connections in re.findall(r"^\s*- (\S+)((?:\s*\([^()]*\))*)", nets, re.M):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)[^()]*\)", connections)]
        net_pins[net] = pins
        for pin in pins:
            pin_nets[pin] = net
    return masters, pin_nets, net_pins


def check_synchronisers(text):
    """Every load of a synchroniser's first stage must be the D or SCD pin of its own second stage."""
    masters, pin_nets, net_pins = read_connections(text)
    stages = {}
    for name, master in masters.items():
        found = SYNC_STAGE.match(name)
        if found and FLOP.match(master):
            stages[(found["unit"], found["bit"] or "", found["stage"])] = name
    firsts = sorted(key for key in stages if key[2] == "stage1")
    print(f"  {len(firsts)} synchroniser first stages")
    check(firsts, "synchroniser first stages found in the DEF")
    for unit, bit, _ in firsts:
        first = stages[(unit, bit, "stage1")]
        second = stages.get((unit, bit, "q"))
        if second is None:
            check(False, f"{first} has no second stage {unit}.q{bit}")
            continue
        net = pin_nets.get((first, "Q"))
        loads = [pin for pin in net_pins.get(net, []) if pin != (first, "Q")]
        stray = [(inst, pin) for inst, pin in loads if inst != second or pin not in ("D", "SCD")]
        for inst, pin in stray:
            check(False, f"{first} Q also drives {inst} {pin}, outside D and SCD of {second}")
        if (second, "D") not in loads:
            check(False, f"{first} Q does not reach D of {second}")
        elif not stray:
            check(True, f"{first} Q drives {second} {' and '.join(sorted(pin for _, pin in loads))} only")


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["xy"]
    return x, y, x + width, y + height


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config")
    parser.add_argument("--netlist", help="synthesised netlist, for the starting utilisation")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser.add_argument("--lef", action="append", default=[
        f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
        f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
        f"{flow_home}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"])
    parser.add_argument("--only", choices=["synchronisers"], help="run one rule alone, on --def only")
    args = parser.parse_args()

    if args.only == "synchronisers":
        print(f"Reading {args.def_file}")
        print("Synchronisers")
        check_synchronisers(Path(args.def_file).read_text())
        if failures:
            print(f"Synchroniser check FAILED: {len(failures)} findings")
            return 1
        print("Synchroniser check passed")
        return 0
    if not args.config:
        parser.error("--config is required")

    print(f"Reading {args.config}, {args.def_file} and {len(args.lef)} LEF files")
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    units, die, rows, components, port_pads, wire_layers = read_def(args.def_file)
    print(f"  {len(components)} components, {len(rows)} rows, {len(port_pads)} ports on pads")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    check(not unknown, f"every master has a LEF size (missing: {', '.join(unknown[:5])})")
    if unknown:
        return 1

    print("Core outline")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + sizes["CoreSite"][1])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = max(core_width, core_height) / min(core_width, core_height)
    print(f"  core {core_width:.1f} x {core_height:.1f} um, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    check(ratio <= 1.10, f"core square within 10% (ratio {ratio:.3f})")

    print("Utilisation")
    macros = {name: c for name, c in components.items() if sizes.get(c["master"] + "/class") == "BLOCK"}
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cells = {name: c for name, c in components.items() if sizes.get(c["master"] + "/class") == "CORE"}
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    core_area = core_width * core_height
    target = float(settings["CORE_UTILIZATION_TARGET"])
    check(target == 52.0, f"flow targets 52% utilisation at the start (config: {target:g}%)")
    if args.netlist:
        netlist = Path(args.netlist).read_text()
        start_area = 0.0
        for master in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s", netlist, re.M):
            if sizes.get(master + "/class") in ("CORE", "BLOCK"):
                start_area += sizes[master][0] * sizes[master][1]
        start = 100.0 * start_area / core_area
        check(abs(start - target) <= 1.0, f"synthesised cells and memories fill {start:.1f}% of the core (target {target:g}%)")
    placed = 100.0 * (cell_area + macro_area) / core_area
    print(f"  placed: cells {cell_area:.0f} um2, memories {macro_area:.0f} um2, {placed:.1f}% of the core")

    print("Macros")
    check(len(macros) == 9, f"nine memories placed ({len(macros)} found)")
    boxes = {}
    for name, component in sorted(macros.items()):
        if component["xy"] is None:
            check(False, f"{name} is placed")
            continue
        boxes[name] = box(component, sizes)
        inside = core[0] - 0.01 <= boxes[name][0] and boxes[name][2] <= core[2] + 0.01 and \
            core[1] - 0.01 <= boxes[name][1] and boxes[name][3] <= core[3] + 0.01
        check(inside, f"{name} {component['orient']} at ({boxes[name][0]:.1f}, {boxes[name][1]:.1f}) inside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            if distance < CHANNEL_UM:
                check(False, f"channel between {first} and {second} is {distance:.1f} um, under {CHANNEL_UM:g}")
    check(all(gap(boxes[a], boxes[b]) >= CHANNEL_UM for i, a in enumerate(names) for b in names[i + 1:]),
          f"every channel between memories at least {CHANNEL_UM:g} um")

    escape = float(settings.get("SRAM_ESCAPE", "0"))
    check(escape >= 100.0, f"flow leaves {escape:g} um beyond each corner's pin edge (at least 100)")
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        component = macros[name]
        edge = PIN_EDGE[component["orient"]]
        depth = 100.0
        probe = {"south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth),
                 "west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1)}[edge]
        inside = core[0] - 0.01 <= probe[0] and probe[2] <= core[2] + 0.01 and \
            core[1] - 0.01 <= probe[1] and probe[3] <= core[3] + 0.01
        blocked = [other for other in boxes if other != name and gap(probe, boxes[other]) < 0]
        check(inside and not blocked,
              f"{name} faces its pins {edge} into {depth:g} um of open core" + (f" (blocked by {blocked})" if blocked else ""))
        if "512x32" in component["master"]:
            if component["orient"] in ("W", "E", "FW", "FE"):
                wall = "west" if x0 - core[0] < core[2] - x1 else "east"
                touching = min(x0 - core[0], core[2] - x1)
            else:
                wall = "south" if y0 - core[1] < core[3] - y1 else "north"
                touching = min(y0 - core[1], core[3] - y1)
            check(component["orient"] in EDGE_ORIENT[wall] and touching < 1.0,
                  f"{name} {component['orient']} lies against the {wall} edge ({touching:.2f} um off)")

    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        if macros[name]["orient"] not in ("W", "E") or "512x32" not in macros[name]["master"]:
            continue
        partners = [other for other in boxes if macros[other]["orient"] in ("N", "FS")
                    and "512x32" in macros[other]["master"]
                    and min(abs(boxes[other][0] - x0), abs(boxes[other][2] - x1)) < 1.0]
        if not partners:
            check(False, f"{name} shares its corner with a memory on the north or south edge")
            continue
        other = min(partners, key=lambda key: min(abs(boxes[key][1] - y1), abs(y0 - boxes[key][3])))
        partner = boxes[other]
        beyond = y0 - partner[3] if macros[other]["orient"] == "FS" else partner[1] - y1
        check(beyond >= 100.0, f"{name} starts {beyond:.1f} um beyond the pin edge of {other}")

    print("Pads")
    pads = {name: c for name, c in components.items() if c["master"].startswith("sg13g2_IOPad")}

    def side_of(component):
        x, y = component["xy"]
        width, height = sizes[component["master"]]
        distances = {"west": x - die[0], "east": die[2] - x - min(width, height), "south": y - die[1],
                     "north": die[3] - y - min(width, height)}
        return min(distances, key=lambda key: abs(distances[key]))

    for side, patterns in PAD_SIDES.items():
        ports = [port for port in port_pads if any(re.fullmatch(re.escape(p).replace(r"\*", r"\d+"), port) for p in patterns)]
        wrong = [port for port in ports if side_of(components[port_pads[port]]) != side]
        check(ports and not wrong, f"{len(ports)} signal pads on the {side} side" + (f" (elsewhere: {wrong})" if wrong else ""))
        for master, count in SUPPLY_PADS[side].items():
            found = sum(1 for c in pads.values() if c["master"] == master and side_of(c) == side)
            check(found == count, f"{found} of {count} {master} on the {side} side")
    unplaced = [port for port in port_pads if port not in sum(([p for p in port_pads if any(
        re.fullmatch(re.escape(q).replace(r"\*", r"\d+"), p) for q in patterns)] for patterns in PAD_SIDES.values()), [])]
    check(not unplaced, f"every port belongs to a side ({unplaced} do not)")

    print("Routing layers")
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check(low in SIGNAL_LAYERS and high == "Metal5", f"flow routes signals on {low} to {high}")
    above = sorted(wire_layers - set(SIGNAL_LAYERS))
    check(not above, f"no signal wire above Metal5 ({above})")

    print("Scan")
    flops = [c["master"] for c in cells.values() if re.match(r"sg13g2_(s?)df", c["master"])]
    plain = [master for master in flops if not master.startswith("sg13g2_sdf")]
    check(flops and not plain, f"{len(flops)} flops, all scan flops ({len(plain)} plain)")

    print("Synchronisers")
    check_synchronisers(Path(args.def_file).read_text())

    if failures:
        print(f"Floorplan check FAILED: {len(failures)} findings")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
