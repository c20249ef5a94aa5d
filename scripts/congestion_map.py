#!/usr/bin/env python3
"""Draw routing demand per global-routing cell from the route guides, and the router's crowded cells."""

import argparse
import collections
import os
import re
import subprocess
import sys

import numpy

# Track pitch (um) and the share of tracks that global routing may use, by layer
PITCHES = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
# Macro obstructions cover these layers
BLOCKED = {"M2", "M3", "M4"}


def read_def(path):
    units = 1000
    die = None
    macros = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (fake\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if die is None:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    return units, die, macros


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        with open(os.path.join(lef_dir, f"{name}.lef")) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5 and parts[4] in PITCHES:
                boxes.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guides on M2 to M7 in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--adjustment", type=float, default=0.3)
    parser.add_argument("--report", help="the global router's congestion report")
    parser.add_argument("--scale", type=int, default=4, help="pixels per global-routing cell")
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    units, die, macros = read_def(options.def_path)
    boxes = read_guides(options.guide)
    print(f"congestion_map: {len(boxes)} guide boxes, {len(macros)} macros", flush=True)

    # Take the cell size as the most common short side of a guide box
    sides = collections.Counter(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
    cell = sides.most_common(1)[0][0]
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell

    # Count the guides that cross each cell, layer by layer
    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCHES}
    for x1, y1, x2, y2, layer in boxes:
        column_from, column_to = (x1 - die[0]) // cell, max((x2 - die[0] - 1) // cell, (x1 - die[0]) // cell)
        row_from, row_to = (y1 - die[1]) // cell, max((y2 - die[1] - 1) // cell, (y1 - die[1]) // cell)
        demand[layer][row_from:row_to + 1, column_from:column_to + 1] += 1

    # Give each cell its track capacity, none on the blocked layers over macros
    size_um = cell / units
    over_macro = numpy.zeros((rows, columns), dtype=bool)
    sizes = macro_sizes(options.lef_dir, {name for name, *_ in macros})
    outlines = []
    for name, x, y, orientation in macros:
        width, height = sizes[name]
        right, top = x + int(width * units), y + int(height * units)
        outlines.append((x, y, right, top))
        over_macro[(y - die[1]) // cell:(top - die[1]) // cell, (x - die[0]) // cell:(right - die[0]) // cell] = True
    total_demand = numpy.zeros((rows, columns))
    total_capacity = numpy.zeros((rows, columns))
    for layer, pitch in PITCHES.items():
        capacity = numpy.full((rows, columns), size_um / pitch * (1 - options.adjustment))
        if layer in BLOCKED:
            capacity[over_macro] = 0
        total_demand += demand[layer]
        total_capacity += capacity
    ratio = numpy.divide(total_demand, total_capacity, out=numpy.zeros_like(total_demand), where=total_capacity > 0)
    print(f"congestion_map: cell {size_um:.2f} um, {columns} x {rows} cells, "
          f"demand over capacity: mean {ratio.mean():.2f}, 99th percentile {numpy.percentile(ratio, 99):.2f}, "
          f"max {ratio.max():.2f}, cells over 1: {int((ratio > 1).sum())}")

    # Mark the cells that the router reports over its adjusted capacity
    crowded = numpy.zeros((rows, columns), dtype=bool)
    if options.report:
        with open(options.report) as handle:
            for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", handle.read()):
                x1, y1, x2, y2 = (int(float(value) * units) for value in match.groups())
                crowded[(y1 - die[1]) // cell:max((y2 - die[1]) // cell, (y1 - die[1]) // cell + 1),
                        (x1 - die[0]) // cell:max((x2 - die[0]) // cell, (x1 - die[0]) // cell + 1)] = True
        print(f"congestion_map: {int(crowded.sum())} cells over the router's adjusted capacity")

    # Colour guide demand over track capacity from blue (idle) through green and yellow to red
    # (full or more); the guides count each via and pin box as a track, so the scale reads high.
    # The router's crowded cells are magenta.
    stops = numpy.array([[20, 30, 120], [20, 160, 60], [230, 220, 30], [220, 40, 30]], dtype=float)
    position = numpy.clip(ratio, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    share = (position - low)[..., None]
    image = stops[low] * (1 - share) + stops[low + 1] * share
    image[crowded] = [230, 0, 230]
    image = numpy.flipud(image).repeat(options.scale, axis=0).repeat(options.scale, axis=1)

    # Outline the macros in white
    height = image.shape[0]
    for x1, y1, x2, y2 in outlines:
        left, right = (x1 - die[0]) * options.scale // cell, (x2 - die[0]) * options.scale // cell
        bottom, top = height - 1 - (y1 - die[1]) * options.scale // cell, height - 1 - (y2 - die[1]) * options.scale // cell
        image[max(top, 0):bottom + 1, [left, min(right, image.shape[1] - 1)]] = 255
        image[[max(top, 0), bottom], left:right + 1] = 255

    # Write a PPM and turn it into a PNG
    ppm = options.png + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        handle.write(image.astype(numpy.uint8).tobytes())
    subprocess.run(["convert", ppm, options.png], check=True)
    os.remove(ppm)
    print(f"congestion_map: wrote {options.png}")


if __name__ == "__main__":
    main()
