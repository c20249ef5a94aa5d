#!/usr/bin/env python3
"""Fail the placement stage on an unconstrained endpoint, an unmatched constraint, an illegal
placement or an unconnected supply, from the stage's reports and log."""

import re
import sys

ASYNCHRONOUS_INPUTS = {"rst_core_n", "rst_reg_n"}


def main():
    folder = sys.argv[1]
    faults = []

    with open(f"{folder}/check_setup.txt") as handle:
        setup = handle.read()
    for section in re.split(r"\n(?=Warning)", setup):
        lines = [line.strip() for line in section.strip().splitlines() if line.strip()]
        if not lines:
            continue
        heading, names = lines[0], lines[1:]
        if "missing set_input_delay" in heading and set(names) <= ASYNCHRONOUS_INPUTS:
            print(f"check_place: no input delay on the asynchronous inputs {' '.join(sorted(names))}, as intended")
            continue
        faults.append(heading + (" " + " ".join(names[:5]) if names else ""))

    with open(f"{folder}/place.log") as handle:
        log = handle.read()
    for pattern, what in ((r"(?m)^.*\b(STA-0[0-9]+|ORD-[0-9]+)\b.*not found.*$", "constraint matches nothing"),
                          (r"(?m)^.*\bmatched no\b.*$", "constraint matches nothing"),
                          (r"(?m)^\[(ERROR|WARNING) DPL-.*$", "placement"),
                          (r"(?m)^\[(ERROR|WARNING) PSM-.*$", "supply")):
        for line in re.findall(pattern, log):
            faults.append(f"{what}: {line if isinstance(line, str) else line}")

    with open(f"{folder}/supplies.txt") as handle:
        for line in handle:
            if line.startswith("unconnected"):
                faults.append("supply: " + line.strip())

    for fault in faults:
        print(f"check_place: FAIL {fault}")
    if not faults:
        print("check_place: constraints complete, placement legal, supplies connected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
