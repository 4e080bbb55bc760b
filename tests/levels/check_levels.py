#!/usr/bin/env python3
"""The 125 MHz level against the 115 MHz level"""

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


def graded_run(run, data, suffix):
    """An extra bench run of the 115 MHz level as the fast level must give it, or None if it has no +test."""
    vectors = re.search(r"(?:^| )\+vectors=tests/cases/([^/\s]+)/(\S+\.vec)(?= |$)", run)
    if vectors:
        graded = "tests/cases/%s%s/%s" % (vectors.group(1), suffix, vectors.group(2))
        return run[:vectors.start(1) - len("tests/cases/")] + graded + run[vectors.end(2):]
    test = re.search(r"(?:^| )\+test=(\S+)", run)
    if not test:
        return None
    return "%s +vectors=%s/%s.vec%s" % (run[:test.end()], data, test.group(1), run[test.end():])


def check_toml(base_path, fast_path, fast_design, period_ns, interval_ns, limits, data, suffix):
    problems = []
    try:
        fast = tomllib.load(open(fast_path, "rb"))
        base = tomllib.load(open(base_path, "rb"))
    except tomllib.TOMLDecodeError as error:
        return ["cannot read the configuration: %s" % error]

    # Each extra run of the 115 MHz level and its form at this grade, as quoted TOML strings
    graded = {}
    for bench in base.get("extra_bench", []):
        for run in bench.get("plusargs", []):
            form = graded_run(run, data, suffix)
            if form is None:
                problems.append("%s: extra run %r has no +test" % (base_path, run))
            else:
                graded[run] = form

    # Compare line for line
    base_lines = open(base_path).read().splitlines()
    fast_lines = open(fast_path).read().splitlines()
    if len(base_lines) != len(fast_lines):
        problems.append("%s has %d lines, %s %d" % (fast_path, len(fast_lines), base_path, len(base_lines)))
    for number, (base_line, fast_line) in enumerate(zip(base_lines, fast_lines), 1):
        if base_line == fast_line:
            continue
        if number == 1 and base_line.startswith("# ") and fast_line.startswith("# "):
            continue
        if any(pattern.match(base_line) and pattern.match(fast_line) for pattern in TOML_LINES.values()):
            continue
        if any(base_line == '  "%s",' % run and fast_line == '  "%s",' % form for run, form in graded.items()):
            continue
        problems.append("%s line %d differs from %s: %r against %r"
                        % (fast_path, number, base_path, fast_line, base_line))

    # Compare the extra benches run by run, and check the vectors that the fast runs name
    fast_benches = fast.get("extra_bench", [])
    base_benches = base.get("extra_bench", [])
    if len(fast_benches) != len(base_benches):
        problems.append("%s has %d extra benches, %s %d" % (fast_path, len(fast_benches), base_path, len(base_benches)))
    for index, (fast_bench, base_bench) in enumerate(zip(fast_benches, base_benches)):
        fast_runs = fast_bench.get("plusargs", [])
        base_runs = base_bench.get("plusargs", [])
        if len(fast_runs) != len(base_runs):
            problems.append("%s extra bench %d has %d runs, %s %d"
                            % (fast_path, index + 1, len(fast_runs), base_path, len(base_runs)))
            continue
        for fast_run, base_run in zip(fast_runs, base_runs):
            if base_run not in graded:
                continue
            if fast_run != graded[base_run]:
                problems.append("%s extra run %r, expected %r" % (fast_path, fast_run, graded[base_run]))
                continue
            problems += check_vectors(fast_run, base_run, period_ns, interval_ns)

    if fast.get("include") != limits:
        problems.append("%s includes %r, not %r" % (fast_path, fast.get("include"), limits))
    if fast.get("design") != fast_design:
        problems.append("%s names the design file %r, not %r" % (fast_path, fast.get("design"), fast_design))
    value = fast.get("vars", {}).get("clk_period_ns")
    if value is None or abs(float(value) - period_ns) > 1e-9:
        problems.append("%s sets clk_period_ns %r, not %.3f" % (fast_path, value, period_ns))
    # The parsed files must agree too once the allowed keys and runs are set alike
    fast = dict(fast, include=base.get("include"), design=base.get("design"))
    if len(fast_benches) == len(base_benches):
        benches = []
        for fast_bench, base_bench in zip(fast_benches, base_benches):
            base_runs = base_bench.get("plusargs", [])
            if fast_bench.get("plusargs") == [graded.get(run) for run in base_runs]:
                fast_bench = dict(fast_bench, plusargs=base_runs)
            benches.append(fast_bench)
        fast["extra_bench"] = benches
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


def vectors_path(run, default_folder="tests/cases/bench"):
    """The vector file that a run reads: its +vectors, else the testbench's default for its +test."""
    match = re.search(r"(?:^| )\+vectors=(\S+)", run)
    if match:
        return match.group(1)
    test = re.search(r"(?:^| )\+test=(\S+)", run)
    return "%s/%s.vec" % (default_folder, test.group(1)) if test else None


def check_vectors(run, base_run, period_ns, interval_ns):
    """The vectors of a fast run exist, carry the grade's H header and come from the generator of the base run's
    vectors, called with the grade's period and interval."""
    path = vectors_path(run)
    base_path = vectors_path(base_run)
    if not path or not os.path.exists(os.path.join(ROOT, path)):
        return ["%s does not exist" % path]
    period_ps = round(period_ns * 1000)
    problems = []
    title, header = vector_header(os.path.join(ROOT, path))
    if not header or int(header[1]) != period_ps:
        problems.append("%s: header %s is not for a %d ps clock" % (path, header, period_ps))
    if not base_path or not os.path.exists(os.path.join(ROOT, base_path)):
        return problems + ["%s, the vectors of %r, does not exist" % (base_path, base_run)]
    base_title, _ = vector_header(os.path.join(ROOT, base_path))
    generator = re.match(r"# generated by (tests/gen/\S+\.py),", base_title or "")
    if not generator:
        return problems + ["%s: no generated-file line" % base_path]
    wanted = base_title.replace(generator.group(1), "%s --period-ps %d --interval-ns %d"
                                % (generator.group(1), period_ps, round(interval_ns)), 1)
    if title != wanted:
        problems.append("%s: generated-file line %r, expected %r" % (path, title, wanted))
    return problems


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
    parser.add_argument("--interval-ns", type=float, default=9200, help="the fast level's phase frame interval")
    parser.add_argument("--suffix", default="_125mhz", help="the ending of the fast level's extra vector folders")
    options = parser.parse_args()
    os.chdir(ROOT)
    problems = []
    for path in (options.base_toml, options.fast_toml, options.base_design, options.fast_design):
        if not os.path.exists(path):
            problems.append("%s does not exist" % path)
    if not problems:
        problems += check_toml(options.base_toml, options.fast_toml, options.design_name, options.period_ns,
                               options.interval_ns, options.limits, options.data, options.suffix)
        problems += check_design(options.base_design, options.fast_design, options.data, options.period_ns)
    for problem in problems:
        print("FAIL: %s" % problem)
    if problems:
        print("levels: %d problems" % len(problems))
        return 1
    print("levels: %s and %s differ from %s and %s only in the grade's keys (clk %.3f ns, vectors in %s, "
          "extra vectors in *%s)" % (options.fast_toml, options.fast_design, options.base_toml, options.base_design,
                                     options.period_ns, options.data, options.suffix))
    return 0


if __name__ == "__main__":
    sys.exit(main())
