#!/usr/bin/env python3
"""Kloof-TL1 hold buffer summary"""

import csv
import statistics
import sys
from collections import Counter

CLASSES = ("scan", "data", "sram", "port")


def fail(message):
    print(f"hold_causes: FAIL: {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    for row in rows:
        row["buffer_list"] = [entry.split(":") for entry in row["buffer_delays"].split(",")]
        if len(row["buffer_list"]) != int(row["buffers"]):
            fail(f"{row['endpoint']} lists {len(row['buffer_list'])} of {row['buffers']} buffers")
        row["need_ps"] = float(row["path_hold_ps"]) - float(row["slack_ps"])
    return rows


def mean(rows, field):
    return statistics.fmean(float(row[field]) for row in rows)


def median(rows, field):
    return statistics.median(float(row[field]) for row in rows)


def spare_buffers(rows, target=12.0):
    """Buffers that could go with the hold slack kept at the target at both corners, shared buffers left in place"""
    users = Counter(entry[0] for row in rows for entry in row["buffer_list"])
    for row in rows:
        ss_delays = dict(entry.split(":") for entry in row["buffer_delays_ss"].split(","))
        delays = sorted((float(delay), float(ss_delays[buffer]))
                        for buffer, _, delay in row["buffer_list"] if users[buffer] == 1)
        budget = float(row["slack_ps"]) - target
        ss_budget = float(row["slack_ss_ps"]) - target
        row["spare"] = 0
        for delay, ss_delay in delays:
            if delay > budget or ss_delay > ss_budget:
                break
            budget -= delay
            ss_budget -= ss_delay
            row["spare"] += 1


def summarize(label, rows):
    spare_buffers(rows)
    print(f"hold_causes: {label}: per endpoint class, FF corner, times in ps")
    header = ("class", "ends", "chain", "bufs", "same", "diff", "port", "skew", "skew_med", "ocv", "crpr",
              "hold_t", "data", "need", "buf_ps", "slack", "excess", "unneeded", "spare12")
    print("hold_causes: " + " ".join(f"{name:>8}" for name in header))
    for name in CLASSES + ("all",):
        group = [row for row in rows if name in ("all", row["class"])]
        if not group:
            continue
        leaves = Counter(row["same_leaf"] for row in group)
        distinct = {entry[0] for row in group for entry in row["buffer_list"]}
        unneeded = sum(1 for row in group if float(row["slack_ps"]) >= float(row["buffer_delay_ps"]))
        values = (name, len(group), sum(int(row["buffers"]) for row in group), len(distinct),
                  f"{100 * leaves['same'] / len(group):.1f}%", f"{100 * leaves['different'] / len(group):.1f}%",
                  f"{100 * leaves['port'] / len(group):.1f}%",
                  f"{mean(group, 'skew_ps'):.1f}", f"{median(group, 'skew_ps'):.1f}", f"{mean(group, 'ocv_ps'):.1f}",
                  f"{mean(group, 'crpr_ps'):.1f}", f"{mean(group, 'hold_time_ps'):.1f}", f"{mean(group, 'data_ps'):.1f}",
                  f"{mean(group, 'need_ps'):.1f}", f"{mean(group, 'buffer_delay_ps'):.1f}",
                  f"{mean(group, 'slack_ps'):.1f}", f"{mean(group, 'excess_ps'):.1f}", unneeded,
                  sum(row["spare"] for row in group))
        print("hold_causes: " + " ".join(f"{value:>8}" for value in values))

    print(f"hold_causes: {label}: distinct hold buffers by master and class")
    masters = sorted({entry[1] for row in rows for entry in row["buffer_list"]})
    print("hold_causes: " + f"{'class':>8} " + " ".join(f"{master:>20}" for master in masters))
    for name in CLASSES:
        seen = {}
        for row in rows:
            if row["class"] == name:
                for buffer, master, _ in row["buffer_list"]:
                    seen[buffer] = master
        counts = Counter(seen.values())
        print("hold_causes: " + f"{name:>8} " + " ".join(f"{counts[master]:>20}" for master in masters))

    print(f"hold_causes: {label}: by launch, FF corner, times in ps")
    # Output ports are marked port on the leaf column as well, so they are left out here.
    for kind, group in (("register", [row for row in rows if row["same_leaf"] != "port"]),
                        ("input port", [row for row in rows if row["same_leaf"] == "port" and row["class"] != "port"])):
        if group:
            distinct = {entry[0] for row in group for entry in row["buffer_list"]}
            print(f"hold_causes:   {kind:<10} {len(group):5d} ends, {len(distinct):5d} buffers, skew {mean(group, 'skew_ps'):6.1f}, "
                  f"CRPR not credited {mean(group, 'crpr_missing_ps'):5.1f}, need {mean(group, 'need_ps'):6.1f}, "
                  f"buffers {mean(group, 'buffer_delay_ps'):6.1f}, slack {mean(group, 'slack_ps'):6.1f}")

    nominal = [row for row in rows if row["ocv_nominal_ps"] != "-"]
    if nominal:
        print(f"hold_causes: {label}: OCV check on {len(nominal)} ends, formula {mean(nominal, 'ocv_ps'):.2f} ps, "
              f"without derates {mean(nominal, 'ocv_nominal_ps'):.2f} ps")

    print(f"hold_causes: {label}: the 20 endpoints with the most hold buffers")
    ranked = sorted(rows, key=lambda row: (-int(row["buffers"]), row["endpoint"]))[:20]
    print(f"hold_causes: {'endpoint':<44} {'class':>5} {'bufs':>4} {'start':<28} {'leaf':>9} "
          f"{'skew':>6} {'ocv':>5} {'data':>6} {'buf_ps':>7} {'slack':>6} {'ss_slack':>8}")
    for row in ranked:
        print(f"hold_causes: {row['endpoint']:<44} {row['class']:>5} {row['buffers']:>4} {row['startpoint'][:28]:<28} "
              f"{row['same_leaf']:>9} {float(row['skew_ps']):6.1f} {float(row['ocv_ps']):5.1f} "
              f"{float(row['data_ps']):6.1f} {float(row['buffer_delay_ps']):7.1f} {float(row['slack_ps']):6.1f} "
              f"{float(row['slack_ss_ps']):8.1f}")


def compare(later_path, earlier_path):
    later = {row["endpoint"]: row for row in read_rows(later_path)}
    earlier = {row["endpoint"]: row for row in read_rows(earlier_path)}
    label = f"{later_path.rsplit('/', 1)[-1]} against {earlier_path.rsplit('/', 1)[-1]}"
    print(f"hold_causes: {label}: endpoints in both, FF corner, times in ps (earlier / later)")
    header = ("class", "ends", "new", "bufs", "skew", "ocv", "data", "buf_ps", "slack")
    print("hold_causes: " + " ".join(f"{name:>15}" for name in header))
    for name in CLASSES + ("all",):
        common = [key for key, row in later.items() if key in earlier and name in ("all", row["class"])]
        new = sum(1 for key, row in later.items() if key not in earlier and name in ("all", row["class"]))
        if not common:
            continue
        values = [name, len(common), new]
        for field, digits in (("buffers", 0), ("skew_ps", 1), ("ocv_ps", 1), ("data_ps", 1),
                              ("buffer_delay_ps", 1), ("slack_ps", 1)):
            before = statistics.fmean(float(earlier[key][field]) for key in common)
            after = statistics.fmean(float(later[key][field]) for key in common)
            values.append(f"{before:.{max(digits, 1)}f}/{after:.{max(digits, 1)}f}")
        print("hold_causes: " + " ".join(f"{value:>15}" for value in values))


def main():
    arguments = sys.argv[1:]
    if not arguments:
        fail("usage: hold_causes_summary.py TABLE.tsv [TABLE.tsv ...] [--compare LATER.tsv EARLIER.tsv ...]")
    pairs = []
    while "--compare" in arguments:
        at = arguments.index("--compare")
        if len(arguments) < at + 3:
            fail("--compare needs a later and an earlier table")
        pairs.append(arguments[at + 1:at + 3])
        del arguments[at:at + 3]
    for path in arguments:
        summarize(path.rsplit("/", 1)[-1].removesuffix(".tsv"), read_rows(path))
    for later_path, earlier_path in pairs:
        compare(later_path, earlier_path)


if __name__ == "__main__":
    main()
