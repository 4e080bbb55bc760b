#!/usr/bin/env python3
"""Clock gating of the flops of a flat netlist, by unit."""

import argparse
import collections
import re
import sys

UNITS = [
    ("g_lane", "mac_lane"),
    ("u_rf", "work_rf"),
    ("u_seq", "seq_ctrl"),
    ("u_recip", "recip_unit"),
    ("u_map", "map_unit"),
    ("g_prof", "u_prof"),
    ("u_cal", "u_cal"),
    ("u_ph_rx", "ph_rx"),
    ("u_po_tx", "po_tx"),
    ("u_spi", "spi_if"),
    ("u_csr", "csr"),
    ("u_clk_rst", "clk_rst"),
]
ROOT_GATES = ("u_clk_rst.u_icg_solver.", "u_clk_rst.u_icg_map.", "u_clk_rst.u_icg_rx.", "u_clk_rst.u_icg_csr.",
              "u_clk_rst.u_icg_po.")
GATE_CELL = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_s?df\w+$")
PASS = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
PAD = re.compile(r"sg13g2_IOPadIn$")
PAD_NAME = re.compile(r"u_pad_[nsew]_")

HEAD = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def progress(text):
    print(f"flop_clocks: {text}", file=sys.stderr, flush=True)


def read_netlist(path):
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = HEAD.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if line.strip() == ");":
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        raise ValueError(f"the netlist ends inside the instance {current[1]}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--core", default="u_core.", help="instance path of the core, with its dot")
    parser.add_argument("--max-free-pct", type=float, help="fail above this share of free-running flops")
    args = parser.parse_args()

    progress(f"reading {args.netlist}")
    try:
        cells = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    if not cells:
        print("error: no cell instances found")
        return 1

    # Map each clock net to what drives it. A clock mux is followed on A0, the arm of functional mode.
    driver = {}
    for cell, name, pins in cells:
        if cell == GATE_CELL:
            driver[pins.get("GCLK")] = ("gate", name, pins.get("CLK"))
        elif PASS.match(cell):
            driver[pins.get("X", pins.get("Y"))] = ("pass", name, pins.get("A"))
        elif CLOCK_MUX.match(cell):
            driver[pins.get("X")] = ("pass", name, pins.get("A0"))
        elif PAD.match(cell):
            driver[pins.get("p2c")] = ("pad", name, None)

    # Walk each flop's clock back to its pad
    roots = tuple(args.core + gate for gate in ROOT_GATES)
    counts = collections.defaultdict(collections.Counter)
    free_clocks = collections.Counter()
    inferred = 0
    for cell, name, pins in cells:
        if cell == GATE_CELL and not name.startswith(args.core):
            inferred += 1
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        gates = []
        port = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in driver:
                break
            kind, source, net = driver[net]
            if kind == "gate":
                gates.append(source)
            elif kind == "pad":
                port = PAD_NAME.sub("", source.rsplit(".", 1)[-1])
                break
        if port is None:
            print(f"error: the clock of {name} reaches no input pad")
            return 1
        if any(gate.startswith(roots) for gate in gates):
            kind = "root"
        elif gates:
            kind = "gated"
        else:
            kind = "free"
            free_clocks[port] += 1
        unit = "other"
        for prefix, label in UNITS:
            if name.startswith(args.core + prefix):
                unit = label
                break
        counts[unit][kind] += 1
    flops = sum(sum(row.values()) for row in counts.values())
    if flops == 0:
        print("error: no flops found")
        return 1
    progress(f"{len(cells)} instances, {flops} flops, {inferred} inferred clock gates")

    # Report by unit
    kinds = ["root", "gated", "free"]
    print(f"{'unit':<12}{'flops':>8}{'root':>8}{'gated':>8}{'free':>8}")
    total = collections.Counter()
    for unit in sorted(counts):
        row = counts[unit]
        total.update(row)
        print(f"{unit:<12}{sum(row.values()):>8}" + "".join(f"{row[k]:>8}" for k in kinds))
    print(f"{'total':<12}{flops:>8}" + "".join(f"{total[k]:>8}" for k in kinds))
    share = 100.0 * total["free"] / flops
    by_clock = ", ".join(f"{count} on {port}" for port, count in sorted(free_clocks.items()))
    print(f"free running: {total['free']} of {flops} flops ({share:.1f}%): {by_clock}")
    print(f"inferred clock gates: {inferred}")
    if args.max_free_pct is not None and share > args.max_free_pct:
        print(f"FAIL: {share:.1f}% of the flops run free, over {args.max_free_pct:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
