#!/usr/bin/env python3
"""Flow and sign-off slack of the same endpoints"""
import argparse
import math
import statistics
import sys


def read_list(path):
    """Endpoint slacks from flow/timing_compare.tcl, from flow/worst_paths.tcl, or from sign-off's sta.tsv."""
    ends = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("# stage "):
        form = "worst"
    elif lines and lines[0].startswith("sdc\t"):
        form = "tsv"
    else:
        form = "compare"
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        try:
            if form == "worst":
                fields = line.split(" ")
                if len(fields) != 4:
                    raise ValueError(f"{len(fields)} fields, not 4")
                slack, start, endpoint, kind = float(fields[0]), fields[1], fields[2], fields[3]
            elif form == "tsv":
                fields = line.split("\t")
                if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                    continue
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields, not 7")
                slack, endpoint, start, kind = float(fields[4]), fields[5], fields[6], "setup"
            else:
                fields = line.split("\t")
                if len(fields) != 4:
                    raise ValueError(f"{len(fields)} fields, not 4")
                endpoint, slack, start, kind = fields[0], float(fields[1]), fields[2], fields[3]
            if not endpoint or not math.isfinite(slack):
                raise ValueError("empty endpoint or slack not finite")
        except ValueError as error:
            sys.exit(f"timing_compare: {path}:{number}: unparsed line ({error}): {line!r}")
        if endpoint in ends:
            if form == "tsv":
                ends[endpoint] = min(ends[endpoint], (slack, start, kind))
                continue
            sys.exit(f"timing_compare: {path}:{number}: endpoint {endpoint} listed twice")
        ends[endpoint] = (slack, start, kind)
    return ends


def percentile(values, share):
    """Nearest-rank percentile of a sorted list."""
    rank = max(1, math.ceil(share * len(values)))
    return values[rank - 1]


def main():
    parser = argparse.ArgumentParser(description="Join two endpoint lists of flow/timing_compare.tcl and report sign-off minus flow over each list's worst endpoints.")
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--min-matched", type=int, default=150)
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    flow = read_list(args.flow)
    signoff = read_list(args.signoff)
    def worst(ends):
        return set(sorted(ends, key=lambda name: ends[name][0])[:args.worst])

    chosen = worst(flow) | worst(signoff)
    matched = sorted(end for end in chosen if end in flow and end in signoff)
    print(f"flow list {len(flow)} endpoints ({args.flow}), sign-off list {len(signoff)} ({args.signoff})")
    print(f"each list's worst {args.worst}: {len(chosen)} endpoints, matched in both lists: {len(matched)} "
          f"(flow's worst {args.worst} in sign-off's list: {len(worst(flow) & set(signoff))}, "
          f"sign-off's worst {args.worst} in the flow's list: {len(worst(signoff) & set(flow))})")
    if len(matched) < args.min_matched:
        print(f"timing_compare: only {len(matched)} endpoints match, fewer than {args.min_matched}", file=sys.stderr)
        return 1

    diffs = {end: signoff[end][0] - flow[end][0] for end in matched}
    values = sorted(diffs.values())
    need = sorted(-value for value in values)
    print("sign-off minus flow (ns): mean %+.4f  median %+.4f  min %+.4f  max %+.4f" % (
        statistics.mean(values), statistics.median(values), values[0], values[-1]))
    print("pessimism needed, flow minus sign-off (ns): mean %+.4f  median %+.4f  p95 %+.4f  max %+.4f" % (
        statistics.mean(need), statistics.median(need), percentile(need, 0.95), need[-1]))
    for label, subset in (("flow's worst", worst(flow)), ("sign-off's worst", worst(signoff))):
        part = sorted(-diffs[end] for end in subset if end in diffs)
        if part:
            print("  over the %s %d (%d matched): mean %+.4f  median %+.4f  p95 %+.4f  max %+.4f" % (
                label, args.worst, len(part), statistics.mean(part), statistics.median(part),
                percentile(part, 0.95), part[-1]))
    worst_flow = min(flow.values())[0]
    worst_signoff = min(signoff.values())[0]
    print("worst slack in the lists: flow %+.4f, sign-off %+.4f" % (worst_flow, worst_signoff))

    print(f"the {args.top} endpoints with the largest gap (sign-off worse than the flow):")
    print("  %-60s %9s %9s %9s  %s" % ("endpoint", "flow", "signoff", "diff", "kind (flow / sign-off) from startpoint"))
    for end in sorted(matched, key=lambda name: diffs[name])[:args.top]:
        f_slack, f_start, f_kind = flow[end]
        s_slack, s_start, s_kind = signoff[end]
        kind = f_kind if f_kind == s_kind else f"{f_kind} / {s_kind}"
        start = f_start if f_start == s_start else f"{f_start} / {s_start}"
        print("  %-60s %+9.4f %+9.4f %+9.4f  %s from %s" % (end, f_slack, s_slack, diffs[end], kind, start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
