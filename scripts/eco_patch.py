#!/usr/bin/env python3
# Functional ECO patch

import argparse
import re
import sys

STOP_CELL = re.compile(r"^(sg13g2_(s?dfr|sdf|dlh|dll|s?lgcp|IOPad|Corner|Filler)|RM_IHPSG13|bondpad)")
REGISTER = re.compile(r"^sg13g2_(s?dfr|sdf|dlh|dll)")
AUTO_NAME = re.compile(r"^_\d+_$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_outputs(paths):
    """Output pins of each macro, from the LEF views."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    """Instances of the flat netlist: name -> (cell, {pin: net})."""
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module "):]
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        if not (cell.startswith("sg13g2_") or cell.startswith("RM_") or cell.startswith("bondpad")):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (cell, connections)
    if not instances:
        sys.exit(f"ECO patch: no cell instances read from {path}")
    return instances


def read_def_components(path):
    names = set()
    inside = False
    for line in open(path, encoding="utf-8"):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    if not names:
        sys.exit(f"ECO patch: no components read from {path}")
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Patch of a routed database from a resynthesised netlist")
    parser.add_argument("--netlist", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the ECO starts from")
    parser.add_argument("--lef", action="append", required=True, help="LEF views that give pin directions")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    options = parser.parse_args()

    outputs = read_lef_outputs(options.lef)
    instances = read_netlist(options.netlist)
    existing = read_def_components(options.def_file)
    print(f"ECO patch: {len(instances)} cells in the new netlist, {len(existing)} in the routed database")

    # Map each net to its driver and its loads
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"ECO patch: no LEF view gives the pins of {cell}")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                if net in driver and not cell.startswith("sg13g2_IOPad"):
                    sys.exit(f"ECO patch: net {net} has two drivers")
                driver.setdefault(net, (name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))

    # Seed the change with the cells that the routed database lacks and that synthesis did not name
    seeds = [name for name in instances if name not in existing and not AUTO_NAME.match(name)]
    unknown = [name for name in seeds if STOP_CELL.match(instances[name][0]) and not REGISTER.match(instances[name][0])]
    if unknown:
        sys.exit(f"ECO patch: new pads, memories or clock gates cannot be patched: {unknown[:5]}")
    print(f"ECO patch: {len(seeds)} new cells by name, "
          f"{sum(1 for name in seeds if REGISTER.match(instances[name][0]))} of them registers")

    # Follow the seeds forward through logic to the registers, pads and memories whose inputs change
    dirty = set(seeds)
    endpoints = []
    work = list(seeds)
    while work:
        name = work.pop()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                continue
            for load, load_pin in loads.get(net, []):
                load_cell = instances[load][0]
                if STOP_CELL.match(load_cell):
                    if load not in dirty:
                        endpoints.append((load, load_pin, net))
                elif load not in dirty:
                    dirty.add(load)
                    work.append(load)

    # Copy the fan-in cones of the changed logic back to registers, pads and memories that the database holds
    copied = set(dirty)
    work = list(dirty)
    sources = {}
    while work:
        name = work.pop()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs[cell] or (REGISTER.match(cell) and pin == "CLK"):
                continue
            if net in sources:
                continue
            if net not in driver:
                sys.exit(f"ECO patch: {name}/{pin} reads net {net}, which nothing drives")
            source, source_pin = driver[net]
            source_cell = instances[source][0]
            if source in copied:
                sources[net] = ("new", net)
            elif STOP_CELL.match(source_cell):
                if source not in existing:
                    sys.exit(f"ECO patch: {source} drives {net} but is neither in the database nor patched")
                sources[net] = ("old", f"{source}/{source_pin}")
            else:
                copied.add(source)
                work.append(source)
                sources[net] = ("new", net)

    # Describe the clocks of the new registers by registers of the database on the same clock
    clocks = {}
    for name in seeds:
        cell, pins = instances[name]
        if not REGISTER.match(cell):
            continue
        clock_net = pins.get("CLK")
        prefix = name.rsplit(".", 1)[0] + "."
        peers = [load for load, pin in loads.get(clock_net, []) if pin == "CLK" and load in existing]
        peers.sort(key=lambda peer: (not peer.startswith(prefix), peer))
        if not peers:
            sys.exit(f"ECO patch: no register of the database shares the clock of {name}")
        clocks[name] = peers

    # Write the patch as Tcl lists
    new_cells = sorted(copied)
    rewired = sorted(set((load, pin, net) for load, pin, net in endpoints if load in existing))
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {options.netlist} against {options.def_file}\n")
        handle.write("set eco_cells {\n")
        for name in new_cells:
            cell, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[cell]:
                    connections.append(f"{pin} new {tcl_word(net)}")
                elif REGISTER.match(cell) and pin == "CLK":
                    connections.append(f"{pin} clock {{}}")
                else:
                    kind, value = sources[net]
                    connections.append(f"{pin} {kind} {tcl_word(value)}")
            role = "seed" if name in seeds else ("dirty" if name in dirty else "cone")
            handle.write(f"  {{{tcl_word(name)} {cell} {role} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for load, pin, net in rewired:
            handle.write(f"  {{{tcl_word(load)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_clocks {\n")
        for name, peers in sorted(clocks.items()):
            handle.write(f"  {{{tcl_word(name)} {{{' '.join(tcl_word(peer) for peer in peers)}}}}}\n")
        handle.write("}\n")
    roles = {"seed": len(seeds), "dirty": len(dirty) - len(seeds), "cone": len(copied) - len(dirty)}
    print(f"ECO patch: {len(new_cells)} cells to add ({roles['seed']} new by name, {roles['dirty']} in their "
          f"fan-out, {roles['cone']} copied from the fan-in cones), {len(rewired)} inputs of the database rewired")
    for load, pin, net in rewired:
        print(f"ECO patch: rewire {load}/{pin}")
    print(f"Wrote {options.out}")


if __name__ == "__main__":
    main()
