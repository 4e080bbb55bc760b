#!/usr/bin/env python3
"""Cell count of a flat netlist by unit."""

import argparse
import collections
import re
import sys

UNITS = [
    ("u_core.g_lane", "mac_lane"),
    ("u_core.u_rf", "work_rf"),
    ("u_core.u_seq", "seq_ctrl"),
    ("u_core.u_recip", "recip_unit"),
    ("u_core.u_map", "map_unit"),
    ("u_core.g_prof", "sram_512x32"),
    ("u_core.u_cal", "sram_64x64"),
    ("u_core.u_ph_rx", "ph_rx"),
    ("u_core.u_po_tx", "po_tx"),
    ("u_core.u_spi", "spi_if"),
    ("u_core.u_csr", "csr"),
    ("u_core.u_clk_rst", "clk_rst"),
    ("u_pads", "spc_pads"),
    ("u_core", "spc_core glue"),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")


def unit_of(name):
    name = name.lstrip("\\")
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    # Count cells per unit, buffers and ties apart
    logic = collections.Counter()
    buffers = collections.Counter()
    flops = collections.Counter()
    total = 0
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            unit = unit_of(name)
            total += 1
            if re.match(r"sg13g2_(buf|tie)", cell):
                buffers[unit] += 1
                continue
            logic[unit] += 1
            if re.match(r"sg13g2_(s?dfr|dfrbp|sdfrbp|dllr|dlhq|dfrb)", cell):
                flops[unit] += 1
    if total == 0:
        print("no cell instances found in", args.netlist)
        return 1

    # Report by unit
    print(f"{'unit':<16}{'logic cells':>12}{'flops':>8}{'buffers':>9}")
    for unit in sorted(set(logic) | set(buffers), key=lambda u: -logic[u]):
        print(f"{unit:<16}{logic[unit]:>12}{flops[unit]:>8}{buffers[unit]:>9}")
    print(f"{'total':<16}{sum(logic.values()):>12}{sum(flops.values()):>8}{sum(buffers.values()):>9}")
    print(f"all instances {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
