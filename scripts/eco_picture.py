#!/usr/bin/env python3
"""Draws the part of a routed DEF that a metal-only ECO changed.

Cells are grey, unused spares blue and used spares red; the wires of the
nets that the ECO rewired are drawn in a colour for each layer. Writes a PNG.
"""
import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

LAYER_COLOURS = {"M1": (120, 120, 120), "M2": (0, 150, 0), "M3": (0, 90, 220), "M4": (230, 140, 0),
                 "M5": (160, 0, 200), "M6": (0, 180, 180), "M7": (200, 0, 0)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, nets, window):
    units = 1000.0
    cells = []
    wires = []
    section = None
    entry = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = placed.match(line)
                if match:
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    if window[0] - 5 <= x <= window[2] and window[1] - 5 <= y <= window[3]:
                        cells.append((match.group(1), match.group(2), x, y))
            elif section == "nets":
                stripped = line.strip()
                if entry or stripped.startswith("- "):
                    entry.append(line)
                    if stripped.endswith(";"):
                        text = "".join(entry)
                        entry = []
                        if text.split()[1] in nets:
                            wires += parse_wires(text, units)
    return cells, wires


def parse_wires(text, units):
    segments = []
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return segments
    for statement in re.split(r"\bNEW\b", routing[1]):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            points.append((px, py))
        if "RECT" in statement:
            continue
        for first, second in zip(points, points[1:]):
            segments.append((layer, first, second))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--changed", required=True, help="nets that the ECO rewired: name kind")
    parser.add_argument("--spares", required=True, help="unused spares")
    parser.add_argument("--used", required=True, help="used spares")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    window = [float(v) for v in args.window.split(",")]
    nets = {line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")}
    unused = {line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")}
    used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = cell_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    cells, wires = read_def(args.def_file, nets, window)
    if not wires:
        sys.exit("eco_picture: no wires of the rewired nets in the window")
    width = int((window[2] - window[0]) * args.scale)
    height = int((window[3] - window[1]) * args.scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - window[0]) * args.scale))
        right = min(width, int((x1 - window[0]) * args.scale) + 1)
        top = max(0, int((window[3] - y1) * args.scale))
        bottom = min(height, int((window[3] - y0) * args.scale) + 1)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    for name, master, x, y in cells:
        w, h = sizes.get(master, (0.2, 0.27))
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        colour = (255, 40, 40) if name in used else (110, 160, 255) if name in unused else (215, 215, 215)
        box(x, y, x + w, y + h, colour)
    for layer, (x0, y0), (x1, y1) in wires:
        colour = LAYER_COLOURS.get(layer, (0, 0, 0))
        box(min(x0, x1) - 0.06, min(y0, y1) - 0.06, max(x0, x1) + 0.06, max(y0, y1) + 0.06, colour)

    # used spares on top, with a margin, so that their wires do not hide them
    for name, master, x, y in cells:
        if name in used:
            w, h = sizes.get(master, (0.2, 0.27))
            box(x - 0.4, y - 0.4, x + w + 0.4, y + h + 0.4, (200, 0, 0))
            box(x, y, x + w, y + h, (255, 60, 60))
    write_png(args.output, image)
    print(f"eco_picture: {len(cells)} cells, {len(wires)} wire segments of {len(nets)} nets, {width} x {height} px")


if __name__ == "__main__":
    main()
