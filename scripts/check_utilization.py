#!/usr/bin/env python3
"""Starting and final utilization

Run inside OpenROAD's Python: openroad -python -exit scripts/check_utilization.py --def FILE --synth FILE
"""

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
       [f"lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BAND_PCT = 1.5


def log(text):
    print(f"check_utilization: {text}", flush=True)


def read_target(config, rev):
    name = "narrow_utilization" if rev == "narrow" else "utilization"
    with open(config) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+" + name + r"\s+(\S+)\s*$", line)
            if found:
                return 100 * float(found.group(1))
    raise SystemExit(f"check_utilization: FAIL: no {name} in {config}")


def master_area(master, micron):
    return master.getWidth() * master.getHeight() / micron ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed, routed or final layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--rev", default="base")
    options = parser.parse_args()
    target = read_target(options.config, options.rev)

    # Read the kit and the layout
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, lef))
    log(f"reading {options.def_file}")
    odb.read_def(db.getTech(), options.def_file)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2
    log(f"core {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um, {core_area:.1f} um2")

    # Sum the layout's cells by kind
    areas = {"macro": 0.0, "cell": 0.0, "physical": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif PHYSICAL.match(master.getName()):
            kind = "physical"
        else:
            kind = "cell"
        areas[kind] += master_area(master, micron)

    # Sum the synthesized netlist's cells as the floorplan does, macros included
    log(f"reading {options.synth}")
    with open(options.synth) as handle:
        text = handle.read()
    synth_area = 0.0
    unknown = set()
    for cell in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        master = db.findMaster(cell)
        if master is None:
            unknown.add(cell)
            continue
        synth_area += master_area(master, micron)
    if unknown:
        log(f"FAIL: cells without a view: {' '.join(sorted(unknown)[:5])}")
        return 1

    # Report
    starting = 100 * synth_area / core_area
    final = 100 * (areas["cell"] + areas["macro"]) / core_area
    with_physical = 100 * (areas["cell"] + areas["macro"] + areas["physical"]) / core_area
    log(f"{'figure':<42}{'area um2':>12}{'of core':>10}")
    log(f"{'synthesized cells and macros':<42}{synth_area:>12.1f}{starting:>9.2f}%")
    log(f"{'macros':<42}{areas['macro']:>12.1f}{100 * areas['macro'] / core_area:>9.2f}%")
    log(f"{'layout cells, taps, fill and decap excluded':<42}{areas['cell']:>12.1f}{100 * areas['cell'] / core_area:>9.2f}%")
    log(f"{'taps, fill and decap':<42}{areas['physical']:>12.1f}{100 * areas['physical'] / core_area:>9.2f}%")
    log(f"starting utilization {starting:.2f}% (synthesized cells and macros over the core)")
    log(f"final utilization {final:.2f}% (layout cells with buffers and ties, and macros, over the core; "
        f"{with_physical:.2f}% with taps, fill and decap)")

    # Hold the starting figure to the revision's target, as the floorplan rounds the die up
    if options.rev == "narrow":
        ok = target <= starting < target + BAND_PCT
    else:
        ok = target - BAND_PCT < starting <= target + 0.05
    if not ok:
        log(f"FAIL: starting utilization {starting:.2f}% is off the {options.rev} target of {target:.0f}%")
        return 1
    log(f"PASS: starting utilization {starting:.2f}% meets the {options.rev} target of {target:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
