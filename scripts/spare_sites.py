#!/usr/bin/env python3
"""Sites for spare-cell clusters, so that every register lies within reach of one."""

import argparse
import math
import sys


def read_plan(path):
    core = None
    keepouts = []
    registers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                values = [float(value) for value in fields[1:]]
            except ValueError:
                sys.exit(f"spare_sites: {path}:{number}: unparsed line: {line.rstrip()}")
            if fields[0] == "core" and len(values) == 4:
                core = values
            elif fields[0] == "keepout" and len(values) == 4:
                keepouts.append(values)
            elif fields[0] == "register" and len(values) == 2:
                registers.append(tuple(values))
            else:
                sys.exit(f"spare_sites: {path}:{number}: unparsed line: {line.rstrip()}")
    if core is None:
        sys.exit(f"spare_sites: {path}: no core line")
    if not registers:
        sys.exit(f"spare_sites: {path}: no registers")
    return core, keepouts, registers


def candidates(core, keepouts, step, margin):
    x0, y0, x1, y1 = core
    sites = []
    columns = int((x1 - x0 - 2 * margin) / step) + 1
    rows = int((y1 - y0 - 2 * margin) / step) + 1
    for column in range(columns):
        x = x0 + margin + column * step
        for row in range(rows):
            y = y0 + margin + row * step
            if any(a - margin <= x <= c + margin and b - margin <= y <= d + margin
                   for a, b, c, d in keepouts):
                continue
            sites.append((round(x, 3), round(y, 3)))
    return sites


def reach(sites, registers, radius):
    bucket = radius
    grid = {}
    for index, (x, y) in enumerate(registers):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    limit = radius * radius
    covered = []
    for x, y in sites:
        cx, cy = int(x // bucket), int(y // bucket)
        found = set()
        for gx in (cx - 1, cx, cx + 1):
            for gy in (cy - 1, cy, cy + 1):
                for index in grid.get((gx, gy), ()):
                    rx, ry = registers[index]
                    if (rx - x) ** 2 + (ry - y) ** 2 <= limit:
                        found.add(index)
        covered.append(found)
    return covered


# Greedy: each time the site that reaches most registers not yet reached,
# the first of the grid on a tie, so that a placement always gives the same
# sites. A site that the others make redundant goes again afterwards.
def choose(sites, covered, count):
    left = set(range(count))
    chosen = []
    while left:
        best = max(range(len(sites)), key=lambda k: (len(covered[k] & left), -k))
        gain = covered[best] & left
        if not gain:
            sys.exit(f"spare_sites: {len(left)} registers out of reach of every site")
        chosen.append(best)
        left -= gain

    # a site whose registers the others all reach goes again, the latest first
    for site in reversed(list(chosen)):
        others = set()
        for other in chosen:
            if other != site:
                others |= covered[other]
        if covered[site] <= others:
            chosen.remove(site)
    return sorted(chosen, key=lambda k: (sites[k][1], sites[k][0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan")
    parser.add_argument("sites")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, default=1.5)
    parser.add_argument("--margin", type=float, default=2.0)
    arguments = parser.parse_args()

    core, keepouts, registers = read_plan(arguments.plan)
    sites = candidates(core, keepouts, arguments.step, arguments.margin)
    covered = reach(sites, registers, arguments.radius)
    chosen = choose(sites, covered, len(registers))
    with open(arguments.sites, "w") as stream:
        for index in chosen:
            stream.write(f"{sites[index][0]:.3f} {sites[index][1]:.3f}\n")
    worst = max(min(math.dist(register, sites[k]) for k in chosen) for register in registers)
    print(f"spare_sites: {len(registers)} registers, {len(sites)} candidate sites, "
          f"{len(chosen)} clusters, farthest register {worst:.2f} um from a site")


if __name__ == "__main__":
    main()
