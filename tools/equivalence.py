#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL, by eqcheck."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or reference refused",
    5: "the checker could not run",
}

# Assumptions that a pass may name; any other makes the run fail
KNOWN_ASSUMPTIONS = (
    "inputs held at constants: ",
    "the golden powers up in whatever state serves",
    "control_rule: off",
    "boxes, compared at their pins alone: ",
    "instances dropped: ",
)

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def log(name, text):
    print(f"equivalence {name}: {text}", flush=True)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def copy_tree(source, target):
    # Link where the file system allows it, as the stages run to tens of megabytes
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


def count_instances(path, box_patterns):
    pinless = 0
    boxes = 0
    with open(path) as netlist:
        text = netlist.read()
    for cell, _, pins in INSTANCE.findall(text):
        if cell in ("module", "assign"):
            continue
        if not pins.strip():
            pinless += 1
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in box_patterns):
            boxes += 1
    return pinless, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="spc_chip")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--box-cells", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=300)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--passed", help="file that gets the last line of a pass")
    args = parser.parse_args()
    name = args.name

    # Check the inputs before any work
    boxes_file = args.reference + ".boxes"
    needed = [args.reference, boxes_file, args.netlist] + args.lib + ([args.stages] if args.stages else [])
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        log(name, "FAILED, missing input " + " ".join(missing))
        return 1
    if shutil.which(args.checker) is None:
        log(name, f"FAILED, the checker {args.checker} is not installed")
        return 1

    # Lay out a fresh working folder. The checker refuses a path through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with its inputs one level down.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(args.reference, os.path.join(work, "in", "reference.v"))
    shutil.copy(boxes_file, os.path.join(work, "in", "reference.v.boxes"))
    shutil.copy(args.netlist, os.path.join(work, "in", "netlist.v"))
    hints = []
    if args.stages:
        copy_tree(os.path.realpath(args.stages), os.path.join(work, "in", "stages"))
        hints = ["in/stages"]
    log(name, f"{args.netlist} against {args.reference} in {work}")

    # Write the job
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: " + quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(args.clock),
    ]
    # Several clocks need the guard against pulses off; glitches and crossings go unchecked
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{key}: {value}" for key, value in constants.items()) + "}")
    if hints:
        lines.append("hints: " + quoted(hints))
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Run the checker, passing its progress through
    log(name, f"checking with {args.threads} threads, at most {args.budget} s")
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as run_log:
        process = subprocess.Popen([args.checker, "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            run_log.write(line)
            print("  " + line.rstrip(), flush=True)
        status = process.wait()
    seconds = time.monotonic() - start

    # Read the verdict and its assumptions
    report_path = os.path.join(work, "report.json")
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        verdict = report["verdict"]
        assumptions = report["assumes"]
        dropped = report["counted"]["instances_dropped"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        log(name, f"FAILED, no readable report ({error}), exit {status} "
                  f"({EXIT_MEANING.get(status, 'unknown')}) after {seconds:.0f} s")
        return 1
    if status != 0 or verdict != "EQUIVALENT":
        log(name, f"FAILED, {verdict}, exit {status} ({EXIT_MEANING.get(status, 'unknown')}) after {seconds:.0f} s; "
                  f"see {work}/eqcheck.log")
        return 1
    for assumption in assumptions:
        log(name, "assumes " + assumption)

    # Refuse a pass that leans on more than the job asked for
    problems = [text for text in assumptions if not text.startswith(KNOWN_ASSUMPTIONS)]
    reference_pinless, _ = count_instances(args.reference, args.box_cells)
    netlist_pinless, netlist_boxes = count_instances(args.netlist, args.box_cells)
    if dropped != [reference_pinless, netlist_pinless]:
        problems.append(f"instances dropped {dropped}, but the designs hold {reference_pinless} and "
                        f"{netlist_pinless} instances without pins")
    box_claims = [text for text in assumptions if text.startswith("boxes, compared at their pins alone: ")]
    box_count = int(box_claims[0].rsplit(" ", 1)[1]) if box_claims else 0
    if box_count != netlist_boxes:
        problems.append(f"{box_count} boxes compared at their pins, but the netlist holds {netlist_boxes} instances "
                        f"of {' '.join(args.box_cells)}")
    if problems:
        for problem in problems:
            log(name, "unexpected: " + problem)
        log(name, f"FAILED, equivalent only under unexpected assumptions, after {seconds:.0f} s")
        return 1

    verdict_line = (f"equivalence {name}: PASSED, {os.path.basename(args.netlist)} is equivalent to the RTL, "
                    f"in {seconds:.0f} s ({box_count} pads and memories compared at their pins)")
    print(verdict_line, flush=True)
    if args.passed:
        with open(args.passed, "w") as passed:
            passed.write(verdict_line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
