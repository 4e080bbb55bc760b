#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in pad to its scan_out pad."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 3
BALANCE = 0.01
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "Z"}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
LOCKUP = re.compile(r"^sg13g2_dl\w+$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
SYNC_STAGE = re.compile(r"^(?P<unit>.+)\.(?P<stage>stage1|q)(?P<bit>\[\d+\])?(?:\$.*)?$")


def fail(text):
    print(f"scan chains: FAILED: {text}")
    sys.exit(1)


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.strip().lstrip("\\")] = (master, pins)
    return instances


def next_scan_inputs(net, instances, loads, end_pad):
    """Scan inputs that a net reaches through buffers and inverters, with the inversion on the way."""
    found = []
    todo = [(net, False)]
    while todo:
        net, inverted = todo.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if (SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP.match(master) and pin == "D") \
                    or (name == end_pad and pin == "c2p"):
                found.append((name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((pins["X"] if "X" in pins else pins["Y"], inverted ^ bool(INVERTER.match(master))))
    return found


def synchroniser_findings(instances, loads):
    """Loads of each synchroniser's first stage other than the D and SCD pins of its own second stage."""
    stages = {}
    for name, (master, _) in instances.items():
        found = SYNC_STAGE.match(name)
        if found and FLOP.match(master):
            stages[(found["unit"], found["bit"] or "", found["stage"])] = name
    firsts = sorted(key for key in stages if key[2] == "stage1")
    findings = []
    for unit, bit, _ in firsts:
        first = stages[(unit, bit, "stage1")]
        second = stages.get((unit, bit, "q"))
        if second is None:
            findings.append(f"{first} has no second stage {unit}.q{bit}")
            continue
        net = instances[first][1].get("Q")
        pins = loads.get(net, []) if net else []
        for name, pin in pins:
            if name != second or pin not in ("D", "SCD"):
                findings.append(f"{first} Q also drives {name} {pin}, outside D and SCD of {second}")
        if (second, "D") not in pins:
            findings.append(f"{first} Q does not reach D of {second}")
    return len(firsts), findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="chain list to write")
    args = parser.parse_args()

    if not Path(args.netlist).exists():
        fail(f"{args.netlist} not found")
    instances = read_netlist(args.netlist)
    print(f"scan chains: {len(instances)} instances in {args.netlist}")
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # Find the scan pads by their outside net
    pad_core = {}
    for name, (master, pins) in instances.items():
        if master == "sg13g2_IOPadIn" and re.fullmatch(r"scan_in\[\d\]", pins.get("pad", "")):
            pad_core[("in", int(pins["pad"][8]))] = pins["p2c"]
        if master.startswith("sg13g2_IOPadOut") and re.fullmatch(r"scan_out\[\d\]", pins.get("pad", "")):
            pad_core[("out", int(pins["pad"][9]))] = name
    for chain in range(CHAINS):
        if ("in", chain) not in pad_core or ("out", chain) not in pad_core:
            fail(f"no scan_in or scan_out pad for chain {chain}")

    # Follow scan data from each scan_in pad through buffers, inverters and lockup latches to a scan_out pad
    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = pad_core[("in", chain)]
        flops = []
        latches = 0
        inverted = 0
        end_pad = pad_core[("out", chain)]
        while True:
            found = next_scan_inputs(net, instances, loads, end_pad)
            if len(found) != 1:
                fail(f"chain {chain}: net {net} after {len(flops)} flops leads to {len(found)} scan inputs {found[:3]}")
            name, flipped = found[0]
            inverted ^= flipped
            if name == end_pad:
                break
            if name in seen:
                fail(f"chain {chain} reaches {name} a second time")
            seen.add(name)
            master, pins = instances[name]
            if SCAN_FLOP.match(master):
                if not pins.get("SCE"):
                    fail(f"chain {chain}: {name} has no scan enable")
                flops.append(name)
            else:
                latches += 1
            net = pins["Q"]
        chains.append((flops, latches, inverted))
        print(f"scan chains: chain {chain}: {len(flops)} flops, {latches} lockup latches, "
              f"{'inverted' if inverted else 'true'} data, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

    # Every flop must be on a chain, and the chains balanced
    all_flops = [name for name, (master, _) in instances.items() if FLOP.match(master)]
    missing = [name for name in all_flops if name not in seen]
    lengths = [len(flops) for flops, _, _ in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"scan chains: {sum(lengths)} of {len(all_flops)} flops on the chains, lengths {lengths}, "
          f"spread {100 * spread:.2f}%")

    # Check that each synchroniser's first stage feeds its own second stage alone
    firsts, findings = synchroniser_findings(instances, loads)
    print(f"scan chains: {firsts} synchroniser first stages, {len(findings)} findings on their loads")
    for finding in findings:
        print(f"scan chains: {finding}")

    with open(args.out, "w") as out:
        for chain, (flops, latches, inverted) in enumerate(chains):
            out.write(f"chain {chain} length {len(flops)} latches {latches} inverted {int(inverted)} "
                      f"first {flops[0]} last {flops[-1]}\n")
    print(f"scan chains: wrote {args.out}")
    if missing:
        fail(f"{len(missing)} flops on no chain, such as {missing[:3]}")
    if spread > BALANCE:
        fail(f"chains differ by {100 * spread:.2f}%, more than {100 * BALANCE:g}%")
    if not firsts:
        fail("no synchroniser first stage found")
    if findings:
        fail(f"{len(findings)} synchroniser findings")


if __name__ == "__main__":
    main()
