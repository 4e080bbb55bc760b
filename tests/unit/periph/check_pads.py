#!/usr/bin/env python3
"""Pad ring structure: cell types, sides, supply counts and the signal each pad carries.

Usage: check_pads.py WORK_DIR
"""

import json
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
KIT_IO = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "verilog",
                      "sg13g2_io.v")

SIGNALS = {
    "w": ["ph_data%d" % i for i in range(8)] + ["ph_clk", "ph_frame"],
    "e": ["po_data%d" % i for i in range(8)] + ["po_clk", "po_frame"],
    "s": ["clk", "rst_n", "sync", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq"],
    "n": ["test_mode", "scan_en"] + ["scan_in%d" % i for i in range(3)] + ["scan_out%d" % i for i in range(3)],
}
SUPPLIES = {
    "w": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "e": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "s": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 1},
    "n": {"vdd": 1, "vss": 1, "iovdd": 2, "iovss": 2},
}
SUPPLY_CELLS = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss", "iovdd": "sg13g2_IOPadIOVdd",
                "iovss": "sg13g2_IOPadIOVss"}
OUTPUTS = {"spi_miso", "irq", "scan_out0", "scan_out1", "scan_out2"}

results = {"passed": 0, "failed": 0}


def check(name, ok, detail=""):
    if ok:
        results["passed"] += 1
        print("ok    " + name)
    else:
        results["failed"] += 1
        print("FAIL  %s %s" % (name, detail))


def expected_cell(signal):
    if signal.startswith("po_"):
        return "sg13g2_IOPadOut30mA"
    if signal in OUTPUTS:
        return "sg13g2_IOPadOut16mA"
    return "sg13g2_IOPadIn"


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "spc_pads.json")
    script = "read_verilog -lib %s; read_slang %s; hierarchy -top spc_pads; write_json %s" % (
        KIT_IO, os.path.join(ROOT, "rtl", "spc_pads.sv"), netlist)
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        check("pad ring elaborates", False)
        return
    check("pad ring elaborates", True)

    module = json.load(open(netlist))["modules"]["spc_pads"]
    cells = module["cells"]
    nets = {}
    for name, data in module["netnames"].items():
        for index, bit in enumerate(data["bits"]):
            label = name if len(data["bits"]) == 1 else "%s%d" % (name, index)
            nets.setdefault(bit, []).append(label)

    pads = {name: data for name, data in cells.items() if name.startswith("u_pad_")}
    corners = [name for name, data in cells.items() if data["type"] == "sg13g2_Corner"]
    check("56 pads", len(pads) == 56, "(%d)" % len(pads))

    # Corners and I/O fill are placed by the layout flow
    check("no corner cell in the netlist", len(corners) == 0, "(%d)" % len(corners))

    for side in "wesn":
        on_side = [name for name in pads if name.startswith("u_pad_%s_" % side)]
        check("14 pads on side %s" % side, len(on_side) == 14, "(%d)" % len(on_side))

        # Signal pads: cell type and the pin they carry
        for signal in SIGNALS[side]:
            name = "u_pad_%s_%s" % (side, signal)
            if name not in pads:
                check(name, False, "missing")
                continue
            cell = pads[name]
            pad_bits = cell["connections"].get("pad", [])
            core_bits = cell["connections"].get("p2c" if expected_cell(signal) == "sg13g2_IOPadIn" else "c2p", [])
            pin = nets.get(pad_bits[0], []) if pad_bits else []
            core = nets.get(core_bits[0], []) if core_bits else []
            check("%s is %s between %s and core_%s" % (name, expected_cell(signal), signal, signal),
                  cell["type"] == expected_cell(signal) and signal in pin and "core_" + signal in core,
                  "(%s on %s and %s)" % (cell["type"], pin, core))

        # Supply pads: count and cell type, four or more a side
        supplies = 0
        for kind, count in SUPPLIES[side].items():
            found = [name for name in on_side if re.fullmatch(r"u_pad_%s_%s\d+" % (side, kind), name)]
            typed = [name for name in found if pads[name]["type"] == SUPPLY_CELLS[kind]]
            supplies += len(typed)
            check("%d %s pads on side %s" % (count, kind, side), len(typed) == count, "(%d)" % len(typed))
        check("four or more supply pads on side %s" % side, supplies >= 4, "(%d)" % supplies)

    for kind, cell in SUPPLY_CELLS.items():
        total = sum(1 for data in pads.values() if data["type"] == cell)
        check("five %s pads" % kind, total == 5, "(%d)" % total)


main()
print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
