#!/usr/bin/env python3
"""Write the pin map of a level from its DEF, and the top's bump map."""
import argparse
import csv
import re
import sys
from pathlib import Path

import bump_sources

# a pin this close to a die edge is on it
EDGE_UM = 1.0
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def read_pins(path):
    units, die, pins = None, None, []
    current = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = PIN.match(line)
                if start:
                    direction = re.search(r"DIRECTION\s+(\w+)", start.group(3))
                    use = re.search(r"USE\s+(\w+)", start.group(3))
                    current = {"pin": start.group(1), "net": start.group(2),
                               "direction": direction.group(1).lower() if direction else "",
                               "use": use.group(1).lower() if use else "signal", "ports": []}
                    pins.append(current)
                if current is None:
                    continue
                shapes = [(match.group(1), *map(float, match.groups()[1:])) for match in SHAPE.finditer(line)]
                places = [(float(match.group(1)), float(match.group(2)), match.group(3))
                          for match in PLACE.finditer(line)]
                if "+ PORT" in line or ((shapes or places) and not current["ports"]):
                    current["ports"].append({"shapes": [], "place": None})
                if shapes or places:
                    port = current["ports"][-1]
                    port["shapes"] += shapes
                    port["place"] = places[-1] if places else port["place"]
    if units is None or die is None or len(die) != 4:
        raise DefError(f"{path}: no UNITS or rectangular DIEAREA")
    if not pins:
        raise DefError(f"{path}: no PINS")
    return units, [value / units for value in die], pins


def rows_of(units, die, pins):
    # Each PORT places its shapes around its own point, and a supply pin has
    # one port holding every strap with the point at the die's middle.
    rows = []
    for pin in pins:
        shapes = []
        for port in pin["ports"]:
            if not port["shapes"] or port["place"] is None:
                raise DefError(f"pin {pin['pin']} has a port without shape or placement")
            if port["place"][2] != "N":
                raise DefError(f"pin {pin['pin']} is placed {port['place'][2]}, which is not read")
            shapes += [(port["place"], shape) for shape in port["shapes"]]
        for origin, (layer, x0, y0, x1, y1) in shapes:
            left, right = (origin[0] + min(x0, x1)) / units, (origin[0] + max(x0, x1)) / units
            bottom, top = (origin[1] + min(y0, y1)) / units, (origin[1] + max(y0, y1)) / units
            edges = [name for name, touches in (("west", left <= die[0] + EDGE_UM), ("east", right >= die[2] - EDGE_UM),
                                                 ("south", bottom <= die[1] + EDGE_UM), ("north", top >= die[3] - EDGE_UM))
                     if touches]
            rows.append({"pin": pin["pin"], "direction": pin["direction"], "use": pin["use"], "layer": layer,
                         "x_um": f"{(left + right) / 2:.3f}", "y_um": f"{(bottom + top) / 2:.3f}",
                         "width_um": f"{right - left:.3f}", "height_um": f"{top - bottom:.3f}",
                         "edge": " ".join(edges) if pin["use"] == "signal" else "-"})
    return rows


def bump_rows(def_file):
    die, straps = bump_sources.read_def(def_file)
    points = bump_sources.sources(die, straps)
    rows = []
    columns = int((die[2] - die[0]) // bump_sources.BUMP_PITCH)
    for number, (net, x, y) in enumerate(bump_sources.bumps(die)):
        row, column = divmod(number, columns)
        under = sum(1 for px, py in points[net] if abs(px - x) <= bump_sources.PAD_SIZE / 2
                    and abs(py - y) <= bump_sources.PAD_SIZE / 2)
        rows.append({"bump": f"{net}_r{row}c{column}", "net": net, "row": row, "column": column,
                     "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "pad_um": f"{bump_sources.PAD_SIZE:g}",
                     "straps": under // bump_sources.POINTS_PER_STRAP, "layer": bump_sources.LAYER})
    return rows


def write(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--pins", type=Path, required=True, help="CSV of every pin shape")
    parser.add_argument("--bumps", type=Path, help="CSV of the bumps over the die, for the top")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        rows = rows_of(units, die, pins)
    except (DefError, OSError) as error:
        print(f"pin map: {error}")
        return 1
    write(args.pins, rows)
    signal = [row for row in rows if row["use"] == "signal"]
    stray = [row["pin"] for row in signal if not row["edge"]]
    sides = {}
    for row in signal:
        sides[row["edge"] or "inside"] = sides.get(row["edge"] or "inside", 0) + 1
    print(f"pin map of {args.def_file}: {len(pins)} pins, {len(rows)} shapes; signal pins by edge: "
          + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    if stray:
        print(f"pin map: {len(stray)} signal pins lie on no edge, such as {stray[0]}")
        return 1

    if args.bumps:
        bumps = bump_rows(args.def_file)
        write(args.bumps, bumps)
        print(f"bump map: {len(bumps)} bumps, " + ", ".join(
            f"{net} {sum(1 for row in bumps if row['net'] == net)}" for net in bump_sources.NETS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
