#!/usr/bin/env python3
"""Signal and clock routing layer check of a routed DEF."""

import argparse
import os
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
               "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "XTALK", "VOLTAGE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SKIPPED_SECTIONS = {"COMPONENTS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
TOKEN = re.compile(r'"[^"]*"|\S+')


class CheckError(Exception):
    pass


def fail(text):
    print(f"top layer: FAILED: {text}")
    sys.exit(1)


def tokens(line):
    return TOKEN.findall(line) if '"' in line else line.split()


def read_lef(paths):
    layers = []
    routing = set()
    vias = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        block = None
        via = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                keyword = words[0].upper()

                # Collect a via's layers, or skip to the end of the block
                if block is not None:
                    if keyword == "END" and len(words) > 1 and words[1] == block:
                        if via is not None:
                            vias[via[0]] = via[1]
                        block = None
                        via = None
                    elif via is not None and keyword == "LAYER" and len(words) > 1:
                        via[1].add(words[1])
                    elif via is not None and keyword == "LAYERS":
                        via[1].update(word for word in words[1:] if word != ";")
                    elif via is None and keyword == "TYPE" and len(words) > 1 and words[1] == "ROUTING":
                        routing.add(block)
                    continue

                # Open a named block
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY") \
                        and len(words) > 1:
                    block = words[1]
                    if keyword == "LAYER":
                        layers.append(words[1])
                    elif keyword == "VIA":
                        via = (words[1], set())
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = words[0]
        if block is not None:
            raise CheckError(f"LEF {path} ends inside {block}")
    return layers, routing, vias


class DefReader:
    def __init__(self, layers, routing, lef_vias, top_layer):
        self.order = {name: index for index, name in enumerate(layers)}
        if top_layer not in self.order:
            raise CheckError(f"top layer {top_layer} is not a layer of the LEF")
        self.top = self.order[top_layer]
        self.routing = routing
        self.vias = dict(lef_vias)
        self.def_vias = 0
        self.sections = Counter()
        self.declared = {}
        self.ports = Counter()
        self.pins = 0
        self.nets = Counter()
        self.wires = Counter()
        self.via_count = Counter()
        self.special_wires = Counter()
        self.above = []
        self.supply_above = Counter()
        self.line_number = 0

    def layer(self, name):
        if name not in self.order:
            raise CheckError(f"line {self.line_number}: layer {name} is not in the LEF")
        return name

    def via_layers(self, name):
        if name not in self.vias:
            raise CheckError(f"line {self.line_number}: via {name} is defined neither in the DEF nor in the LEF")
        return self.vias[name]

    # Walk the file section by section
    def read(self, path):
        section = None
        handler = None
        with open(path, errors="replace") as stream:
            for line in stream:
                self.line_number += 1
                if self.line_number % 250000 == 0:
                    print(f"top layer: line {self.line_number}, {sum(self.nets.values())} nets so far")
                words = tokens(line)
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    keyword = words[0]
                    if keyword in ("VIAS", "PINS", "NETS", "SPECIALNETS") or keyword in SKIPPED_SECTIONS:
                        section = keyword
                        self.sections[keyword] += 1
                        if len(words) > 1 and words[1].isdigit():
                            self.declared[keyword] = int(words[1])
                        handler = SECTIONS[keyword](self, keyword) if keyword in SECTIONS else None
                        print(f"top layer: reading {keyword} from line {self.line_number}")
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if handler is not None:
                        handler.close()
                    section = None
                    continue
                if handler is None:
                    continue
                for word in words:
                    handler.feed(word)
        if section is not None:
            raise CheckError(f"the file ends inside {section}")


class ViaSection:
    def __init__(self, reader, name):
        self.reader = reader
        self.name = None
        self.layers = None
        self.expect = 0
        self.previous = None

    def feed(self, word):
        reader = self.reader
        if self.expect:
            self.layers.add(reader.layer(word))
            self.expect -= 1
        elif word == ";":
            if self.name is None:
                raise CheckError(f"line {reader.line_number}: via definition without a name")
            if not self.layers:
                raise CheckError(f"line {reader.line_number}: via {self.name} names no layer")
            reader.vias[self.name] = self.layers
            reader.def_vias += 1
            self.name = None
        elif self.previous == "-":
            self.name = word
            self.layers = set()
        elif self.previous == "+" and word == "LAYERS":
            self.expect = 3
        elif self.previous == "+" and word in ("RECT", "POLYGON"):
            self.expect = 1
        self.previous = word

    def close(self):
        if self.name is not None:
            raise CheckError(f"via {self.name} has no closing semicolon")


class PinSection:
    def __init__(self, reader, name):
        self.reader = reader
        self.previous = None
        self.take = None

    def feed(self, word):
        reader = self.reader
        if self.take == "layer":
            reader.ports[reader.layer(word)] += 1
            self.take = None
        elif self.take == "via":
            reader.ports[max(reader.via_layers(word), key=reader.order.get)] += 1
            self.take = None
        elif self.previous == "-":
            reader.pins += 1
        elif self.previous == "+" and word in ("LAYER", "POLYGON"):
            self.take = "layer"
        elif self.previous == "+" and word == "VIA":
            self.take = "via"
        self.previous = word

    def close(self):
        pass


class NetSection:
    """Reads NETS or SPECIALNETS as a token stream with one state per grammar position."""

    def __init__(self, reader, name):
        self.reader = reader
        self.special = name == "SPECIALNETS"
        self.state = "idle"
        self.net = None

    def start_net(self, name):
        self.net = name
        self.use = None
        self.offences = Counter()
        self.layer = None
        self.has_point = False
        self.virtual = False
        self.last_was_via = False
        self.reader.nets[self.kind()] += 1

    def kind(self):
        return "special" if self.special else "regular"

    def error(self, word):
        raise CheckError(f"line {self.reader.line_number}: cannot read '{word}' in net {self.net}")

    def finish_net(self):
        reader = self.reader
        if self.offences:
            supply = self.special and self.use in ("POWER", "GROUND")
            for (layer, what), count in sorted(self.offences.items()):
                if supply:
                    reader.supply_above[layer] += count
                else:
                    reader.above.append((self.kind(), self.net, layer, what, count))
        self.net = None
        self.state = "idle"

    # Count one wire or patch on the current layer
    def wire(self):
        reader = self.reader
        counts = reader.special_wires if self.special else reader.wires
        counts[self.layer] += 1
        if reader.order[self.layer] > reader.top:
            self.offences[(self.layer, "wire")] += 1

    # Count one via and move onto its other metal layer
    def via(self, name):
        reader = self.reader
        layers = reader.via_layers(name)
        highest = max(layers, key=reader.order.get)
        if not self.special:
            reader.via_count[name] += 1
        if reader.order[highest] > reader.top:
            self.offences[(highest, f"via {name}")] += 1
        if self.layer is not None:
            if self.layer not in layers:
                raise CheckError(f"line {reader.line_number}: via {name} in net {self.net} "
                                 f"does not touch {self.layer}")
            metals = [layer for layer in layers if layer != self.layer and layer in reader.routing]
            if len(metals) == 1:
                self.layer = metals[0]

    def feed(self, word):
        state = self.state
        if state == "route":
            self.route(word)
        elif state == "point":
            if word == ")":
                if len(self.point) not in (2, 3):
                    self.error(word)
                if self.has_point and not self.virtual:
                    self.wire()
                self.has_point = True
                self.virtual = False
                self.state = "route"
            elif word == "*" or word.lstrip("-").isdigit():
                self.point.append(word)
            else:
                self.error(word)
        elif state == "rect":
            if word == "(":
                self.point = []
            elif word == ")":
                if len(self.point) != 4:
                    self.error(word)
                self.wire()
                self.state = "route"
            elif word.lstrip("-").isdigit():
                self.point.append(word)
            else:
                self.error(word)
        elif state == "idle":
            if word != "-":
                self.error(word)
            self.state = "name"
        elif state == "name":
            self.start_net(word)
            self.state = "connections"
        elif state == "connections":
            if word == "(":
                self.state = "connection"
            elif word == "+":
                self.state = "option"
            elif word == ";":
                self.finish_net()
            elif word != "MUSTJOIN":
                self.error(word)
        elif state == "connection":
            if word == ")":
                self.state = "connections"
        elif state == "option":
            self.option(word)
        elif state == "use":
            self.use = word
            self.state = "skip"
        elif state == "skip":
            if word == "+":
                self.state = "option"
            elif word == ";":
                self.finish_net()
        elif state == "layer":
            self.layer = self.reader.layer(word)
            self.has_point = False
            self.virtual = False
            self.state = "width" if self.special else "route"
        elif state == "width":
            if not word.isdigit():
                self.error(word)
            self.state = "route"
        elif state == "argument":
            self.state = self.after
        elif state == "shape":
            self.layer = self.reader.layer(word)
            self.wire()
            self.layer = None
            self.state = "skip"
        elif state == "special via":
            self.layer = None
            self.via(word)
            self.state = "skip"
        elif state == "shield":
            self.state = "layer"
        else:
            self.error(word)

    def option(self, word):
        if word in WIRING:
            self.state = "shield" if word == "SHIELD" else "layer"
        elif self.special and word in ("SHAPE", "STYLE", "MASK"):
            self.state = "argument"
            self.after = "route" if self.layer is not None else "skip"
        elif word == "USE":
            self.state = "use"
        elif word in NET_OPTIONS:
            self.state = "skip"
        elif self.special and word in ("RECT", "POLYGON"):
            self.state = "shape"
        elif self.special and word == "VIA":
            self.state = "special via"
        else:
            self.error(f"+ {word}")

    def route(self, word):
        if word == "(":
            self.point = []
            self.state = "point"
        elif word == "NEW":
            self.state = "layer"
        elif word == ";":
            self.finish_net()
        elif word == "+":
            self.state = "option"
        elif word == "RECT":
            self.state = "rect"
        elif word == "VIRTUAL":
            self.virtual = True
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            self.state = "argument"
            self.after = "route"
        elif word == "TAPER":
            pass
        elif word in ORIENTS and self.last_was_via:
            pass
        elif word in self.reader.vias:
            if not self.has_point:
                self.error(word)
            self.via(word)
            self.last_was_via = True
            return
        else:
            self.error(word)
        self.last_was_via = False

    def close(self):
        if self.state != "idle":
            raise CheckError(f"net {self.net} has no closing semicolon")


SECTIONS = {"VIAS": ViaSection, "PINS": PinSection, "NETS": NetSection, "SPECIALNETS": NetSection}


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", help="technology LEF, with the layer order and vias")
    parser.add_argument("--top-layer", default="Metal5", help="highest layer for signal and clock wiring")
    args = parser.parse_args()
    lefs = args.lef or [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"]

    try:
        layers, routing, lef_vias = read_lef(lefs)
        print(f"top layer: {len(layers)} layers, {len(routing)} of them for routing, and {len(lef_vias)} vias "
              f"in {', '.join(lefs)}")
        reader = DefReader(layers, routing, lef_vias, args.top_layer)
        if not os.path.isfile(args.def_file):
            raise CheckError(f"{args.def_file} not found")
        print(f"top layer: reading {args.def_file}, nothing above {args.top_layer} for signals and clocks")
        reader.read(args.def_file)
    except CheckError as problem:
        fail(str(problem))

    # Refuse a file that lacks what the check needs
    if reader.sections["NETS"] != 1:
        fail(f"{args.def_file} has {reader.sections['NETS']} NETS sections, not one")
    for section in ("NETS", "SPECIALNETS", "PINS"):
        kind = {"NETS": reader.nets["regular"], "SPECIALNETS": reader.nets["special"], "PINS": reader.pins}[section]
        if section in reader.declared and reader.declared[section] != kind:
            fail(f"{section} declares {reader.declared[section]} entries but {kind} were read")
    wire_total = sum(reader.wires.values())
    via_total = sum(reader.via_count.values())
    if wire_total == 0:
        fail("no routed wire in NETS")

    # Summarise
    ordered = sorted(reader.wires, key=reader.order.get)
    cuts = Counter()
    for name, count in reader.via_count.items():
        for layer in reader.vias[name] - reader.routing:
            cuts[layer] += count
    wiring = ", ".join(f"{layer} {reader.wires[layer]}" for layer in ordered)
    via_summary = ", ".join(f"{layer} {cuts[layer]}" for layer in sorted(cuts, key=reader.order.get))
    ports = ", ".join(f"{layer} {count}" for layer, count in sorted(reader.ports.items(), key=lambda item: reader.order[item[0]]))
    print(f"top layer: {reader.nets['regular']} nets and {reader.nets['special']} special nets read, "
          f"{wire_total} wires and {via_total} vias in nets ({wiring}; vias {via_summary}), "
          f"{reader.pins} ports with shapes on {ports or 'no layer'}, {reader.def_vias} vias defined in the DEF")
    if reader.supply_above:
        supply = ", ".join(f"{layer} {count}" for layer, count in
                           sorted(reader.supply_above.items(), key=lambda item: reader.order[item[0]]))
        print(f"top layer: supply wiring above {args.top_layer}, which is allowed: {supply}")

    if reader.above:
        for kind, net, layer, what, count in reader.above:
            print(f"top layer: {kind} net {net} on {layer}: {count} ({what})")
        nets = len({(kind, net) for kind, net, _, _, _ in reader.above})
        fail(f"{nets} signal or clock net{'s' if nets > 1 else ''} routed above {args.top_layer}")
    print(f"top layer: passed, no signal or clock wiring above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
