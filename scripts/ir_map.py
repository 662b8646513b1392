#!/usr/bin/env python3
"""Map the static IR drop of each rail and hold the worst drop to the level's share."""
import argparse
import csv
import re
import shutil
import struct
import sys
import tempfile
import tomllib
import zlib
from pathlib import Path

import numpy

BINS = 160
ZOOM = 3
BAR = 16
# 3 x 5 digits for the scale labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010",
}


def read_rail(path):
    names, points, volts = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            names.append(row["Instance"])
            points.append((float(row["X location"]), float(row["Y location"])))
            volts.append(float(row["Voltage"]))
    return names, numpy.array(points).reshape(-1, 2), numpy.array(volts)


def supply_of(folder, net, given):
    # The analysis log states the voltage that the rail was held at.
    log = Path(folder) / f"{net}.log"
    if log.exists():
        found = re.findall(r"Supply voltage\s*:\s*([-+\d.eE]+)", log.read_text(errors="replace"))
        if found:
            return float(found[-1])
    return given.get(net)


def colours(values, top):
    # blue through green and yellow to red at the share, magenta beyond it
    stops = numpy.array([[40, 60, 200], [40, 200, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    scaled = numpy.clip(numpy.nan_to_num(values / top, nan=0.0), 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(stops) - 2)
    part = (scaled - low)[..., None]
    image = stops[low] * (1 - part) + stops[low + 1] * part
    image[values > top] = (230, 40, 230)
    image[numpy.isnan(values)] = (200, 200, 200)
    return image.astype(numpy.uint8)


def label(image, text, left, top, scale=2):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character)
        if glyph is None:
            continue
        for bit, value in enumerate(glyph):
            if value == "1":
                row, column = divmod(bit, 3)
                y, x = top + row * scale, left + (index * 4 + column) * scale
                image[y:y + scale, x:x + scale] = 0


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


def draw(path, points, drops, top_volts):
    low, high = points.min(axis=0), points.max(axis=0)
    step = max(high - low) / BINS or 1.0
    columns, rows = (numpy.floor((high - low) / step).astype(int) + 1)
    grid = numpy.full((rows, columns), numpy.nan)
    x = numpy.floor((points[:, 0] - low[0]) / step).astype(int)
    y = rows - 1 - numpy.floor((points[:, 1] - low[1]) / step).astype(int)
    order = numpy.argsort(drops)
    grid[y[order], x[order]] = drops[order]
    picture = colours(grid, top_volts).repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)

    # scale bar on the right, 0 at the bottom and the share at the top
    height = picture.shape[0]
    margin = 40
    ramp = numpy.linspace(top_volts * 1.1, 0, height)[:, None].repeat(BAR, axis=1)
    canvas = numpy.full((height + 2 * margin, picture.shape[1] + BAR + 80, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + height, :picture.shape[1]] = picture
    canvas[margin:margin + height, picture.shape[1] + 10:picture.shape[1] + 10 + BAR] = colours(ramp, top_volts)
    right = picture.shape[1] + 14 + BAR
    label(canvas, f"{top_volts * 1e3:.1f}", right, margin + int(height * 0.1 / 1.1) - 5)
    label(canvas, "0", right, margin + height - 10)
    write_png(path, canvas)


def analyse(folder, share_pct, reference, given, out, name):
    rails = sorted(Path(folder).glob("*.voltage.csv"))
    if not rails:
        print(f"fail {name}: no voltage file in {folder}")
        return False
    allowed = share_pct / 100 * reference
    print(f"static IR drop of {name}, share {share_pct:g}% of {reference:g} V ({allowed * 1e3:.2f} mV)")
    print(f"maps run from blue at 0 to red at {allowed * 1e3:.2f} mV, magenta beyond, grey where no cell is")
    print(f"{'rail':6} {'held at V':>9} {'worst mV':>9} {'% of ' + format(reference, 'g') + ' V':>11} "
          f"{'mean mV':>8}  worst at")
    passed = True
    out.mkdir(parents=True, exist_ok=True)
    for path in rails:
        net = path.name.split(".")[0]
        supply = supply_of(folder, net, given)
        if supply is None:
            print(f"fail {net}: the voltage it was held at is neither in {net}.log nor given")
            passed = False
            continue
        names, points, volts = read_rail(path)
        if not len(volts):
            print(f"fail {net}: {path} has no rows")
            passed = False
            continue
        drops = numpy.abs(volts - supply)
        worst = int(numpy.argmax(drops))
        percent = 100 * drops[worst] / reference
        picture = out / f"{net}.png"
        draw(picture, points, drops, allowed)
        print(f"{net:6} {supply:9.3f} {drops[worst] * 1e3:9.2f} {percent:11.2f} {drops.mean() * 1e3:8.2f}  "
              f"{names[worst]} ({points[worst][0]:.1f}, {points[worst][1]:.1f})")
        print(f"{'':6} map {picture}")
        if percent > share_pct:
            print(f"fail {net}: {percent:.2f}% is above the share of {share_pct:g}%")
            passed = False
    return passed


def damage(folder, target, share_pct, reference):
    # A disc of cells around the middle of the first rail sinks by twice the
    # share, as under a missing strap.
    rails = sorted(Path(folder).glob("*.voltage.csv"))
    for path in Path(folder).glob("*.log"):
        shutil.copy(path, target)
    for path in rails[1:]:
        shutil.copy(path, target)
    names, points, volts = read_rail(rails[0])
    middle = (points.min(axis=0) + points.max(axis=0)) / 2
    radius = 0.1 * max(points.max(axis=0) - points.min(axis=0))
    inside = numpy.hypot(*(points - middle).T) < radius
    sign = -1 if volts.mean() > reference / 2 else 1
    lines = rails[0].read_text().splitlines()
    with open(Path(target) / rails[0].name, "w") as out:
        out.write(lines[0] + "\n")
        for line, hit, value in zip(lines[1:], inside, volts):
            if hit:
                words = line.split(",")
                words[-1] = f"{value + sign * 2 * share_pct / 100 * reference:.6f}"
                line = ",".join(words)
            out.write(line + "\n")
    return rails[0].name.split(".")[0], int(inside.sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--name", default="the level")
    parser.add_argument("--limits", type=Path, required=True, help="limits file whose ir_drop_pct is the level's share")
    parser.add_argument("--reference-volts", type=float, required=True, help="supply that the share is counted of")
    parser.add_argument("--supply", action="append", default=[], help="NET=VOLTS for a rail without its log")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="also map a copy with a sunken disc on one rail and expect it to fail")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as stream:
        share_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    given = {net: float(volts) for net, volts in (entry.split("=") for entry in arguments.supply)}
    if not arguments.folder.is_dir():
        print(f"fail {arguments.name}: {arguments.folder} does not exist; the sign-off run has made no IR analysis")
        return 1
    code = 0 if analyse(arguments.folder, share_pct, arguments.reference_volts, given, arguments.out,
                        arguments.name) else 1

    if arguments.self_test:
        with tempfile.TemporaryDirectory() as scratch:
            net, cells = damage(arguments.folder, scratch, share_pct, arguments.reference_volts)
            print(f"self-test: {cells} pins of {net} moved by twice the share")
            passed = analyse(scratch, share_pct, arguments.reference_volts, given, arguments.out / "self_test",
                             f"{arguments.name} damaged")
        if passed:
            print("self-test: the damaged copy passed, but it should fail")
            code = 1
        else:
            print("self-test: the damaged copy failed as it should")
    return code


if __name__ == "__main__":
    sys.exit(main())
