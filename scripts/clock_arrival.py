#!/usr/bin/env python3
"""Clock arrival against release 1.0"""

import argparse
import csv
import os
import sys

CLOCKS = ("clk_core", "clk_reg")
CORNERS = ("SS", "TT", "FF")


def log(text):
    print(f"clock_arrival: {text}", flush=True)


def fail(text):
    sys.exit(f"clock_arrival: FAIL: {text}")


def read_reference(path, rev):
    """The 1.0 layout's arrival of each clock at each corner, in ps."""
    if not os.path.isfile(path):
        fail(f"no reference file {path}")
    reference = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        if rows.fieldnames != ["rev", "clock", "corner", "arrival_ps"]:
            fail(f"{path} has an unknown header {rows.fieldnames}")
        for row in rows:
            if row["rev"] == rev:
                reference[(row["clock"], row["corner"])] = float(row["arrival_ps"])
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in reference]
    if missing:
        fail(f"{path} gives no 1.0 figure of {rev} for {', '.join(missing)}")
    return reference


def read_run(run, mode):
    """Arrival at the register that sign-off takes as each clock's mean, in ps, per corner."""
    arrivals = {}
    for corner in CORNERS:
        path = os.path.join(run, "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            fail(f"no timing table {path}")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "reference":
                    continue
                if len(fields) != 4:
                    fail(f"{path}: unparsed reference line {line.strip()!r}")
                arrivals[(fields[1], corner)] = float(fields[3]) * 1e3
        for clock in CLOCKS:
            if (clock, corner) not in arrivals:
                fail(f"{path} names no reference register of {clock}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--rev", required=True, help="revision, base or narrow")
    parser.add_argument("--reference", default="runs/clock-arrival-1.0.csv", help="the 1.0 figures")
    parser.add_argument("--mode", default="func", help="mode whose timing tables are read")
    parser.add_argument("--bound", type=float, default=5.0, help="largest difference allowed, in ps")
    options = parser.parse_args()

    reference = read_reference(options.reference, options.rev)
    arrivals = read_run(options.run, options.mode)
    log(f"{options.rev}: mean clock arrival in {options.run} against 1.0, ps, bound {options.bound:.1f}")
    worst = 0.0
    for clock in CLOCKS:
        for corner in CORNERS:
            now, then = arrivals[(clock, corner)], reference[(clock, corner)]
            worst = max(worst, abs(now - then))
            log(f"  {clock:8s} {corner}  {now:8.2f}  1.0 {then:8.2f}  {now - then:+6.2f}")
    if worst > options.bound:
        fail(f"{options.rev}: the mean arrival moved {worst:.2f} ps from 1.0, more than {options.bound:.1f}")
    log(f"PASS: {options.rev}: within {worst:.2f} ps of 1.0 at every corner")


if __name__ == "__main__":
    main()
