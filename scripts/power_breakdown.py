#!/usr/bin/env python3
"""Power by group"""

import argparse
import collections
import csv
import json
import os
import re

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO = re.compile(r"^fake")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Groups in table order
GROUPS = [
    ("clock_tree", "Clock tree buffers"),
    ("clock_gate", "Clock gates"),
    ("register", "Registers (clock pins included)"),
    ("logic", "Synthesized logic"),
    ("hold_scan", "Hold buffers, scan input"),
    ("hold_data", "Hold buffers, data input"),
    ("hold_sram", "Hold buffers, SRAM pin"),
    ("hold_port", "Hold buffers, output port"),
    ("hold_mixed", "Hold buffers, mixed endpoints"),
    ("setup_buffer", "Setup repair, buffers"),
    ("setup_logic", "Setup repair, rebuilt logic"),
    ("placer_repair", "Placement repair buffers"),
    ("design_repair", "Slew and load repair"),
    ("port", "Port buffers"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
    ("eco", "Cells of a later ECO"),
    ("macro", "SRAM macros, from the activity"),
]


def log(text):
    print(f"power_breakdown: {text}", flush=True)


def fail(text):
    raise SystemExit(f"power_breakdown: FAIL: {text}")


def read_classes(path):
    classes = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "master", "class"]:
            fail(f"{path} has no header line")
        for row in rows:
            if len(row) != 3:
                fail(f"unparsed line in {path}: {row}")
            classes[row[0]] = row[2]
    if not classes:
        fail(f"no cells in {path}")
    return classes


def group_of(instance, cell, classes, eco_prefix):
    if MACRO.match(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return None
    kind = classes.get(instance)
    if kind is None:
        if eco_prefix and instance.startswith(eco_prefix):
            return "eco"
        fail(f"instance {instance} ({cell}) has no class in the layout")
    if kind == "synthesized":
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        return "logic"
    if kind == "clock":
        return "clock_tree"
    if kind in ("tap", "fill"):
        return None
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder with report.json and power/instances.tsv")
    parser.add_argument("--classes", required=True, help="cell classes of the final layout")
    parser.add_argument("--eco-prefix", default="", help="names of cells that an ECO added after the final layout")
    parser.add_argument("--json", help="write the groups to this file")
    options = parser.parse_args()

    report_path = os.path.join(options.run, "report.json")
    table_path = os.path.join(options.run, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    figures = json.load(open(report_path))["figures"]
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
    classes = read_classes(options.classes)
    log(f"{len(classes)} cell classes read")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    leakage = collections.defaultdict(float)
    total = 0.0
    with open(table_path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table_path} has an unknown header")
        for row in rows:
            if len(row) != 6:
                fail(f"unparsed line in {table_path}: {row}")
            instance, cell = row[0], row[1]
            internal, switching, leak, power = (float(value) * 1e3 for value in row[2:])
            total += power
            group = group_of(instance, cell, classes, options.eco_prefix)
            if group is None:
                continue
            entry = groups[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leak
            if group == "logic":
                unit = instance.split(".")[0] if "." in instance else "top"
                units[unit][0] += 1
                units[unit][1] += power
            vt = VT.search(cell)
            leakage["macro" if group == "macro" else VT_NAMES[vt.group(1)] if vt else "other"] += leak

    # The sign-off power adds a fixed figure per SRAM to the table's
    added = figures["power_mw"] - total
    log(f"instance table {total:.2f} mW, sign-off power {figures['power_mw']:.2f} mW, "
        f"{added:.2f} mW added per SRAM instance by the configuration")

    print()
    print(f"{'Group':42s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    rows = []
    for key, label in GROUPS:
        if key not in groups:
            continue
        count, internal, switching, leak = groups[key]
        rows.append((key, label, count, internal, switching, leak, internal + switching + leak))
        print(f"{label:42s} {count:8d} {internal:9.2f} {switching:9.2f} {leak:8.3f} {internal + switching + leak:9.2f}")
    unknown = set(groups) - {key for key, _label in GROUPS}
    if unknown:
        fail(f"groups without a row: {sorted(unknown)}")
    print(f"{'SRAM figure added by the configuration':42s} {'':8s} {'':9s} {'':9s} {'':8s} {added:9.2f}")
    print(f"{'Total (sign-off power_mw)':42s} {'':8s} {'':9s} {'':9s} {'':8s} {figures['power_mw']:9.2f}")

    print()
    print("Synthesized logic by unit (mW)")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:20s} {count:8d} {power:8.2f}")

    print()
    print("Leakage by threshold voltage (mW)")
    for vt, power in sorted(leakage.items(), key=lambda item: -item[1]):
        print(f"  {vt:8s} {power:8.3f}")

    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"groups": {key: {"cells": count, "internal_mw": internal, "switching_mw": switching,
                                        "leakage_mw": leak, "total_mw": power}
                                  for key, _label, count, internal, switching, leak, power in rows},
                       "units": {unit: power for unit, (_count, power) in units.items()},
                       "leakage": dict(leakage), "table_mw": total, "added_mw": added,
                       "power_mw": figures["power_mw"]}, handle, indent=1)
    log("done")


if __name__ == "__main__":
    main()
