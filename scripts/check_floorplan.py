#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --def FILE --outline FILE ...
"""

import argparse
import fnmatch
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
       [f"lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]
SIDES = {
    "west": ["tex_req_*"],
    "east": ["tex_rsp_*"],
    "north": ["l2_*", "ldret_in*", "clk_core", "rst_core_n"],
    "south": ["ldret_out*", "reg_*", "scan_*", "clk_reg", "rst_reg_n"],
}
SIDE_LAYERS = {"west": "M4", "east": "M4"}
TOP_SIGNAL_LAYER = 7
CHAINS = {"clk_core": 16, "clk_reg": 1}
SYNC_FIRST_STAGE = "*.meta$*"
PIN_REACH = 0.85


class Checker:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_outline(path):
    outline = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            outline[name] = float(value)
    return outline


def signal_wires_above(def_file, top_level):
    """Nets of the DEF's NETS section with routing on a layer above the top signal layer."""
    above = {f"M{level}" for level in range(top_level + 1, 10)}
    found = []
    inside = False
    net = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
            elif words[:2] == ["END", "NETS"]:
                inside = False
            elif inside:
                if words[0] == "-":
                    net = words[1]
                if any(word in above for word in words) and net not in found:
                    found.append(net)
    return found


def follow_buffers(net):
    """The scan input that a net reaches through buffers and inverters, if any, and the ports
    that the same tree drives."""
    seen = set()
    queue = [net]
    scan_input = None
    ports = set()
    while queue and len(seen) < 4096:
        net = queue.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.update(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI" and scan_input is None:
                scan_input = iterm
            elif re.match(r"(CK)?(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                queue.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return ports, scan_input


def clock_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return ""
        iterm = inputs[0]
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--rev", default="base")
    options = parser.parse_args()

    checker = Checker()
    settings = read_settings(options.config)
    outline = read_outline(options.outline)

    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, lef))
    odb.read_def(db.getTech(), options.def_file)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / micron
    height = die.dy() / micron
    base_height = outline["base_height_um"]
    strip = outline["strip_um"]
    print(f"check_floorplan: {options.def_file}: die {width:.2f} x {height:.2f} um", flush=True)

    # Outline and utilization
    checker.check(abs(width - 2 * base_height) < 0.002, f"die is 2:1 by the base height ({width:.2f} x {base_height:.2f})")
    expected_height = base_height - (strip if options.rev == "narrow" else 0.0)
    checker.check(abs(height - expected_height) < 0.002, f"die height {height:.2f} um is the {options.rev} revision's")
    macro_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            macro_area += master.getWidth() * master.getHeight() / micron ** 2
    core_area = core.dx() * core.dy() / micron ** 2
    utilization = 100 * (outline["cell_area_um2"] + macro_area) / core_area
    target = float(settings["narrow_utilization" if options.rev == "narrow" else "utilization"]) * 100
    if options.rev == "narrow":
        ok = target <= utilization < target + 1.5
    else:
        ok = target - 1.5 < utilization <= target + 0.05
    checker.check(ok, f"starting utilization {utilization:.2f}% against {target:.0f}%")
    step = float(settings["step_y"])
    checker.check(abs(strip / step - round(strip / step)) < 1e-6 and strip > 0, f"narrow strip {strip:.2f} um is a multiple of {step} um")

    # Macros: count, orientation, grid, keep-out of the south strip
    checker.check(len(macros) == 24, f"{len(macros)} macros placed")
    narrow_south = height - (base_height - strip)
    core_margin = float(settings["core_margin"])
    for inst in macros:
        name = inst.getName()
        x, y = (value / micron for value in inst.getLocation())
        orientation = inst.getOrient()
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        checker.check(placed and orientation in ("R0", "MY"), f"{name} fixed in {orientation}")
        on_grid = abs(x / 0.432 - round(x / 0.432)) < 1e-6 and abs(y / 0.048 - round(y / 0.048)) < 1e-6
        checker.check(on_grid, f"{name} at ({x:.3f}, {y:.3f}) on the site and track grid")
        checker.check(y >= narrow_south + core_margin - 1e-6, f"{name} clear of the south strip ({y - narrow_south - core_margin:.2f} um)")

    # Partial blockages in front of every macro's pin edge
    blockages = [blockage for blockage in block.getBlockages() if blockage.getMaxDensity() > 0]
    for inst in macros:
        box = inst.getBBox()
        pin_x = box.xMax() if inst.getOrient() == "MY" else box.xMin()
        facing = any(abs(blockage.getBBox().xMin() - pin_x) < 3 * micron or abs(blockage.getBBox().xMax() - pin_x) < 3 * micron
                     for blockage in blockages
                     if blockage.getBBox().yMin() < box.yMax() and blockage.getBBox().yMax() > box.yMin())
        checker.check(facing, f"{inst.getName()} has a partial blockage in front of its pins")

    # Pins: sides, layers, reach, pass-through alignment
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            checker.check(False, f"pin {name} is placed")
            continue
        box = shapes[0]
        centre_x = (box.xMin() + box.xMax()) / 2 / micron
        centre_y = (box.yMin() + box.yMax()) / 2 / micron
        layer = box.getTechLayer()
        positions[name] = (centre_x, centre_y, layer.getName(), layer.getRoutingLevel())
    for side, patterns in SIDES.items():
        names = sorted(name for name in positions if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        wrong = []
        for name in names:
            x, y, layer, level = positions[name]
            edge = {"west": x < 0.5, "east": x > width - 0.5, "north": y > height - 0.5, "south": y < 0.5}[side]
            if not edge or (side in SIDE_LAYERS and layer != SIDE_LAYERS[side]):
                wrong.append(name)
            elif side in ("west", "east") and (height - y > PIN_REACH * expected_height or y < narrow_south + core_margin):
                wrong.append(name)
        checker.check(names and not wrong, f"{len(names)} pins on the {side} edge" + (f", not {' '.join(wrong[:4])}" if wrong else ""))
    checker.check(all(level <= TOP_SIGNAL_LAYER for _, _, _, level in positions.values()), "no pin above M7")
    moved = [f"ldret_out[{bit}]" for bit in range(288)
             if f"ldret_in[{bit}]" not in positions or f"ldret_out[{bit}]" not in positions
             or abs(positions[f"ldret_in[{bit}]"][0] - positions[f"ldret_out[{bit}]"][0]) > 0.001]
    checker.check(not moved, "ldret_out lies straight below ldret_in" + (f", not {' '.join(moved[:4])}" if moved else ""))
    middle = abs(positions.get("clk_core", (0,))[0] - width / 2)
    checker.check(middle < 2.0, f"clk_core {middle:.2f} um from the middle of the north edge")

    # Routing layers of the flow
    top = settings.get("signal_layers", "").split("-")[-1]
    checker.check(top and int(top.lstrip("M")) <= TOP_SIGNAL_LAYER, f"signal routing stops at {top}")
    wired = signal_wires_above(options.def_file, TOP_SIGNAL_LAYER)
    checker.check(not wired, "no signal wire above M7")

    # Scan chains: follow each from scan_in to scan_out
    counts = {clock: 0 for clock in CHAINS}
    for chain in range(sum(CHAINS.values())):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        net = start.getNet() if start else None
        flops = []
        clocks = set()
        reaches = False
        while net is not None and len(flops) < 100000:
            ports, following = follow_buffers(net)
            if end is not None and end.getName() in ports:
                reaches = True
            if following is None:
                break
            inst = following.getInst()
            flops.append(inst)
            clocks.add(clock_source(inst.findITerm("CLK")))
            net = inst.findITerm("QN").getNet()
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        ends_badly = bool(flops) and fnmatch.fnmatchcase(flops[-1].getName(), SYNC_FIRST_STAGE)
        ok = reaches and clock in CHAINS and flops and not ends_badly
        checker.check(ok, f"chain {chain}: {len(flops)} flops on {clock}, reaches scan_out: {reaches}"
                      + (", ends on a synchronizer's first stage" if ends_badly else ""))
        if ok:
            counts[clock] += 1
    for clock, wanted in CHAINS.items():
        checker.check(counts[clock] == wanted, f"{counts[clock]} chains on {clock}, {wanted} wanted")
    unstitched = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")
                  and (inst.findITerm("SI").getNet() is None)]
    checker.check(not unstitched, f"every scan flop is on a chain" + (f", not {' '.join(unstitched[:3])}" if unstitched else ""))

    print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
