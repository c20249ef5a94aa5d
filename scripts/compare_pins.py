#!/usr/bin/env python3
"""Pin positions of the base and narrow revisions"""

import argparse
import sys

EDGES = ("north", "west", "east", "south")
SUPPLY_USES = {"POWER", "GROUND"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPE_OPTIONS = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
REPORT_LIMIT = 20


class DefError(Exception):
    pass


def points(words):
    """Read ( x y ) groups, the whole list or nothing."""
    if len(words) % 4 or not words:
        raise ValueError
    found = []
    for start in range(0, len(words), 4):
        opening, x, y, closing = words[start:start + 4]
        if opening != "(" or closing != ")":
            raise ValueError
        found.append((int(x), int(y)))
    return tuple(found)


def add_group(pin, words):
    """Add one '+ KEYWORD ...' group of a pin statement."""
    keyword, arguments = words[0], words[1:]
    port = pin["ports"][-1]
    if keyword in ("NET", "DIRECTION", "USE") and len(arguments) == 1:
        pin[keyword.lower()] = arguments[0]
    elif keyword == "SPECIAL" and not arguments:
        pin["special"] = True
    elif keyword == "PORT" and not arguments:
        if port["shapes"] or port["place"]:
            pin["ports"].append({"shapes": [], "place": None})
    elif keyword in ("LAYER", "POLYGON", "VIA") and arguments:
        name, rest = arguments[0], arguments[1:]
        options = []
        while rest and rest[0] in SHAPE_OPTIONS:
            options.append((rest[0], int(rest[1])))
            rest = rest[2:]
        corners = points(rest)
        wanted = {"LAYER": (2, 2), "POLYGON": (3, 1000), "VIA": (1, 1)}[keyword]
        if not wanted[0] <= len(corners) <= wanted[1]:
            raise ValueError
        port["shapes"].append((keyword, name, tuple(options), corners))
    elif keyword in PLACEMENTS and len(arguments) == 5 and arguments[4] in ORIENTATIONS and not port["place"]:
        (x, y), = points(arguments[:4])
        port["place"] = (x, y, arguments[4])
    else:
        raise ValueError


def start_pin(words):
    """Start a pin statement from its '- NAME' line, or continue one from a '+' line."""
    if words[0] == "-":
        return {"name": words[1], "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}, words[2:]
    return None, words


def read_def(path, label):
    """Stream a DEF up to END PINS and return units, die box, signal pins and the supply pin count."""
    units = die = expected = pin = None
    pins = {}
    supplies = 0

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            try:
                # Take units and die box from the header
                if expected is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        corners = points(words[1:-1])
                        xs, ys = [x for x, _ in corners], [y for _, y in corners]
                        die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[:1] == ["PINS"]:
                        expected = int(words[1])
                    continue
                if not words or words[0].startswith("#"):
                    continue
                if words == ["END", "PINS"]:
                    break

                # Parse one line of a pin statement
                started, words = start_pin(words)
                if (started is None) == (pin is None):
                    raise ValueError
                pin = pin or started
                closed = words[-1:] == [";"]
                words = words[:-1] if closed else words
                if ";" in words or (words and words[0] != "+"):
                    raise ValueError
                groups = []
                for word in words:
                    if word == "+":
                        groups.append([])
                    else:
                        groups[-1].append(word)
                for group in groups:
                    add_group(pin, group)
            except (ValueError, IndexError):
                raise DefError(f"{label}:{number}: cannot parse: {line.strip()}") from None
            if not closed:
                continue

            # Keep a complete signal pin, and count supply pins
            name = pin["name"]
            if pin["use"] in SUPPLY_USES:
                supplies += 1
            elif name in pins:
                raise DefError(f"{label}:{number}: pin {name} listed twice")
            elif not all(port["place"] and port["shapes"] for port in pin["ports"]):
                raise DefError(f"{label}:{number}: pin {name} has a port without shape or placement")
            else:
                pins[name] = pin
            pin = None
        else:
            raise DefError(f"{label}: {'file ends inside PINS' if expected is not None else 'no PINS section'}")

    if units is None or die is None:
        raise DefError(f"{label}: no {'UNITS' if units is None else 'DIEAREA'} before PINS")
    if pin is not None:
        raise DefError(f"{label}: pin {pin['name']} has no closing ';' before END PINS")
    if len(pins) + supplies != expected:
        raise DefError(f"{label}: PINS {expected} but {len(pins) + supplies} pins listed")
    return units, die, pins, supplies


def nearest_edge(die, place):
    x, y = place[0], place[1]
    distances = (die[3] - y, x - die[0], die[2] - x, y - die[1])
    return EDGES[distances.index(min(distances))]


def side(die, place):
    """Edge of a narrow pin, where a pin outside the die counts as moved off its edge."""
    if die[0] <= place[0] <= die[2] and die[1] <= place[1] <= die[3]:
        return nearest_edge(die, place)
    return "outside"


def offset(die, place):
    """Offset of a placed point from the north-west corner."""
    return place[0] - die[0], die[3] - place[1]


def place(pin):
    return pin["ports"][0]["place"]


def shapes(pin):
    return [shape for port in pin["ports"] for shape in port["shapes"]]


def shape_text(shape):
    return f"{shape[1]} " + " ".join(f"({x} {y})" for x, y in shape[3])


def describe(path, label, units, die, pins, supplies):
    counts = {edge: 0 for edge in EDGES}
    for pin in pins.values():
        counts[nearest_edge(die, place(pin))] += 1
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    print(f"compare_pins: {label} {path}: die {width:.3f} x {height:.3f} um, {len(pins)} signal pins "
          f"({', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}), "
          f"{supplies} supply pins skipped as straps", flush=True)


def report(edge, faults):
    for fault in faults[:REPORT_LIMIT]:
        print(f"compare_pins: FAIL {edge} {fault}")
    if len(faults) > REPORT_LIMIT:
        print(f"compare_pins: FAIL {edge} ... and {len(faults) - REPORT_LIMIT} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("narrow", help="DEF of the narrow revision")
    options = parser.parse_args()

    # Read both layouts
    layouts = {}
    for label, path in (("base", options.base), ("narrow", options.narrow)):
        try:
            layouts[label] = read_def(path, label)
        except OSError as error:
            print(f"compare_pins: FAIL {label}: cannot read {path}: {error.strerror}")
            return 1
        except DefError as error:
            print(f"compare_pins: FAIL {error}")
            return 1
        describe(path, label, *layouts[label])
    units, base_die, base_pins, _ = layouts["base"]
    narrow_units, narrow_die, narrow_pins, _ = layouts["narrow"]
    if narrow_units != units:
        print(f"compare_pins: FAIL UNITS differ: {units} in base, {narrow_units} in narrow")
        return 1
    if narrow_die[2] - narrow_die[0] != base_die[2] - base_die[0]:
        print(f"compare_pins: FAIL die width differs: {base_die[2] - base_die[0]} in base, "
              f"{narrow_die[2] - narrow_die[0]} in narrow")
        return 1
    strip = (base_die[3] - base_die[1]) - (narrow_die[3] - narrow_die[1])
    print(f"compare_pins: south edge {strip / units:.3f} um further north in narrow")

    # Sort base pins by edge
    by_edge = {edge: [] for edge in EDGES}
    for name, pin in base_pins.items():
        by_edge[nearest_edge(base_die, place(pin))].append(name)
    missing = {edge: sorted(name for name in names if name not in narrow_pins) for edge, names in by_edge.items()}
    extra = sorted(set(narrow_pins) - set(base_pins))

    # Compare north, west and east pins from the north-west corner
    moved_total = missing_total = 0
    for edge in EDGES[:3]:
        faults = [f"pin {name} missing in narrow" for name in missing[edge]]
        moved = 0
        for name in sorted(set(by_edge[edge]) - set(missing[edge])):
            old, new = base_pins[name], narrow_pins[name]
            changes = []
            for old_port, new_port in zip(old["ports"], new["ports"]):
                old_place, new_place = old_port["place"], new_port["place"]
                if offset(base_die, old_place) != offset(narrow_die, new_place):
                    changes.append(f"offset {offset(base_die, old_place)} -> {offset(narrow_die, new_place)}")
                if old_place[2] != new_place[2]:
                    changes.append(f"orientation {old_place[2]} -> {new_place[2]}")
            if len(old["ports"]) != len(new["ports"]):
                changes.append(f"{len(old['ports'])} -> {len(new['ports'])} ports")
            old_layers, new_layers = [shape[1] for shape in shapes(old)], [shape[1] for shape in shapes(new)]
            if old_layers != new_layers:
                changes.append(f"layer {' '.join(old_layers)} -> {' '.join(new_layers)}")
            elif shapes(old) != shapes(new):
                changes.append(f"shape {', '.join(map(shape_text, shapes(old)))} -> "
                               f"{', '.join(map(shape_text, shapes(new)))}")
            new_edge = side(narrow_die, place(new))
            if new_edge != edge:
                changes.append(f"edge {edge} -> {new_edge}")
            if changes:
                moved += 1
                faults.append(f"pin {name} moved: {', '.join(changes)}")
        print(f"compare_pins: {edge}: {len(by_edge[edge])} pins, {moved} moved, {len(missing[edge])} missing",
              flush=True)
        report(edge, faults)
        moved_total += moved
        missing_total += len(missing[edge])

    # Compare south pins by x and left-to-right order
    south = [name for name in by_edge["south"] if name not in missing["south"]]
    faults = [f"pin {name} missing in narrow" for name in missing["south"]]
    shifted = 0
    for name in sorted(south):
        old_place, new_place = place(base_pins[name]), place(narrow_pins[name])
        old_x, new_x = offset(base_die, old_place)[0], offset(narrow_die, new_place)[0]
        new_edge = side(narrow_die, new_place)
        changes = [f"x {old_x} -> {new_x}"] if old_x != new_x else []
        if new_edge != "south":
            changes.append(f"edge south -> {new_edge}")
        if changes:
            shifted += 1
            faults.append(f"pin {name} moved: {', '.join(changes)}")
    old_order = sorted(south, key=lambda name: (offset(base_die, place(base_pins[name]))[0], name))
    new_order = sorted(south, key=lambda name: (offset(narrow_die, place(narrow_pins[name]))[0], name))
    order_kept = old_order == new_order
    if not order_kept:
        first = next(index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
        faults.append(f"order differs from position {first}: {old_order[first]} in base, {new_order[first]} in narrow")
    print(f"compare_pins: south: {len(by_edge['south'])} pins, {shifted} moved in x, {len(missing['south'])} missing, "
          f"order {'kept' if order_kept else 'changed'}", flush=True)
    report("south", faults)

    # Pins that only the narrow revision has
    for name in extra[:REPORT_LIMIT]:
        print(f"compare_pins: FAIL {side(narrow_die, place(narrow_pins[name]))} pin {name} only in narrow")
    if len(extra) > REPORT_LIMIT:
        print(f"compare_pins: FAIL ... and {len(extra) - REPORT_LIMIT} more pins only in narrow")

    counts = f"{len(by_edge['north'])} north, {len(by_edge['west'])} west, {len(by_edge['east'])} east"
    if moved_total or missing_total or extra or shifted or missing["south"] or not order_kept:
        print(f"compare_pins: FAIL {moved_total} moved and {missing_total} missing pins on the fixed edges ({counts}), "
              f"{shifted} moved and {len(missing['south'])} missing south pins, south order "
              f"{'kept' if order_kept else 'changed'}, {len(extra)} pins only in narrow")
        return 1
    print(f"compare_pins: 0 moved pins on the fixed edges ({counts}), "
          f"south order and x kept ({len(by_edge['south'])} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
