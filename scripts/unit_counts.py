#!/usr/bin/env python3
"""Cell counts of the synthesized netlist by unit"""

import collections
import re
import sys

UNITS = ("u_addr", "u_tags", "u_miss", "u_lfifo", "u_dstore", "u_xbar", "u_regs", "u_regs_core",
         "u_ldret", "u_reset")
MACROS = ("fakeram", "fakeregfile")


def master_areas(report):
    """Area of one cell of each master, from the flat cell usage report."""
    areas = {}
    row = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
    with open(report) as handle:
        for line in handle:
            found = row.match(line)
            if found:
                count, area, master = int(found.group(1)), float(found.group(2)), found.group(3)
                areas.setdefault(master, area / count)
    return areas


def main():
    folder = sys.argv[1]
    areas = master_areas(f"{folder}/reports/cells.txt")
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    counts = {key: collections.Counter() for key in ("cells", "logic", "flops", "macros")}
    area = collections.Counter()
    macro_area = 0.0
    vts = collections.Counter()

    # Sort every instance into its unit
    with open(f"{folder}/kloof_tl1.v") as handle:
        for line in handle:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = found.groups()
            unit = name.lstrip("\\").split(".")[0]
            if unit not in UNITS:
                unit = "top"
            counts["cells"][unit] += 1
            area[unit] += areas.get(cell, 0.0)
            if cell.startswith(MACROS):
                counts["macros"][unit] += 1
                macro_area += areas.get(cell, 0.0)
                vts["macro"] += 1
                continue
            if cell.startswith(("DFF", "SDF")):
                counts["flops"][unit] += 1
            if not cell.startswith(("BUF", "HB", "TIE")):
                counts["logic"][unit] += 1
            vt = re.search(r"_ASAP7_75t_(\w+)$", cell)
            vts[vt.group(1) if vt else "other"] += 1

    # Write the table
    header = f"{'unit':12s} {'cells':>8s} {'logic':>8s} {'flops':>8s} {'macros':>7s} {'area um2':>10s}"
    lines = [header]
    for unit in UNITS + ("top",):
        lines.append(f"{unit:12s} {counts['cells'][unit]:8d} {counts['logic'][unit]:8d} "
                     f"{counts['flops'][unit]:8d} {counts['macros'][unit]:7d} {area[unit]:10.1f}")
    totals = {key: sum(counter.values()) for key, counter in counts.items()}
    lines.append(f"{'total':12s} {totals['cells']:8d} {totals['logic']:8d} {totals['flops']:8d} "
                 f"{totals['macros']:7d} {sum(area.values()):10.1f}")
    standard = totals["cells"] - totals["macros"]
    lines.append(f"{'std cells':12s} {standard:8d} {'':8s} {'':8s} {'':7s} {sum(area.values()) - macro_area:10.1f}")
    for vt in ("L", "R", "SL"):
        lines.append(f"vt_{vt:9s} {vts[vt]:8d} {100.0 * vts[vt] / max(standard, 1):7.1f}%")
    report = "\n".join(lines)
    with open(f"{folder}/reports/units.txt", "w") as handle:
        handle.write(report + "\n")
    print(report)


if __name__ == "__main__":
    main()
