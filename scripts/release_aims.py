#!/usr/bin/env python3
"""Power and cell area of a sign-off run against the release 1.2 aims"""

import argparse
import json
import os
import sys

# Aims of release 1.2: 5% under the 1.1 figures of runs/signoff.csv (kloof_tl1_eco rows)
AIMS = {
    "base": {"power_mw": 189.96, "cell_area_um2": 15338.0},
    "narrow": {"power_mw": 189.29, "cell_area_um2": 15040.0},
}


def log(text):
    print(f"release_aims: {text}", flush=True)


def fail(text):
    sys.exit(f"release_aims: FAIL: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--rev", required=True, choices=sorted(AIMS), help="revision")
    parser.add_argument("--report", help="report file, if not the run's report.json")
    options = parser.parse_args()

    path = options.report or os.path.join(options.run, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is not a sign-off report with figures ({error})")

    # Compare each figure with its aim
    missed = []
    log(f"{options.rev}: figures of {path}")
    for name, aim in AIMS[options.rev].items():
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path} gives no figure {name}")
        verdict = "met" if value <= aim else "missed"
        log(f"  {name:14s} {value:10.2f}  aim at most {aim:10.2f}  {verdict}")
        if value > aim:
            missed.append(f"{name} {value:.2f} over {aim:.2f}")
    if missed:
        fail(f"{options.rev}: " + ", ".join(missed))
    log(f"PASS: {options.rev}: power and cell area within the release 1.2 aims")


if __name__ == "__main__":
    main()
