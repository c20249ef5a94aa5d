#!/usr/bin/env python3
"""Count the cells of the synthesized netlist by unit, from the instance path names."""

import collections
import re
import sys


def main():
    folder = sys.argv[1]
    netlist = f"{folder}/kloof_tl1.v"
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    cells = collections.Counter()
    flops = collections.Counter()
    vts = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = found.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "top"
            if not unit.startswith("u_"):
                unit = "top"
            cells[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += 1
            vt = re.search(r"_ASAP7_75t_(\w+)$", cell)
            vts[vt.group(1) if vt else "macro"] += 1

    total = sum(cells.values())
    lines = [f"{'unit':12s} {'cells':>8s} {'flops':>8s}"]
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:12s} {count:8d} {flops[unit]:8d}")
    lines.append(f"{'total':12s} {total:8d} {sum(flops.values()):8d}")
    standard = total - vts["macro"]
    for vt in ("L", "R", "SL"):
        lines.append(f"vt_{vt:9s} {vts[vt]:8d} {100.0 * vts[vt] / max(standard, 1):7.1f}%")
    report = "\n".join(lines)
    with open(f"{folder}/reports/units.txt", "w") as handle:
        handle.write(report + "\n")
    print(report)


if __name__ == "__main__":
    main()
