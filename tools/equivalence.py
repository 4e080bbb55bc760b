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
OUTPUT = re.compile(r"^[ \t]*output[ \t]+(?:wire[ \t]+)?(?:\[(\d+):(\d+)\][ \t]*)?(\\\S+|[A-Za-z_][\w$]*)[ \t]*;", re.M)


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


def count_outputs(path):
    with open(path) as netlist:
        text = netlist.read()
    return sum(abs(int(high) - int(low)) + 1 if high else 1 for high, low, _ in OUTPUT.findall(text))


# The checker holds a port, but not the core side of its pad, which it compares only at its pins. The pad's
# core pin follows its pad pin (Liberty function p2c = pad), so the net behind it gets the port's level, in both
# designs alike.
def hold_pad(path, port, value):
    with open(path) as netlist:
        text = netlist.read()
    on_port = re.compile(r"\.pad\(\s*" + re.escape(port) + r"\s*\)")
    pads = [match for match in INSTANCE.finditer(text) if on_port.search(match.group(3))]
    if len(pads) != 1:
        raise ValueError(f"{len(pads)} pads on the port {port} in {path}")
    pad = pads[0]
    core = re.search(r"\.p2c\(\s*(.*?)\s*\)", pad.group(3))
    if core is None:
        raise ValueError(f"the pad {pad.group(2)} on the port {port} in {path} has no core pin")
    net = core.group(1)
    if not net:
        return None
    pins = pad.group(3)[:core.start()] + ".p2c()" + pad.group(3)[core.end():]
    end = text.index("endmodule", pad.end())
    text = (text[:pad.start(3)] + pins + text[pad.end(3):end] + f"  assign {net} = 1'b{value};\n" + text[end:])
    with open(path, "w") as netlist:
        netlist.write(text)
    return net


# Synthesis writes the job keys that its hints rely on into the head of hints.lec, as comment lines of the form
# "the job needs KEY: VALUE". Only keys that describe how clock gates are read are taken.
HINT_KEYS = {"clock_gates": ("as_enables",)}


def hint_keys(path):
    keys = {}
    with open(path) as hints:
        for line in hints:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)\s*$", line)
            if not match:
                continue
            key, value = match.groups()
            if value not in HINT_KEYS.get(key, ()):
                raise ValueError(f"{path} asks for {key}: {value}, which this script does not take")
            keys[key] = value
    return keys


def run_checker(checker, work):
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as run_log:
        process = subprocess.Popen([checker, "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            run_log.write(line)
            print("  " + line.rstrip(), flush=True)
        status = process.wait()
    return status, time.monotonic() - start


# List the registers that have no partner when names pair them one to one. It is a diagnosis, not a proof: the
# proof itself lets registers pair by behaviour, and a register that nothing shows needs no partner.
def census(args, work, lines):
    name = args.name
    lines = [line for line in lines if not line.startswith(("mode:", "hints:"))]
    lines += ["registers: paired", "search: points", "max_reported_differences: 100000"]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    log(name, "sweeping with registers paired by name")
    status, seconds = run_checker(args.checker, work)
    try:
        with open(os.path.join(work, "report.json")) as report_file:
            report = json.load(report_file)
        unmatched = report["diagnosis"]["unmatched"]
        notes = report["diagnosis"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        log(name, f"FAILED, no readable report ({error}), exit {status} after {seconds:.0f} s")
        return 1
    classes = {}
    for entry in unmatched:
        kind = re.sub(r"\d+", "N", entry["register"])
        classes.setdefault((entry["design"], entry["cause"], kind), []).append(entry["register"])
    log(name, f"{report['verdict']}, exit {status}, after {seconds:.0f} s: {len(unmatched)} registers without partner")
    for (design, cause, kind), registers in sorted(classes.items(), key=lambda item: -len(item[1])):
        log(name, f"{len(registers):6d}  {design:9s}  {kind:40s}  {cause}  (e.g. {registers[0]})")
    for note in notes:
        log(name, "note: " + note)
    return 0


# A netlist with a known fault has to end in a difference that the checker replays. No answer within the budget,
# a refusal or a pass all fail.
def judge_difference(args, report, status, seconds):
    name = args.name
    try:
        differences = report["comparison"]["differences"]
        points = [f"{item['golden']} in frame {item['frames']}" for item in differences]
    except (KeyError, TypeError) as error:
        log(name, f"FAILED, the report lists no differences ({error}), exit {status} after {seconds:.0f} s")
        return 1
    if status != 1 or report["verdict"] != "NOT-EQUIVALENT" or not points:
        log(name, f"FAILED, the fault was not found: {report['verdict']}, exit {status} "
                  f"({EXIT_MEANING.get(status, 'unknown')}) after {seconds:.0f} s")
        return 1
    verdict_line = (f"equivalence {name}: PASSED, the checker found the fault in {os.path.basename(args.netlist)} "
                    f"after {seconds:.0f} s, first at {points[0]}")
    print(verdict_line, flush=True)
    if args.passed:
        with open(args.passed, "w") as passed:
            passed.write(verdict_line + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="folder of the synthesis hints, with its stages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="spc_chip")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, an input held with its pad")
    parser.add_argument("--box-cells", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=300)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--passed", help="file that gets the last line of a pass")
    parser.add_argument("--census", action="store_true", help="list unpaired registers in place of the proof")
    parser.add_argument("--expect-difference", action="store_true", help="pass only where the checker finds one")
    args = parser.parse_args()
    name = args.name
    if args.passed and os.path.exists(args.passed):
        os.remove(args.passed)

    # Check the inputs before any work
    boxes_file = args.reference + ".boxes"
    needed = [args.reference, boxes_file, args.netlist] + args.lib + ([args.hints] if args.hints else [])
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        log(name, "FAILED, missing input " + " ".join(missing))
        return 1
    if shutil.which(args.checker) is None:
        log(name, f"FAILED, the checker {args.checker} is not installed")
        return 1
    holds = dict(item.split("=", 1) for item in args.hold)
    if any(value not in ("0", "1") for value in holds.values()):
        log(name, f"FAILED, a held level is not 0 or 1: {' '.join(args.hold)}")
        return 1

    # Lay out a fresh working folder. The checker refuses a path through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with its inputs one level down.
    work = os.path.realpath(args.work)
    inside = [path for path in needed if os.path.realpath(path).startswith(work + os.sep)]
    if inside:
        log(name, f"FAILED, the working folder {work}, which each run clears, holds the inputs {' '.join(inside)}")
        return 1
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    reference = os.path.join(work, "in", "reference.v")
    netlist = os.path.join(work, "in", "netlist.v")
    shutil.copy(args.reference, reference)
    shutil.copy(boxes_file, reference + ".boxes")
    shutil.copy(args.netlist, netlist)
    hints = []
    needed_keys = {}
    if args.hints:
        copy_tree(os.path.realpath(args.hints), os.path.join(work, "in", "stages"))
        hints = ["in/stages"]
        try:
            needed_keys = hint_keys(os.path.join(args.hints, "hints.lec"))
        except (OSError, ValueError) as error:
            log(name, f"FAILED, {error}")
            return 1
        for key, value in needed_keys.items():
            log(name, f"the hints ask for {key}: {value}")
    log(name, f"{args.netlist} against {args.reference} in {work}")

    # Hold the inputs and the core side of their pads
    for port, value in holds.items():
        for role, path in (("reference", reference), ("netlist", netlist)):
            try:
                net = hold_pad(path, port, value)
            except ValueError as error:
                log(name, f"FAILED, {error}")
                return 1
            log(name, f"{port} held at {value} in the {role}, " + (f"core net {net}" if net else "its core pin open"))

    # Write the job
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
    if holds:
        lines.append("constants: {" + ", ".join(f"{key}: {value}" for key, value in holds.items()) + "}")
    if hints:
        lines.append("hints: " + quoted(hints))
    lines += [f"{key}: {value}" for key, value in needed_keys.items()]
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.census:
        return census(args, work, lines)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Run the checker, passing its progress through
    log(name, f"checking with {args.threads} threads, at most {args.budget} s")
    status, seconds = run_checker(args.checker, work)

    # Read the verdict and its assumptions
    report_path = os.path.join(work, "report.json")
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        verdict = report["verdict"]
        assumptions = report["assumes"]
        dropped = report["counted"]["instances_dropped"]
        outputs = report["counted"]["outputs_compared"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        log(name, f"FAILED, no readable report ({error}), exit {status} "
                  f"({EXIT_MEANING.get(status, 'unknown')}) after {seconds:.0f} s")
        return 1
    if args.expect_difference:
        return judge_difference(args, report, status, seconds)
    if status != 0 or verdict != "EQUIVALENT":
        log(name, f"FAILED, {verdict}, exit {status} ({EXIT_MEANING.get(status, 'unknown')}) after {seconds:.0f} s; "
                  f"see {work}/eqcheck.log")
        return 1
    for assumption in assumptions:
        log(name, "assumes " + assumption)

    # Refuse a pass that leans on more than the job asked for
    asked = tuple(f"{key}: {value}" for key, value in needed_keys.items())
    problems = [text for text in assumptions if not text.startswith(KNOWN_ASSUMPTIONS + asked)]
    held = [text for text in assumptions if text.startswith("inputs held at constants: ")]
    held_text = ", ".join(f"{key}={value}" for key, value in holds.items())
    if [text.split(": ", 1)[1] for text in held] != ([held_text] if holds else []):
        problems.append(f"inputs held as {held}, but the job holds {held_text or 'none'}")
    reference_outputs = count_outputs(reference)
    if outputs != reference_outputs:
        problems.append(f"{outputs} output bits compared, but the reference has {reference_outputs}")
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
                    f"in {seconds:.0f} s ({outputs} output bits, {box_count} pads and memories compared at their "
                    f"pins)")
    print(verdict_line, flush=True)
    if args.passed:
        with open(args.passed, "w") as passed:
            passed.write(verdict_line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
