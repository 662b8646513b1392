#!/usr/bin/env python3
"""Write the bump feed points of the top's supply nets as sign-off power sources."""

import argparse
import math
import re
import sys

BUMP_PITCH = 48.0
PAD_SIZE = 16.0
POINTS_PER_STRAP = 3
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    units = 1000.0
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                    line)
                if wire and wire.group(1) == LAYER and net in straps:
                    width = float(wire.group(2)) / units
                    x0 = float(wire.group(3)) / units
                    y0 = float(wire.group(4)) / units
                    x1 = x0 if wire.group(5) == "*" else float(wire.group(5)) / units
                    y1 = y0 if wire.group(6) == "*" else float(wire.group(6)) / units
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1), width))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for name, found in straps.items():
        if not found:
            sys.exit(f"{path}: no {LAYER} straps of {name}")
    return die, straps


# Bumps are centred on the die at a 48 um pitch, VDD where column plus row is
# even, as the grid script lays out the M8 and M9 straps under them.
def bumps(die):
    x_min, y_min, x_max, y_max = die
    columns = int(math.floor((x_max - x_min) / BUMP_PITCH))
    rows = int(math.floor((y_max - y_min) / BUMP_PITCH))
    x0 = x_min + ((x_max - x_min) - (columns - 1) * BUMP_PITCH) / 2
    y0 = y_min + ((y_max - y_min) - (rows - 1) * BUMP_PITCH) / 2
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            yield net, x0 + column * BUMP_PITCH, y0 + row * BUMP_PITCH


# A few points on each strap of the bump's own net under its pad, never the
# whole strap, so that the current spreads from the bump along the straps.
def sources(die, straps):
    points = {net: [] for net in NETS}
    half = PAD_SIZE / 2
    for net, x, y in bumps(die):
        under = [strap for strap in straps[net]
                 if abs(strap[0] - x) + strap[3] / 2 <= half and strap[1] <= y - half and strap[2] >= y + half]
        if not under:
            sys.exit(f"no {LAYER} strap of {net} under the bump at ({x:.3f}, {y:.3f})")
        step = PAD_SIZE / POINTS_PER_STRAP
        for strap_x, _, _, _ in sorted(set(under)):
            for index in range(POINTS_PER_STRAP):
                point_y = y - half + step * (index + 0.5)
                points[net].append((round(strap_x, 3), round(point_y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF of the top with its power grid")
    parser.add_argument("-o", "--output", help="TOML file to write; standard output by default")
    parser.add_argument("--keys-only", action="store_true",
                        help="leave out the [power] header, for a file that has that table already")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    points = sources(die, straps)

    lines = [] if arguments.keys_only else ["[power]"]
    for net in NETS:
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    count = sum(1 for _ in bumps(die))
    print(f"{count} bumps, " + ", ".join(f"{net} {len(points[net])} points" for net in NETS), file=sys.stderr)


if __name__ == "__main__":
    main()
