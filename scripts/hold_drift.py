#!/usr/bin/env python3
"""Hold slack drift from global-route estimates to extracted wires, per endpoint class.

Reads the route stage's two endpoint reports of hold slack at FF (report_checks -format end),
one taken on the global routes before detailed routing and one on the extracted routes before
their repair, and gives for each endpoint class (scan input, data, SRAM input, output port, and
with --inputs the paths from input ports, from their own two reports) the
count and the drift (extracted slack less estimated slack) at its mean, its 1st and 5th
percentile and its worst, with the margin that would have covered 99% and all of the class.

Any line that is neither a header, a rule nor an endpoint row fails the run, as does an
endpoint found in one report only, or a report with no endpoint.

    hold_drift.py build/base/route/hold_global.txt build/base/route/hold_extracted.txt \
        [--inputs build/base/route/hold_inputs_global.txt build/base/route/hold_inputs_extracted.txt] [--tsv OUT]
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \(([^)]+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(min_delay/hold group \S+|\s+Required Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")
CLASSES = ("scan", "data", "sram", "output", "input")


def endpoint_class(name, cell):
    """Sort an endpoint into its class by its pin and its cell."""
    if cell == "output":
        return "output"
    pin = name.rsplit("/", 1)[-1]
    if cell.startswith("fakeram"):
        return "sram"
    if pin == "SI":
        return "scan"
    return "data"


def read_report(path, kind=None):
    """Endpoint -> (class, slack); worst slack kept where an endpoint is listed in two groups.
    With kind given, every endpoint takes that class."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_drift: FAIL: cannot read {path}: {error}")
    endpoints = {}
    for number, line in enumerate(lines, 1):
        match = ROW.match(line)
        if match:
            name, cell, slack = match.group(1), match.group(2), float(match.group(5))
            if name not in endpoints or slack < endpoints[name][1]:
                endpoints[name] = (kind or endpoint_class(name, cell), slack)
        elif not SKIP.match(line):
            sys.exit(f"hold_drift: FAIL: {path}:{number}: unparsed line: {line!r}")
    if not endpoints:
        sys.exit(f"hold_drift: FAIL: {path} lists no endpoint")
    return endpoints


def percentile(values, share):
    """The value below which the given share of the sorted values lies."""
    index = min(len(values) - 1, max(0, int(share * len(values))))
    return values[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimated")
    parser.add_argument("extracted")
    parser.add_argument("--inputs", nargs=2, metavar=("ESTIMATED", "EXTRACTED"),
                        help="the same two reports for paths from input ports, the input class")
    parser.add_argument("--tsv", help="write each endpoint's class, slacks and drift here")
    options = parser.parse_args()

    estimated = read_report(options.estimated)
    extracted = read_report(options.extracted)
    missing = sorted(set(estimated) ^ set(extracted))
    if missing:
        sys.exit(f"hold_drift: FAIL: {len(missing)} endpoints in one report only, first {missing[0]}")

    pairs = [(estimated, extracted)]
    if options.inputs:
        before, after = (read_report(path, "input") for path in options.inputs)
        missing = sorted(set(before) ^ set(after))
        if missing:
            sys.exit(f"hold_drift: FAIL: {len(missing)} input-path endpoints in one report only, first {missing[0]}")
        pairs.append((before, after))

    drifts = {kind: [] for kind in CLASSES}
    rows = []
    for first, second in pairs:
        for name in sorted(first):
            kind, before = first[name]
            after = second[name][1]
            drifts[kind].append(after - before)
            rows.append((name, kind, before, after, after - before))
    if options.tsv:
        with open(options.tsv, "w") as out:
            out.write("endpoint\tclass\testimated_ps\textracted_ps\tdrift_ps\n")
            for row in rows:
                out.write("%s\t%s\t%.1f\t%.1f\t%.1f\n" % row)

    print("hold_drift: hold slack at FF, extracted less global-route estimate, in ps")
    print("hold_drift: %-5s %7s %7s %7s %7s %7s %9s %9s" % ("class", "ends", "mean", "p5", "p1", "worst", "cover99", "cover all"))
    for kind in CLASSES:
        values = sorted(drifts[kind])
        if not values:
            print("hold_drift: %-5s %7d %7s %7s %7s %7s %9s %9s" % (kind, 0, "-", "-", "-", "-", "-", "-"))
            continue
        mean = sum(values) / len(values)
        p5, p1 = percentile(values, 0.05), percentile(values, 0.01)
        print("hold_drift: %-5s %7d %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f" % (
            kind, len(values), mean, p5, p1, values[0], max(0.0, -p1), max(0.0, -values[0])))
    print("hold_drift: PASS: %d endpoint paths compared" % len(rows))


if __name__ == "__main__":
    main()
