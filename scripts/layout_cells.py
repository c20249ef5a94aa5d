#!/usr/bin/env python3
"""Cells added by layout"""

import argparse
import collections
import os
import re

LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
       [f"lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]
STAGES = ("place", "cts", "final")

# The kit's cell LEFs give no pin directions, so cell outputs are known by name.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                       r"(?: \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) F?[NSEW]| \+ UNPLACED)"
                       r"(?: \+ HALO [-\d ]+)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+ |\w+)\s*\(")
INDEXED = re.compile(r"^([A-Za-z_]+?)(\d+)$")

# Classes in table order
CLASSES = [
    ("synthesized", "Synthesized cells"),
    ("port", "Port buffers"),
    ("placer_repair", "Slew, load and fanout repair in timing-driven placement"),
    ("design_repair", "Slew, load and fanout repair after port buffering"),
    ("tie", "Tie cells split per load"),
    ("setup_buffer", "Setup repair, buffers"),
    ("setup_logic", "Setup repair, rebuilt logic"),
    ("clock", "Clock tree"),
    ("hold_scan", "Hold buffers, scan input"),
    ("hold_sram", "Hold buffers, SRAM pin"),
    ("hold_data", "Hold buffers, data input"),
    ("hold_port", "Hold buffers, output port"),
    ("hold_mixed", "Hold buffers, mixed endpoints"),
    ("spare", "Spare cells"),
]
PHYSICAL = [("tap", "Taps and end caps"), ("fill", "Fill and decap")]


def log(text):
    print(f"layout_cells: {text}", flush=True)


def fail(text):
    raise SystemExit(f"layout_cells: FAIL: {text}")


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and output pins of every master."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"no SIZE for {name}")
        if not master["outputs"] and "BLOCK" not in master["class"]:
            master["outputs"] = OUTPUT_PINS
    log(f"{len(masters)} masters from {len(paths)} LEF files")
    return masters


def read_netlist(path):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    cells = {}
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[plain(found.group(2).strip().lstrip("\\"))] = found.group(1)
    log(f"{len(cells)} instances in {path}")
    return cells


def read_def(path):
    """Components with master and place, and the pins of every net."""
    if not os.path.exists(path):
        fail(f"no DEF {path}")
    components = {}
    nets = {}
    section = None
    statement = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Read a component
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if not found:
                    fail(f"{path}:{number}: unparsed component line: {line.strip()}")
                x = int(found.group(3)) if found.group(3) else 0
                y = int(found.group(4)) if found.group(4) else 0
                components[plain(found.group(1))] = (found.group(2), x, y)
                continue

            # Read a net's pins, which come ahead of its first property
            if words[0] == "-":
                statement = {"name": plain(words[1]), "pins": [], "open": True}
                nets[statement["name"]] = statement["pins"]
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif statement is None:
                fail(f"{path}:{number}: unparsed net line: {line.strip()}")
            else:
                text = line
            if statement["open"]:
                head = text.split("+", 1)[0].split(";", 1)[0]
                pairs = CONNECTION.findall(head)
                if head.strip() and len(pairs) != head.count("("):
                    fail(f"{path}:{number}: unparsed net line: {line.strip()}")
                statement["pins"].extend((plain(inst), pin) for inst, pin in pairs)
                if "+" in text or ";" in text:
                    statement["open"] = False
            if line.rstrip().endswith(";"):
                statement = None
    if section is not None:
        fail(f"{path}: section {section} has no end")
    if not components or not nets:
        fail(f"{path}: no components or no nets")
    log(f"{len(components)} components and {len(nets)} nets in {path}")
    return components, nets


class Layout:
    def __init__(self, components, nets, masters):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                if inst not in components:
                    fail(f"net {net} names {inst}, which is no component")
                if pin in masters[components[inst][0]]["outputs"]:
                    self.driver[net] = (inst, pin)
            if net not in self.driver:
                ports = [pin for inst, pin in pins if inst == "PIN"]
                if ports:
                    self.driver[net] = ("PIN", ports[0])

    def master(self, inst):
        return self.components[inst][0]

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if (inst, pin) != self.driver.get(net)]


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def is_buffer(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


def same_cell(inst, layout, before):
    """Tell whether a buffer name of the stage before still names that cell, by place and by connections."""
    _master, x, y = layout.components[inst]
    _master, old_x, old_y = before.components[inst]
    near = abs(old_x - x) + abs(old_y - y) < 20000
    driver = layout.driver.get(layout.net_of.get((inst, "A")))
    old_driver = before.driver.get(before.net_of.get((inst, "A")))
    sinks = set(layout.sinks(layout.net_of.get((inst, "Y"))))
    old_sinks = set(before.sinks(before.net_of.get((inst, "Y"))))
    connected = driver == old_driver or bool(sinks & old_sinks)
    return near or connected, near != connected


# Sort the components of one stage
def classify(layout, synth, masters, port_start, before, before_kinds):
    kinds = {}
    reused = doubtful = 0
    for inst, (master, x, y) in layout.components.items():
        if master not in masters:
            fail(f"component {inst} has master {master}, which no LEF defines")
        lef_class = masters[master]["class"]
        indexed = INDEXED.match(inst)
        prefix = indexed.group(1) if indexed else ""
        if "BLOCK" in lef_class:
            kind = "macro"
        elif "WELLTAP" in lef_class:
            kind = "tap"
        elif "SPACER" in lef_class:
            kind = "fill"
        elif inst in synth:
            kind = "synthesized"
        elif inst.startswith("spare_"):
            kind = "spare"
        elif prefix in ("input", "output"):
            kind = "port"
        elif prefix == "hold":
            kind = "hold"
        elif prefix == "rebuffer" and before is None:
            # Timing-driven placement keeps its repair buffers, numbered ahead of the port buffers.
            kind = "placer_repair" if int(indexed.group(2)) < port_start else "setup_buffer"
        elif prefix == "rebuffer":
            # Repair numbers its buffers afresh in every stage and reuses the names it frees.
            kind = "setup_buffer"
            if before_kinds.get(inst) in ("placer_repair", "setup_buffer"):
                same, unsure = same_cell(inst, layout, before)
                kind = before_kinds[inst] if same else kind
                reused += 0 if same else 1
                doubtful += 1 if unsure and before_kinds[inst] == "placer_repair" else 0
        elif prefix in ("load_slew", "wire", "max_cap", "max_length", "split", "fanout"):
            kind = "design_repair"
        elif prefix == "remap":
            kind = "setup_logic"
        elif inst.startswith(("clkbuf_", "clkload", "clkmacro_", "clkfeed_", "clkgate", "clktrim_")):
            kind = "clock"
        elif master.startswith(("TIEHI", "TIELO")):
            kind = "tie"
        else:
            fail(f"component {inst} ({master}) fits no class")
        kinds[inst] = kind
    if before is not None:
        log(f"{reused} buffer names of the stage before name new cells; "
            f"{doubtful} placement repair buffers kept by place or by connections alone")
    return kinds


# Follow added buffers forward to the pins they end on
def buffer_endpoints(layout, kinds, through):
    memo = {}

    def endpoints(inst, depth=0):
        if inst in memo:
            return memo[inst]
        if depth > 200:
            fail(f"buffer chain through {inst} does not end")
        found = []
        for sink, pin in layout.sinks(layout.net_of.get((inst, "Y"))):
            if sink == "PIN":
                found.append(("port", sink, pin))
            elif kinds.get(sink, "") in through:
                found.extend(endpoints(sink, depth + 1))
            elif "BLOCK" in layout.masters[layout.master(sink)]["class"]:
                found.append(("sram", sink, pin))
            elif pin == "SI" and layout.master(sink).startswith("SDF"):
                found.append(("scan", sink, pin))
            else:
                found.append(("data", sink, pin))
        memo[inst] = found
        return found

    return endpoints


def endpoint_class(ends):
    classes = sorted({kind for kind, _sink, _pin in ends})
    if not classes:
        return "none"
    return classes[0] if len(classes) == 1 else "mixed " + " and ".join(classes)


# Sort hold buffers by the pins their chains end on
def sort_hold(layout, kinds):
    holds = [inst for inst, kind in kinds.items() if kind == "hold"]
    endpoints = buffer_endpoints(layout, kinds, {"hold"})
    ends = {inst: endpoint_class(endpoints(inst)) for inst in holds}
    mixed = collections.Counter()
    for inst in holds:
        if ends[inst] == "none":
            fail(f"hold buffer {inst} drives nothing")
        kinds[inst] = "hold_" + ("mixed" if ends[inst].startswith("mixed") else ends[inst])
        if ends[inst].startswith("mixed"):
            mixed[ends[inst]] += 1
    return mixed


def chain_lengths(layout, kinds):
    """Hold buffers in series ahead of each endpoint pin."""
    lengths = {}
    for inst, kind in kinds.items():
        if not kind.startswith("hold"):
            continue
        for sink, pin in layout.sinks(layout.net_of.get((inst, "Y"))):
            if sink != "PIN" and kinds.get(sink, "").startswith("hold"):
                continue
            chain = []
            current = inst
            while current is not None and kinds.get(current, "").startswith("hold"):
                chain.append(current)
                upstream = layout.driver.get(layout.net_of.get((current, "A")))
                current = upstream[0] if upstream else None
            start = upstream if upstream else ("?", "?")
            lengths[(sink, pin)] = (chain, kind, f"{start[0]}/{start[1]}")
    return lengths


def tree_root(layout, kinds, inst, skip):
    """Net at the top of the added buffers above a cell."""
    net = layout.net_of.get((inst, "A"))
    for _ in range(200):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return net
        above = driver[0]
        if kinds.get(above) not in skip or not is_buffer(layout.master(above)):
            return net
        net = layout.net_of.get((above, "A"))
    fail(f"buffer tree above {inst} does not end")


def first_unit(layout, synth, inst):
    """Unit of the nearest synthesized cell that a cell feeds."""
    queue = collections.deque([inst])
    seen = {inst}
    while queue:
        current = queue.popleft()
        for sink, _pin in layout.sinks(layout.net_of.get((current, "Y"))):
            if sink == "PIN":
                return "top"
            if sink in synth:
                return unit_of(sink)
            if sink not in seen:
                seen.add(sink)
                queue.append(sink)
    return "none"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def table(rows, stages):
    width = max(len(label) for label, _ in rows) + 2
    print(f"{'':{width}}" + "".join(f"{stage:>20}" for stage in stages))
    for label, values in rows:
        print(f"{label:{width}}" + "".join(f"{count:>9,d} {value:>10,.1f}" for count, value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/base", help="build folder of one revision")
    parser.add_argument("--platform", help="the kit's platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--top", type=int, default=8, help="nets and endpoints listed per class")
    parser.add_argument("--synth", help="synthesized netlist (default BUILD/synth/kloof_tl1.v)")
    parser.add_argument("--classes", help="write each final cell's class to this TSV file")
    parser.add_argument("--max-hold", type=int, help="fail if the final layout has more hold buffers")
    options = parser.parse_args()
    if options.platform is None:
        if "FLOW_HOME" not in os.environ:
            fail("set FLOW_HOME or give --platform")
        options.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    masters = read_lefs([os.path.join(options.platform, lef) for lef in LEFS])
    synth = read_netlist(options.synth or os.path.join(options.build, "synth", "kloof_tl1.v"))
    for inst, master in synth.items():
        if master not in masters:
            fail(f"netlist cell {inst} has master {master}, which no LEF defines")

    # Count the synthesized cells
    counts = {stage: collections.Counter() for stage in ("synth",) + STAGES}
    areas = {stage: collections.defaultdict(float) for stage in ("synth",) + STAGES}
    for inst, master in synth.items():
        kind = "macro" if "BLOCK" in masters[master]["class"] else "synthesized"
        counts["synth"][kind] += 1
        areas["synth"][kind] += area(masters, master)
    log(f"synthesis: {counts['synth']['synthesized']} cells, {areas['synth']['synthesized']:.1f} um2")

    # Sort each stage's cells, carrying classes forward by name
    before = before_kinds = None
    port_start = None
    layouts = {}
    kinds_by_stage = {}
    synthesized = {}
    for stage in STAGES:
        layout = Layout(*read_def(os.path.join(options.build, stage, "kloof_tl1.def")), masters)
        if port_start is None:
            ports = [int(INDEXED.match(inst).group(2)) for inst in layout.components
                     if INDEXED.match(inst) and INDEXED.match(inst).group(1) in ("input", "output")]
            if not ports:
                fail(f"no port buffers in the {stage} DEF")
            port_start = min(ports)
            log(f"{stage}: port buffers numbered from {port_start}")
        kinds = classify(layout, synth, masters, port_start, before, before_kinds)
        mixed = sort_hold(layout, kinds)
        if mixed:
            log(f"{stage}: hold buffers with mixed endpoints: " + ", ".join(f"{count} {kind}" for kind, count in mixed.items()))
        for inst, kind in kinds.items():
            counts[stage][kind] += 1
            areas[stage][kind] += area(masters, layout.master(inst))
        removed = [inst for inst, master in synth.items() if "BLOCK" not in masters[master]["class"]
                   and inst not in layout.components]
        kept_area = sum(area(masters, master) for inst, master in synth.items()
                        if "BLOCK" not in masters[master]["class"] and inst in layout.components)
        synthesized[stage] = (len(removed), sum(area(masters, synth[inst]) for inst in removed), kept_area)
        log(f"{stage}: {sum(counts[stage][kind] for kind, _ in CLASSES)} standard cells, "
            f"{len(removed)} synthesized cells removed")
        layouts[stage] = layout
        kinds_by_stage[stage] = kinds
        before, before_kinds = layout, kinds

    # Print the classes at each stage
    stages = ("synth",) + STAGES
    print()
    print("Cells and area (um2) by class")
    rows = [(label, [(counts[stage][kind], areas[stage][kind]) for stage in stages]) for kind, label in CLASSES]
    rows.append(("Standard cells", [(sum(counts[stage][kind] for kind, _ in CLASSES),
                                     sum(areas[stage][kind] for kind, _ in CLASSES)) for stage in stages]))
    rows += [(label, [(counts[stage][kind], areas[stage][kind]) for stage in stages]) for kind, label in PHYSICAL]
    rows.append(("Macros", [(counts[stage]["macro"], areas[stage]["macro"]) for stage in stages]))
    table(rows, stages)

    # Split the synthesized cells' change into removal and sizing
    print()
    print("Synthesized cells: removed (cells, area at synthesis), kept cells' area at synthesis and at the stage")
    for stage in STAGES:
        count, removed_area, kept_area = synthesized[stage]
        print(f"  {stage:6s} removed {count:6,d} {removed_area:9.1f}  kept {kept_area:9.1f} -> "
              f"{areas[stage]['synthesized']:9.1f} ({areas[stage]['synthesized'] - kept_area:+.1f})")

    layout = layouts["final"]
    kinds = kinds_by_stage["final"]
    added = {"port", "placer_repair", "design_repair", "setup_buffer"}

    # List the port buses with the most port buffers
    print()
    print("Port buffers by port bus (final)")
    buses = collections.Counter()
    for inst, kind in kinds.items():
        if kind != "port":
            continue
        for pin in ("A", "Y"):
            for other, port in layout.nets.get(layout.net_of.get((inst, pin)), []):
                if other == "PIN":
                    buses[re.sub(r"\[\d+\]$", "", plain(port))] += 1
    for bus, count in buses.most_common(options.top):
        print(f"  {count:6d}  {bus}")

    # List the nets under the largest repair buffer trees
    for group, label in ((("placer_repair", "design_repair"), "slew, load and fanout repair"),
                         (("setup_buffer",), "setup repair buffers")):
        print()
        print(f"Nets with the most {label} (final): buffers, tree area um2, root net, driver")
        roots = collections.Counter()
        root_area = collections.defaultdict(float)
        for inst, kind in kinds.items():
            if kind in group:
                root = tree_root(layout, kinds, inst, added | {"hold_scan", "hold_data", "hold_sram"})
                roots[root] += 1
                root_area[root] += area(masters, layout.master(inst))
        for root, count in roots.most_common(options.top):
            driver = layout.driver.get(root, ("?", "?"))
            print(f"  {count:6d} {root_area[root]:8.1f}  {root}  ({driver[0]}/{driver[1]})")
        print(f"  {sum(roots.values())} buffers on {len(roots)} nets")
        sizes = collections.Counter(re.sub(r"_ASAP7.*", "", layout.master(inst)) for inst, kind in kinds.items() if kind in group)
        print("  masters: " + ", ".join(f"{master} {count}" for master, count in sizes.most_common(8)))

    # Sort the repair buffers by the pins they end on
    print()
    print("Repair buffers by the pins they end on (final)")
    endpoints = buffer_endpoints(layout, kinds, added | {"hold_scan", "hold_data", "hold_sram", "hold_port", "hold_mixed"})
    ends = collections.Counter()
    for inst, kind in kinds.items():
        if kind in added - {"port"}:
            ends[(kind, endpoint_class(endpoints(inst)))] += 1
    for (kind, end), count in sorted(ends.items()):
        print(f"  {count:6d}  {kind}  {end}")

    # Count rebuilt logic by the unit it feeds
    print()
    print("Setup repair, rebuilt logic by the unit of its loads (final)")
    units = collections.Counter()
    for inst, kind in kinds.items():
        if kind == "setup_logic":
            units[first_unit(layout, synth, inst)] += 1
    for unit, count in units.most_common(options.top):
        print(f"  {count:6d}  {unit}")

    # Count the clock cells by kind
    print()
    print("Clock tree cells by kind (final)")
    clock = collections.Counter()
    for inst, kind in kinds.items():
        if kind == "clock":
            name = re.sub(r"_\d+$", "", inst)
            name = "clkbuf (clk_reg)" if inst.endswith("clk_reg") else name
            name = re.sub(r"^clkbuf_.*", "clkbuf (clk_core and its gated nets)", name)
            clock[(name, layout.master(inst))] += 1
    for (name, master), count in sorted(clock.items()):
        print(f"  {count:6d}  {name}  {master}")

    # Tell the hold buffers of the tree stage from those added at global route
    first = {inst for inst, kind in kinds_by_stage["cts"].items() if kind.startswith("hold")}
    later = collections.Counter(kind for inst, kind in kinds.items() if kind.startswith("hold") and inst not in first)
    print()
    print(f"Hold buffers of the tree stage kept in the final DEF: {sum(1 for inst in first if inst in kinds)}; "
          f"added later: {sum(later.values())} (" + ", ".join(f"{kind} {count}" for kind, count in sorted(later.items())) + ")")

    # List the longest hold chains, the stages' hold buffers and the buses they serve
    for stage in ("cts", "final"):
        lengths = chain_lengths(layouts[stage], kinds_by_stage[stage])
        print()
        print(f"Longest hold chains ({stage}): buffers, endpoint, class, chain start")
        ranked = sorted(lengths.items(), key=lambda item: (-len(item[1][0]), item[0]))
        for (sink, pin), (chain, kind, start) in ranked[:options.top]:
            print(f"  {len(chain):4d}  {sink}/{pin}  {kind}  {start}")
        spread = collections.Counter(len(chain) for chain, _kind, _start in lengths.values())
        print(f"  {len(lengths)} endpoints by chain length: " +
              ", ".join(f"{length}: {spread[length]}" for length in sorted(spread)))
        buses = collections.defaultdict(set)
        for (sink, pin), (chain, _kind, _start) in lengths.items():
            buses[(re.sub(r"\[\d+\]", "[*]", sink), pin)].update(chain)
        starts = collections.Counter()
        counted = set()
        for chain, _kind, start in lengths.values():
            driver = start.split("/")[0]
            source = "port" if driver == "PIN" or kinds_by_stage[stage].get(driver) == "port" else \
                "register" if layouts[stage].components.get(driver, ("",))[0].startswith(("SDF", "DFF")) else "logic"
            starts[source] += len(set(chain) - counted)
            counted.update(chain)
        print("  hold buffers by chain start: " + ", ".join(f"{source} {count}" for source, count in starts.most_common()))
        print(f"Hold buffers by endpoint register group ({stage}): buffers, pins, group")
        pins = collections.Counter(re.sub(r"\[\d+\]", "[*]", sink) + "/" + pin for sink, pin in lengths)
        for (bus, pin), chain in sorted(buses.items(), key=lambda item: -len(item[1]))[:options.top]:
            print(f"  {len(chain):6d} {pins[bus + '/' + pin]:6d}  {bus}/{pin}")

    # Write each final cell's class
    if options.classes:
        with open(options.classes, "w") as handle:
            handle.write("instance\tmaster\tclass\n")
            for inst, kind in sorted(kinds.items()):
                handle.write(f"{inst}\t{layout.master(inst)}\t{kind}\n")
        log(f"classes of {len(kinds)} cells written to {options.classes}")

    # Hold the hold buffers to their bound
    holds = sum(1 for kind in kinds.values() if kind.startswith("hold"))
    if options.max_hold is not None:
        if holds > options.max_hold:
            fail(f"{holds} hold buffers in the final layout, more than {options.max_hold}")
        log(f"{holds} hold buffers in the final layout, at most {options.max_hold}")

    log("done")


if __name__ == "__main__":
    main()
