#!/usr/bin/env python3
"""Summarize the placement-stage static IR estimate of the top: worst drop of each rail, where, and a map."""
import argparse
import csv
import math
import re
import sys
import tempfile
import tomllib
from pathlib import Path

import numpy

import ir_map

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_UM = 24.0
PICTURE_UM = 2.0
ZOOM = 3
BAR = 16
MARK = (0, 0, 0)
SETTINGS = ("database", "corner", "supply_volts", "partition_run", "partition_mw", "partition_names", "activity",
            "default_activity", "activity_pins", "activity_registers")


class EstimateError(Exception):
    pass


def read_settings(folder):
    path = folder / "settings.txt"
    if not path.is_file():
        raise EstimateError(f"{path} is missing: the stage did not run")
    settings = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    for key in [key for key in settings if key.startswith("box_")]:
        try:
            settings[key] = tuple(float(value) for value in settings[key].split())
        except ValueError:
            raise EstimateError(f"{path}: unparsed {key}")
    for key in SETTINGS + tuple(f"{kind}_{net}" for net in RAILS for kind in ("terminals", "sources")):
        if key not in settings:
            raise EstimateError(f"{path} gives no {key}: the stage stopped early")
    for name in settings["partition_names"].split():
        if len(settings.get(f"box_{name}", ())) != 4:
            raise EstimateError(f"{path} gives no outline of {name}")
    return settings


def read_power(folder):
    path = folder / "power.txt"
    if not path.is_file():
        raise EstimateError(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Total"] and len(words) >= 5:
            return float(words[4])
    raise EstimateError(f"{path} has no Total line")


def read_rail(path, expected=None):
    if not path.is_file():
        raise EstimateError(f"{path} is missing")
    names, points, volts = [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            raise EstimateError(f"{path}: the header is not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                values = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise EstimateError(f"{path}:{number}: unparsed row {','.join(row)}")
            if not all(math.isfinite(value) for value in values):
                raise EstimateError(f"{path}:{number}: a value is not a number")
            names.append(row[0].replace("\\", ""))
            points.append(values[:2])
            volts.append(values[2])
    if not volts:
        raise EstimateError(f"{path} has no rows")
    if expected is not None and len(volts) != expected:
        raise EstimateError(f"{path} has {len(volts)} rows for {expected} supply pins: it is cut short")
    return names, numpy.array(points), numpy.array(volts)


def read_spares(path):
    clusters = {}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise EstimateError(f"can't read the spare list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            name, _, _, cluster, x, y = line.split()
            site = (float(x), float(y))
            cluster = int(cluster)
        except ValueError:
            raise EstimateError(f"{path}:{number}: unparsed line: {line.strip()}")
        entry = clusters.setdefault(cluster, {"site": site, "cells": []})
        entry["cells"].append(name)
    if not clusters:
        raise EstimateError(f"the spare list {path} names no cell")
    return clusters


def boxed(points, drops, boxes, step):
    # The analysis gives one voltage for all supply pins of a partition, so
    # its whole outline takes that drop.
    extra_points, extra_drops = [points], [drops]
    for (x0, y0, x1, y1), drop in boxes:
        xs, ys = numpy.meshgrid(numpy.arange(x0 + step / 2, x1, step), numpy.arange(y0 + step / 2, y1, step))
        extra_points.append(numpy.column_stack([xs.ravel(), ys.ravel()]))
        extra_drops.append(numpy.full(xs.size, drop))
    return numpy.concatenate(extra_points), numpy.concatenate(extra_drops)


def coarse_map(points, drops, worst, boxes):
    # one digit for each 24 um square: tenths of the rail's worst drop, north up
    points, drops = boxed(points, drops, boxes, MAP_UM / 4)
    low = points.min(axis=0)
    cells = numpy.floor((points - low) / MAP_UM).astype(int)
    columns, rows = cells.max(axis=0) + 1
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (cells[:, 1], cells[:, 0]), drops)
    lines = []
    for row in range(rows - 1, -1, -1):
        text = "".join("." if value < 0 else str(min(9, int(10 * value / worst))) for value in grid[row])
        lines.append(f"    {low[1] + row * MAP_UM:6.0f} {text}")
    hottest = numpy.argsort(grid, axis=None)[::-1][:5]
    spots = [(low[0] + (index % columns + 0.5) * MAP_UM, low[1] + (index // columns + 0.5) * MAP_UM,
              grid.flat[index]) for index in hottest]
    return lines, spots


def draw(path, points, drops, top_volts, worst, marks, boxes):
    points, drops = boxed(points, drops, boxes, PICTURE_UM / 2)
    low = points.min(axis=0)
    cells = numpy.floor((points - low) / PICTURE_UM).astype(int)
    columns, rows = cells.max(axis=0) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    order = numpy.argsort(drops)
    grid[rows - 1 - cells[order, 1], cells[order, 0]] = drops[order]
    picture = ir_map.colours(grid, top_volts).repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)

    def pixel(x, y):
        return int((x - low[0]) / PICTURE_UM * ZOOM), int((rows - (y - low[1]) / PICTURE_UM) * ZOOM)

    height, width, _ = picture.shape
    for x, y in marks:
        column, row = pixel(x, y)
        picture[max(row - 3, 0):row + 3, max(column - 3, 0):column + 3] = MARK
    column, row = pixel(*worst)
    arm = 4 * ZOOM
    picture[max(row - 1, 0):row + 2, max(column - arm, 0):column + arm] = MARK
    picture[max(row - arm, 0):row + arm, max(column - 1, 0):column + 2] = MARK

    margin = 40
    ramp = numpy.linspace(top_volts * 1.1, 0, height)[:, None].repeat(BAR, axis=1)
    canvas = numpy.full((height + 2 * margin, width + BAR + 80, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + height, :width] = picture
    canvas[margin:margin + height, width + 10:width + 10 + BAR] = ir_map.colours(ramp, top_volts)
    ir_map.label(canvas, f"{top_volts * 1e3:.1f}", width + 14 + BAR, margin + int(height * 0.1 / 1.1) - 5)
    ir_map.label(canvas, "0", width + 14 + BAR, margin + height - 10)
    ir_map.write_png(path, canvas)


def worst_of_signoff(folder, net, partition_names):
    supply = ir_map.supply_of(folder, net, {})
    if supply is None:
        raise EstimateError(f"{folder}/{net}.log gives no supply voltage")
    names, points, volts = read_rail(folder / f"{net}.voltage.csv")
    drops = numpy.abs(volts - supply)
    worst = int(numpy.argmax(drops))
    pins = {name: drops[position] for position, name in enumerate(names) if name in partition_names}
    if len(pins) != len(partition_names):
        raise EstimateError(f"{folder}/{net}.voltage.csv lacks the supply pins of a partition")
    partition = max(pins, key=pins.get)
    return drops[worst], names[worst], points[worst], partition, pins[partition]


def analyse(folder, reference, share_pct, spares_path, signoff, out, say):
    settings = read_settings(folder)
    supply = float(settings["supply_volts"])
    partition_mw = float(settings["partition_mw"])
    partition_names = settings["partition_names"].split()
    own_mw = 1e3 * read_power(folder)
    spares = read_spares(spares_path) if spares_path else None
    pins, all_pins = settings["activity_pins"].split()
    registers, all_registers = settings["activity_registers"].split()

    say(f"static IR estimate of {settings['database']} at the {settings['corner']} corner")
    say(f"power: {len(partition_names)} partitions at {partition_mw:.2f} mW each from {settings['partition_run']}, "
        f"the top's own cells {own_mw:.2f} mW, {len(partition_names) * partition_mw + own_mw:.1f} mW in all")
    if settings["activity"] == "default":
        say(f"activity of the top's own cells: {settings['default_activity']} transitions per clk_core period "
            f"on every pin")
    else:
        say(f"activity of the top's own cells: {settings['activity']}, {pins} of {all_pins} pins and "
            f"{registers} of {all_registers} register outputs, the rest propagated")
    say(f"sources: {settings['sources_VDD']} VDD and {settings['sources_VSS']} VSS points on the M9 straps; "
        f"drops in % of {reference:g} V")
    say("")

    rails = {}
    for net in RAILS:
        names, points, volts = read_rail(folder / f"{net}.voltage.csv", int(settings[f"terminals_{net}"]))
        held = supply if net == "VDD" else 0.0
        drops = numpy.abs(volts - held)
        worst = int(numpy.argmax(drops))
        if drops[worst] <= 0:
            raise EstimateError(f"{folder / (net + '.voltage.csv')}: no drop anywhere, so no current was drawn")
        index = {name: position for position, name in enumerate(names)}
        rails[net] = (names, points, drops, worst, index)
        missing = [name for name in partition_names if name not in index]
        if missing:
            raise EstimateError(f"{net}: no voltage at the supply pins of {' '.join(missing)}")
        partition = max(partition_names, key=lambda name: drops[index[name]])
        partition_drop = drops[index[partition]]
        say(f"{net} held at {held:g} V: worst {drops[worst] * 1e3:.2f} mV, "
            f"{100 * drops[worst] / reference:.2f}% at {names[worst]} "
            f"({points[worst][0]:.1f}, {points[worst][1]:.1f}); mean {drops.mean() * 1e3:.2f} mV")
        say(f"    partition pins: worst {partition_drop * 1e3:.2f} mV, {100 * partition_drop / reference:.2f}% "
            f"at {partition}")
        if signoff:
            signed, where, place, signed_partition, signed_pins = worst_of_signoff(signoff, net, partition_names)
            change = drops[worst] - signed
            say(f"    sign-off run {signoff}: worst {signed * 1e3:.2f} mV, {100 * signed / reference:.2f}% at {where} "
                f"({place[0]:.1f}, {place[1]:.1f}), partition pins {signed_pins * 1e3:.2f} mV at "
                f"{signed_partition}; the estimate's worst is {change * 1e3:+.2f} mV ({100 * change / signed:+.0f}%)")
        boxes = [(settings[f"box_{name}"], drops[index[name]]) for name in partition_names]
        lines, spots = coarse_map(points, drops, drops[worst], boxes)
        say(f"    map, one digit for each {MAP_UM:g} um square, tenths of the worst drop, west left, north up, "
            f"partitions at the drop of their pins:")
        for line in lines:
            say(line)
        say("    hottest squares: " + ", ".join(f"({x:.0f}, {y:.0f}) {value * 1e3:.2f} mV" for x, y, value in spots))
        if out:
            out.mkdir(parents=True, exist_ok=True)
            picture = out / f"{net}.png"
            marks = [entry["site"] for entry in spares.values()] if spares else []
            draw(picture, points, drops, share_pct / 100 * reference, points[worst], marks, boxes)
            say(f"    picture {picture}: blue at 0, red at the top's share of {share_pct:g}%, magenta beyond, "
                f"a cross at the worst pin{', squares at the spare sites' if marks else ''}")
        say("")

    if spares:
        spare_drops(spares, spares_path, rails, reference, say)
    if spares and signoff:
        signoff_spare_drops(spares, signoff, reference, say)


# The sign-off run's own drop at the spare cells of the routed layout
def signoff_spare_drops(spares, folder, reference, say):
    cells = {name for entry in spares.values() for name in entry["cells"]}
    for net in RAILS:
        supply = ir_map.supply_of(folder, net, {})
        if supply is None:
            raise EstimateError(f"{folder}/{net}.log gives no supply voltage")
        names, points, volts = read_rail(folder / f"{net}.voltage.csv")
        drops = numpy.abs(volts - supply)
        worst = int(numpy.argmax(drops))
        found = [position for position, name in enumerate(names) if name in cells]
        if not found:
            raise EstimateError(f"{folder}/{net}.voltage.csv holds none of the spare cells")
        spare = max(found, key=lambda position: drops[position])
        say(f"{net} in sign-off run {folder}: worst spare cell {names[spare]} at {drops[spare] * 1e3:.2f} mV "
            f"({100 * drops[spare] / reference:.2f}%), {100 * drops[spare] / drops[worst]:.0f}% of the run's worst "
            f"{drops[worst] * 1e3:.2f} mV at {names[worst]}, {len(set(names[position] for position in found))} "
            f"spare cells read")


def spare_drops(spares, path, rails, reference, say):
    say(f"spare clusters of {path}: the drop at each site is the worst of the cluster's own cells where the "
        f"database holds them, else that of the nearest supply pin; distances in um")
    say(f"{'cluster':>7} {'x':>6} {'y':>6} {'cells':>5} {'nearest':>7} "
        + " ".join(f"{net + ' mV':>7} {net + ' %':>6} {'to worst':>8}" for net in RAILS))
    worst_cluster = {}
    for cluster, entry in sorted(spares.items()):
        site = numpy.array(entry["site"])
        found = [name for name in entry["cells"] if name in rails[RAILS[0]][4]]
        words = [f"{cluster:7d} {site[0]:6.1f} {site[1]:6.1f} {len(found):5d}"]
        for net in RAILS:
            names, points, drops, worst, index = rails[net]
            if found:
                drop = max(drops[index[name]] for name in found)
                nearest = "-"
            else:
                distances = numpy.hypot(*(points - site).T)
                position = int(numpy.argmin(distances))
                drop = drops[position]
                nearest = f"{distances[position]:.1f}"
            if net == RAILS[0]:
                words.append(f"{nearest:>7}")
            distance = math.dist(site, points[worst])
            words.append(f"{drop * 1e3:7.2f} {100 * drop / reference:6.2f} {distance:8.1f}")
            if net not in worst_cluster or drop > worst_cluster[net][1]:
                worst_cluster[net] = (cluster, drop, distance)
        say(" ".join(words))
    for net in RAILS:
        names, points, drops, worst, index = rails[net]
        cluster, drop, distance = worst_cluster[net]
        say(f"{net}: worst spare cluster {cluster} at {drop * 1e3:.2f} mV ({100 * drop / reference:.2f}%), "
            f"{100 * drop / drops[worst]:.0f}% of the rail's worst {drops[worst] * 1e3:.2f} mV, "
            f"{distance:.1f} um from it")


# Damaged copies of the stage's output: the folder links to the real files,
# and only the file under test is replaced.
def damaged_copy(folder, target, name, change):
    for path in folder.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())
    victim = target / name
    text = (folder / name).read_text()
    victim.unlink()
    victim.write_text(change(text))


def self_test(folder, reference, share_pct, spares_path):
    def cut_in_row(text):
        lines = text.splitlines(keepends=True)
        middle = len(lines) // 2
        return "".join(lines[:middle]) + lines[middle][:len(lines[middle]) // 3]

    def cut_at_line(text):
        lines = text.splitlines(keepends=True)
        return "".join(lines[:len(lines) // 2])

    cases = [
        ("an empty VDD voltage file", "VDD.voltage.csv", lambda text: "", "the header"),
        ("a VSS voltage file cut in a row", "VSS.voltage.csv", cut_in_row, "unparsed row"),
        ("a VDD voltage file cut after a row", "VDD.voltage.csv", cut_at_line, "cut short"),
        ("settings without the VSS rows", "settings.txt",
         lambda text: re.sub(r"^(sources|terminals)_VSS .*\n", "", text, flags=re.M), "stopped early"),
    ]
    passed = True
    for title, name, change, expected in cases:
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            damaged_copy(folder, scratch, name, change)
            try:
                analyse(scratch, reference, share_pct, spares_path, None, None, lambda line: None)
                message = "no failure"
                failed = False
            except EstimateError as error:
                message = str(error).replace(str(scratch), "COPY")
                failed = expected in message
        print(f"self-test, {title}: {message}")
        if not failed:
            print(f"self-test: the damaged copy should fail with '{expected}'")
            passed = False
    if spares_path:
        with tempfile.TemporaryDirectory() as scratch:
            damaged = Path(scratch) / "spares.txt"
            lines = Path(spares_path).read_text().splitlines()
            last = len(lines) - 1
            lines[last] = " ".join(lines[last].split()[:4])
            damaged.write_text("\n".join(lines) + "\n")
            try:
                analyse(folder, reference, share_pct, damaged, None, None, lambda line: None)
                message = "no failure"
            except EstimateError as error:
                message = str(error).replace(str(damaged), "COPY")
        print(f"self-test, a spare list with its last line cut short: {message}")
        if "unparsed line" not in message:
            print("self-test: the damaged copy should fail with 'unparsed line'")
            passed = False
    print("self-test PASS: every damaged copy failed as it should" if passed else "self-test FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of the estimate stage")
    parser.add_argument("--reference-volts", type=float, required=True, help="supply that the drops are counted of")
    parser.add_argument("--limits", type=Path, required=True, help="the top's limits, whose ir_drop_pct colours the map")
    parser.add_argument("--spares", type=Path, help="spare list: the drop at each cluster's site")
    parser.add_argument("--signoff", type=Path, help="ir folder of a sign-off run of the top, to set beside")
    parser.add_argument("--out", type=Path, help="folder for the pictures; the stage's folder by default")
    parser.add_argument("--self-test", action="store_true", help="also read damaged copies, each of which must fail")
    arguments = parser.parse_args()

    try:
        with open(arguments.limits, "rb") as stream:
            share_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"fail: {arguments.limits} gives no ir_drop_pct ({error})")
        return 1
    try:
        analyse(arguments.folder, arguments.reference_volts, share_pct, arguments.spares, arguments.signoff,
                arguments.out or arguments.folder, print)
    except (EstimateError, OSError) as error:
        print(f"fail: {error}")
        print("IR estimate FAIL: an input is missing or unreadable")
        return 1
    print("IR estimate read")
    if arguments.self_test and not self_test(arguments.folder, arguments.reference_volts, share_pct,
                                             arguments.spares):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
