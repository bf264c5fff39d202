#!/usr/bin/env python3
"""Set the flow's hold slack of a database beside signoff's, endpoint by endpoint."""
import argparse
import collections
import pathlib
import sys

CORNERS = {"fast": "FF", "slow": "SS"}


def read_flow(path):
    slacks = collections.defaultdict(dict)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit("hold_gap: cannot read the line %r of %s" % (line, path))
        slacks[fields[0]][fields[1]] = float(fields[2])
    return slacks


def read_signoff(timing):
    slacks = collections.defaultdict(dict)
    runs = sorted(timing.glob("*/*/sta.tsv"))
    if not runs:
        sys.exit("hold_gap: no sta.tsv under %s" % timing)
    for path in runs:
        mode, corner = path.parent.parent.name, path.parent.name
        ended = False
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "min" or fields[3] != "0":
                continue
            slacks[fields[5]][(mode, corner)] = float(fields[4]) * 1000.0
        if not ended:
            sys.exit("hold_gap: %s has no end line, the run did not finish" % path)
    return slacks


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="TSV of scripts/hold_gap.tcl")
    parser.add_argument("timing", help="signoff's timing folder of the same database")
    parser.add_argument("--near", type=float, default=40.0, help="endpoints whose signoff slack is under this, in ps")
    parser.add_argument("--apart", action="append", default=[],
                        help="part of an endpoint name whose hold the flow's constraints time differently, listed apart")
    args = parser.parse_args()
    flow = read_flow(args.flow)
    signoff = read_signoff(pathlib.Path(args.timing))

    print("%-6s %-6s %-6s %7s %8s %8s %8s %8s" % ("mode", "corner", "flow", "ends", "max", "p99", "median", "min"))
    worst = None
    apart = []
    for flow_corner, corner in CORNERS.items():
        for mode in ("FULL", "ECO", "SHIFT"):
            gaps = []
            for pin, runs in signoff.items():
                if (mode, corner) in runs and runs[(mode, corner)] < args.near and flow_corner in flow.get(pin, {}):
                    gap = flow[pin][flow_corner] - runs[(mode, corner)]
                    if any(part in pin for part in args.apart):
                        apart.append((gap, mode, corner, pin))
                    else:
                        gaps.append(gap)
            if not gaps:
                print("%-6s %-6s %-6s %7d" % (mode, corner, flow_corner, 0))
                continue
            print("%-6s %-6s %-6s %7d %8.2f %8.2f %8.2f %8.2f" % (mode, corner, flow_corner, len(gaps), max(gaps),
                  quantile(gaps, 0.99), quantile(gaps, 0.5), min(gaps)))
            worst = max(gaps) if worst is None else max(worst, max(gaps))
    if worst is None:
        sys.exit("hold_gap: no endpoint is timed by both")
    print("largest gap (flow slack minus signoff slack): %.2f ps" % worst)
    if apart:
        largest = max(apart)
        print("listed apart: %d endpoint checks, largest gap %.2f ps (%s %s %s)" % (len(apart), *largest))


if __name__ == "__main__":
    main()
