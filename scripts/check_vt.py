#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells"""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*(?:-\s+\S+\s+)?(\w+)_ASAP7_75t_(L|R|SL)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_cells(path):
    """Count standard cells by Vt in a netlist, or in the COMPONENTS section of a DEF."""
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    is_def = path.endswith(".def")
    inside = not is_def
    with open(path) as handle:
        for line in handle:
            if is_def:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
            if not inside:
                continue
            found = CELL.match(line)
            if not found:
                continue
            if PHYSICAL.match(found.group(1)):
                physical += 1
            else:
                counts[found.group(2)] += 1
    return counts, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF")
    parser.add_argument("--max-slvt-pct", type=float, default=SLVT_LIMIT_PCT)
    options = parser.parse_args()

    print(f"check_vt: counting cells in {options.layout}", flush=True)
    try:
        counts, physical = count_cells(options.layout)
    except OSError as error:
        print(f"check_vt: FAIL: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("check_vt: FAIL: no standard cells found")
        return 1

    # Report the mix of logic cells; taps, fill and decap carry no logic and stay out
    print(f"check_vt: {total} logic cells, {physical} tap, fill and decap cells left out")
    print(f"check_vt: {'Vt':<6}{'cells':>9}{'share':>9}")
    for suffix in ("L", "R", "SL"):
        print(f"check_vt: {NAMES[suffix]:<6}{counts[suffix]:>9}{100 * counts[suffix] / total:>8.2f}%")
    share = 100 * counts["SL"] / total
    if share > options.max_slvt_pct:
        print(f"check_vt: FAIL: SLVT share {share:.2f}% is over {options.max_slvt_pct:.0f}%")
        return 1
    print(f"check_vt: PASS: SLVT share {share:.2f}% is at most {options.max_slvt_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
