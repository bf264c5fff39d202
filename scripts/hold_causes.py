#!/usr/bin/env python3
"""Split the worst hold paths through each string of hold cells into their parts.

report_checks writes one JSON document a call, with one check a path group, so
the document's least slack is the worst path through that string."""
import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

HOLD = re.compile(r"^(hold[0-9]+|nrutx_shift_hold_[0-9]+|push_refusal_hold_[0-9]+)$")
CLASSES = ["scan SI", "SRAM input", "logic", "hold chain"]
MODES = ["FULL", "ECO", "SHIFT"]
CORNERS = ["SS", "TT", "FF"]
PARTS = ["skew", "crpr", "margin", "uncertainty", "data", "padding", "need"]


def fail(message):
    sys.exit("hold_causes: FAIL: " + message)


def read_strings(path):
    strings = {}
    for line in open(path):
        group, last, length, masters = line.rstrip("\n").split("\t")
        strings[last] = {"class": group, "length": int(length), "masters": masters.split(",")}
    if not strings:
        fail("no strings in %s" % path)
    return strings


def read_signoff(timing):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = timing / mode / corner / "sta.tsv"
            if not path.exists():
                fail("no %s" % path)
            table = {}
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                slack = float(fields[4]) * 1000.0
                table[fields[5]] = min(slack, table.get(fields[5], slack))
            if not table:
                fail("no hold slack rows in %s" % path)
            slacks[(mode, corner)] = table
    return slacks


def documents(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            return
        document, at = decoder.raw_decode(text, at)
        yield document["checks"]


def split(check):
    """Returns the path's parts in ps and the hold cells' arc delays."""
    points = check["source_path"]
    clock = check.get("source_clock_path") or []
    launch = clock[-1]["arrival"] * 1e12 if clock else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0
    arrival = check["data_arrival_time"] * 1e12
    required = check["required_time"] * 1e12
    crpr = check.get("crpr", 0.0) * 1e12
    margin = check.get("margin", 0.0) * 1e12
    padding = 0.0
    delays = []
    for index in range(1, len(points)):
        instance = points[index].get("instance", "")
        if HOLD.match(instance) and points[index]["pin"].endswith("/Y"):
            delay = (points[index]["arrival"] - points[index - 1]["arrival"]) * 1e12
            padding += delay
            delays.append((points[index]["cell"], delay))
    skew = capture - launch + crpr
    data = arrival - launch - padding
    parts = {
        "skew": skew,
        "crpr": crpr,
        "margin": margin,
        "uncertainty": required - capture - margin - crpr,
        "data": data,
        "padding": padding,
        "need": required - launch - data,
        "slack": arrival - required,
    }
    return parts, delays


def spread(values):
    values = sorted(values)
    if not values:
        return "-"
    low = values[len(values) // 10]
    high = values[(len(values) * 9) // 10]
    return "%7.1f %7.1f %7.1f" % (statistics.median(values), low, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="hold_causes.tcl output folder")
    parser.add_argument("timing", type=pathlib.Path, help="signoff timing folder with MODE/CORNER/sta.tsv")
    arguments = parser.parse_args()

    strings = read_strings(arguments.folder / "strings.tsv")
    slacks = read_signoff(arguments.timing)

    # PATHS BY MODE
    paths = {}
    delays = collections.defaultdict(list)
    for mode in MODES:
        path = arguments.folder / ("paths_%s.json" % mode.lower())
        if not path.exists():
            fail("no %s" % path)
        names = open(path.with_suffix(".txt")).read().split()
        reports = list(documents(path))
        if len(names) != len(reports):
            fail("%d names but %d reports for %s" % (len(names), len(reports), mode))
        for last, checks in zip(names, reports):
            if not checks:
                continue
            check = min(checks, key=lambda check: check["slack"])
            parts, cells = split(check)
            parts.update(endpoint=check["endpoint"], source=check.get("source_clock", "-"),
                         target=check.get("target_clock", "-"))
            paths[(mode, last)] = parts
            if mode == "FULL":
                for cell, delay in cells:
                    delays[cell].append(delay)
    if not paths:
        fail("no path through a hold cell in the JSON reports")

    # NEEDING MODE AND CORNER
    sampled = sorted({last for mode, last in paths})
    rows = []
    for last in sampled:
        worst = None
        for mode in MODES:
            if (mode, last) not in paths:
                continue
            endpoint = paths[(mode, last)]["endpoint"]
            for corner in CORNERS:
                slack = slacks[(mode, corner)].get(endpoint)
                if slack is not None and (worst is None or slack < worst[0]):
                    worst = (slack, mode, corner)
        if worst is None:
            continue
        groups = [strings[last]["class"]]
        if strings[last]["length"] > 1:
            groups.append("hold chain")
        rows.append((last, groups, worst, paths[(worst[1], last)]))
    unmatched = len(sampled) - len(rows)

    print("sampled strings %d, with a signoff hold slack at their endpoint %d, without %d"
          % (len(sampled), len(rows), unmatched))
    offsets = [paths[("FULL", last)]["slack"] - slacks[("FULL", "FF")][paths[("FULL", last)]["endpoint"]]
               for last in sampled if ("FULL", last) in paths
               and paths[("FULL", last)]["endpoint"] in slacks[("FULL", "FF")]]
    print("this session's slack minus signoff's at the same endpoint, FULL FF, ps: %s (%d endpoints)"
          % (spread(offsets), len(offsets)))
    print()
    print("MODE AND CORNER OF LEAST SIGNOFF HOLD SLACK")
    for group in CLASSES:
        tally = collections.Counter("%s %s" % (worst[1], worst[2]) for last, groups, worst, parts in rows if group in groups)
        slack = [worst[0] for last, groups, worst, parts in rows if group in groups]
        print("%-11s %4d strings  %s  slack median %.1f ps" % (group, len(slack), ", ".join(
            "%s %d" % item for item in tally.most_common()), statistics.median(slack) if slack else float("nan")))
    print()
    print("PARTS AT FF IN THAT MODE, ps (median, 10th, 90th percentile)")
    print("need = skew + margin + uncertainty - data, the delay the hold cells must add")
    for group in CLASSES:
        chosen = [parts for last, groups, worst, parts in rows if group in groups]
        print("%s (%d)" % (group, len(chosen)))
        for part in PARTS:
            print("  %-11s %s" % (part, spread([parts[part] for parts in chosen])))
        clocks = collections.Counter("%s>%s" % (parts["source"], parts["target"]) for parts in chosen)
        print("  clocks      %s" % ", ".join("%s %d" % item for item in clocks.most_common()))
    print()

    # CLOCK PAIRS
    print("CLOCK PAIRS OF THE SAMPLED PATHS, ps (median, 10th, 90th percentile)")
    pairs = collections.defaultdict(list)
    for last, groups, worst, parts in rows:
        pairs["%s>%s" % (parts["source"], parts["target"])].append(parts)
    for pair, chosen in sorted(pairs.items(), key=lambda item: -len(item[1])):
        print("  %-19s %4d  skew %s  need %s" % (pair, len(chosen), spread([p["skew"] for p in chosen]),
                                              spread([p["need"] for p in chosen])))
    print()

    # DELAY CELLS
    print("HOLD CELL ARC DELAY AT FF, FULL, ps (median, 10th, 90th percentile)")
    for cell in sorted(delays):
        print("  %-22s %5d arcs %s" % (cell, len(delays[cell]), spread(delays[cell])))
    lengths = collections.Counter()
    for last, string in strings.items():
        if all(master.startswith("BUFx2_") for master in string["masters"]):
            lengths[string["length"]] += 1
    print("strings of BUFx2 only, by length: %s" % ", ".join("%d: %d" % item for item in sorted(lengths.items())))
    if "HB4xp67_ASAP7_75t_R" in delays:
        one = statistics.median(delays["HB4xp67_ASAP7_75t_R"])
        chains = [parts for last, groups, worst, parts in rows
                  if strings[last]["length"] > 1 and all(m.startswith("BUFx2_") for m in strings[last]["masters"])]
        within = sum(1 for parts in chains if parts["padding"] <= one)
        print("sampled BUFx2 strings of 2 or more cells: %d, whose padding is within one HB4xp67 (%.1f ps): %d"
              % (len(chains), one, within))
    print()

    # SCAN HOPS
    hops = arguments.folder / "scan_hops.tsv"
    if not hops.exists():
        fail("no %s" % hops)
    tally = collections.Counter()
    leaf = {}
    for line in open(hops):
        chain, flop, launch, launch_leaf, capture_leaf, padding = line.rstrip("\n").split("\t")
        if launch == "-":
            tally["from a port", int(padding) > 0] += 1
            continue
        same = "same leaf" if launch_leaf == capture_leaf else "different leaves"
        tally[same, int(padding) > 0] += 1
        leaf[flop.replace("\\", "") + "/SI"] = same
    print("SCAN HOPS (chain file, CLK nets of both flops)")
    for kind in ["same leaf", "different leaves", "from a port"]:
        padded = tally[kind, True]
        bare = tally[kind, False]
        print("  %-17s %5d hops, padded %5d (%.1f%%), bare %5d" % (kind, padded + bare, padded,
              100.0 * padded / max(1, padded + bare), bare))
    for kind in ["same leaf", "different leaves"]:
        chosen = [parts for last, groups, worst, parts in rows
                  if "scan SI" in groups and leaf.get(parts["endpoint"]) == kind]
        print("  sampled scan SI strings, %-16s %3d, skew %s, need %s" % (
            kind, len(chosen), spread([p["skew"] for p in chosen]), spread([p["need"] for p in chosen])))


if __name__ == "__main__":
    main()
