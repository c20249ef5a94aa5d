#!/usr/bin/env python3
"""Worst slack and path of each mode and corner from two sign-off reports, before and after a
change, as a reStructuredText table for a run record."""

import argparse
import json
import re
import sys

KINDS = ["setup", "hold", "output_setup", "output_hold", "recovery"]


def worst_paths(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    slack = checks.get("slack") if isinstance(checks, dict) else None
    if not slack or not slack.get("items"):
        sys.exit(f"slack_table: {path} has no slack items")
    paths = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in KINDS:
            continue
        found = re.match(r"(-?[0-9.eE+-]+) ns \(at least [^)]*\), (.*)$", item["text"])
        if not found:
            sys.exit(f"slack_table: can't read {item['name']} in {path}: {item['text']}")
        paths[tuple(parts)] = (1000 * float(found.group(1)), found.group(2))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    before = worst_paths(options.before)
    after = worst_paths(options.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"slack_table: items in one report only: {missing}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [["Check", "Before (ps)", "After (ps)", "Change", "Worst path after"]] + [
            ["/".join(key), f"{before[key][0]:+.1f}", f"{after[key][0]:+.1f}",
             f"{after[key][0] - before[key][0]:+.1f}",
             after[key][1] + ("" if after[key][1] == before[key][1] else " (moved)")]
            for key in sorted(after, key=lambda key: (key[1], key[2], KINDS.index(key[0])))]:
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print("     - " + cell.replace("*", "\\*"))


if __name__ == "__main__":
    main()
