#!/usr/bin/env python3
"""The 125 MHz level must differ from the 115 MHz level only where the grade differs.

signoff/spc_fast.toml equals signoff/spc.toml line for line except the title line, the include, the design file's
name and clk_period_ns. design_fast.json equals design.json except the clk clock's period_ns and target_ns, the
bench's data folder and each bench run's +period_ns and +vectors, which name that run's vectors in the data folder.
The fast level's period must agree in all three places and with the vectors' H header.
"""

import argparse
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

# Lines of the sign-off configuration that may differ, by the key they set (None: the title comment, line 1)
TOML_LINES = {"include": re.compile(r'^include = "[^"]+"$'),
              "design": re.compile(r'^design = "[^"]+"$'),
              "clk_period_ns": re.compile(r'^clk_period_ns = "[0-9.]+"$')}


def check_toml(base_path, fast_path, fast_design, period_ns, limits):
    problems = []
    base_lines = open(base_path).read().splitlines()
    fast_lines = open(fast_path).read().splitlines()
    if len(base_lines) != len(fast_lines):
        problems.append("%s has %d lines, %s %d" % (fast_path, len(fast_lines), base_path, len(base_lines)))
    for number, (base, fast) in enumerate(zip(base_lines, fast_lines), 1):
        if base == fast:
            continue
        if number == 1 and base.startswith("# ") and fast.startswith("# "):
            continue
        if any(pattern.match(base) and pattern.match(fast) for pattern in TOML_LINES.values()):
            continue
        problems.append("%s line %d differs from %s: %r against %r" % (fast_path, number, base_path, fast, base))
    try:
        fast = tomllib.load(open(fast_path, "rb"))
        base = tomllib.load(open(base_path, "rb"))
    except tomllib.TOMLDecodeError as error:
        return problems + ["cannot read the configuration: %s" % error]
    if fast.get("include") != limits:
        problems.append("%s includes %r, not %r" % (fast_path, fast.get("include"), limits))
    if fast.get("design") != fast_design:
        problems.append("%s names the design file %r, not %r" % (fast_path, fast.get("design"), fast_design))
    value = fast.get("vars", {}).get("clk_period_ns")
    if value is None or abs(float(value) - period_ns) > 1e-9:
        problems.append("%s sets clk_period_ns %r, not %.3f" % (fast_path, value, period_ns))
    # The parsed files must agree too once the allowed keys are set alike
    fast = dict(fast, include=base.get("include"), design=base.get("design"))
    fast["vars"] = dict(fast.get("vars", {}), clk_period_ns=base.get("vars", {}).get("clk_period_ns"))
    if fast != base:
        problems.append("%s and %s differ in more than the grade's keys" % (fast_path, base_path))
    return problems


def vector_header(path):
    """The generated-file line and the H line of a vector file."""
    title = header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") and title is None:
                title = line.strip()
            elif line.startswith("H "):
                header = line.split()
                break
    return title, header


def differences(seen, wanted, where=""):
    """The places where two JSON values differ, down to single entries."""
    if isinstance(seen, dict) and isinstance(wanted, dict):
        for key in list(wanted) + [key for key in seen if key not in wanted]:
            yield from differences(seen.get(key), wanted.get(key), "%s.%s" % (where, key))
    elif isinstance(seen, list) and isinstance(wanted, list) and len(seen) == len(wanted):
        for index, (a, b) in enumerate(zip(seen, wanted)):
            yield from differences(a, b, "%s[%d]" % (where, index))
    elif seen != wanted:
        yield where.lstrip(".") or "(whole)", seen, wanted


def check_design(base_path, fast_path, data, period_ns):
    problems = []
    base = json.load(open(base_path))
    fast = json.load(open(fast_path))
    expected = json.loads(json.dumps(base))
    clocks = expected.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk":
        return ["%s: the first clock is not clk" % base_path]
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    bench = expected["bench"]
    bench["data"] = [data]
    runs = []
    for run in bench["plusargs"]:
        test = re.search(r"(?:^| )\+test=(\S+)", run)
        if not test:
            problems.append("%s: run %r has no +test" % (base_path, run))
            continue
        runs.append("%s +period_ns=%.3f +vectors=%s/%s.vec" % (run, period_ns, data, test.group(1)))
    bench["plusargs"] = runs
    for where, seen, wanted in differences(fast, expected):
        problems.append("%s %s is %s, expected %s" % (fast_path, where, json.dumps(seen), json.dumps(wanted)))
    # The vectors that the runs name exist and were generated for this clock
    for run in fast.get("bench", {}).get("plusargs") or []:
        match = re.search(r"\+vectors=(\S+)", run)
        if not match:
            continue
        path = os.path.join(ROOT, match.group(1))
        if not os.path.exists(path):
            problems.append("%s does not exist" % match.group(1))
            continue
        title, header = vector_header(path)
        if not header or int(header[1]) != round(period_ns * 1000):
            problems.append("%s: header %s is not for a %d ps clock" % (match.group(1), header, round(period_ns * 1000)))
        if not title or "generated by tests/gen/gen_bench.py" not in title:
            problems.append("%s: no generated-file line" % match.group(1))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-toml", default="signoff/spc.toml")
    parser.add_argument("--fast-toml", default="signoff/spc_fast.toml")
    parser.add_argument("--base-design", default="design.json")
    parser.add_argument("--fast-design", default="design_fast.json")
    parser.add_argument("--design-name", default="design_fast.json", help="the design file the fast level names")
    parser.add_argument("--limits", default="signoff/spc_fast.limits.toml", help="the fast level's include")
    parser.add_argument("--data", default="tests/cases/bench_125mhz", help="the fast level's vector folder")
    parser.add_argument("--period-ns", type=float, default=8.0)
    options = parser.parse_args()
    os.chdir(ROOT)
    problems = []
    for path in (options.base_toml, options.fast_toml, options.base_design, options.fast_design):
        if not os.path.exists(path):
            problems.append("%s does not exist" % path)
    if not problems:
        problems += check_toml(options.base_toml, options.fast_toml, options.design_name, options.period_ns,
                               options.limits)
        problems += check_design(options.base_design, options.fast_design, options.data, options.period_ns)
    for problem in problems:
        print("FAIL: %s" % problem)
    if problems:
        print("levels: %d problems" % len(problems))
        return 1
    print("levels: %s and %s differ from %s and %s only in the grade's keys (clk %.3f ns, vectors in %s)"
          % (options.fast_toml, options.fast_design, options.base_toml, options.base_design, options.period_ns,
             options.data))
    return 0


if __name__ == "__main__":
    sys.exit(main())
