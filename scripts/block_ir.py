#!/usr/bin/env python3
"""Static IR drop of the whole block, from the bumps through the top into each partition's cells."""
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import numpy

import ir_map

RAILS = ("VDD", "VSS")
BINS = 240
ZOOM = 3
BAR = 16
OUTLINE = (90, 90, 90)
MARK = (0, 0, 0)
EDGE_UM = 5.0


class ReportError(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not readable JSON ({error})")


def read_limits(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: {error}")


def read_rail(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        names, points, volts = ir_map.read_rail(path)
    except (KeyError, ValueError, TypeError) as error:
        raise ReportError(f"{path}: unparsed row ({type(error).__name__}: {error})")
    if not len(volts) or not numpy.isfinite(volts).all() or not numpy.isfinite(points).all():
        raise ReportError(f"{path}: unparsed, no rows or a value that is not a number")
    return names, points, volts


def read_supply(folder, net):
    log = folder / f"{net}.log"
    if not log.is_file():
        raise ReportError(f"{log} is missing")
    supply = ir_map.supply_of(folder, net, {})
    if supply is None:
        raise ReportError(f"{log}: no supply voltage found")
    return supply


# die size and the placement of every instance of one master
def read_def(path, master=None):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    units, die, placed = None, None, {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                if master is None:
                    break
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and master in line:
                match = component.match(line)
                if match and match.group(2) == master:
                    placed[match.group(1)] = (float(match.group(3)), float(match.group(4)), match.group(5))
    if units is None or die is None or len(die) != 4:
        raise ReportError(f"{path}: no UNITS or rectangular DIEAREA")
    die = [value / units for value in die]
    placed = {name: (x / units, y / units, orient) for name, (x, y, orient) in placed.items()}
    return die, placed


def place(points, origin, orient, width, height):
    x, y = points[:, 0], points[:, 1]
    if orient == "N":
        moved = (x, y)
    elif orient == "FN":
        moved = (width - x, y)
    elif orient == "FS":
        moved = (x, height - y)
    elif orient == "S":
        moved = (width - x, height - y)
    else:
        raise ReportError(f"orientation {orient} of a partition is not handled")
    return numpy.column_stack((moved[0] + origin[0], moved[1] + origin[1]))


# power that rests on an estimate: macros whose power the limits add to
def estimates(run, limits, name):
    added = limits.get("power", {}).get("macro_mw", {})
    if not added:
        return [], 0.0
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        raise ReportError(f"{table} is missing")
    found = {}
    with open(table) as stream:
        try:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"] in added:
                    found.setdefault(row["cell"], []).append(float(row["total_w"]) * 1e3)
        except (KeyError, ValueError, TypeError) as error:
            raise ReportError(f"{table}: unparsed row ({error})")
    lines = []
    total = 0.0
    for cell, powers in sorted(found.items()):
        model = sum(powers)
        extra = added[cell] * len(powers)
        total += model + extra
        lines.append(f"{name}: {len(powers)} {cell}, {model / len(powers):.2f} mW each from its model "
                     f"and {added[cell]:g} mW each added for the analysis, {model + extra:.2f} mW in all")
    return lines, total


def check_ir_ran(report, run):
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise ReportError(f"{run}: the sign-off run has no finished ir check")


# A run of the other grade draws another power, so both runs must have
# timed clk_core at the grade's period.
def check_period(report, run, period_ns):
    period = report.get("figures", {}).get("period_clk_core_ns", report.get("figures", {}).get("period_ns"))
    if period is None:
        raise ReportError(f"{run}: the sign-off run gives no clk_core period")
    if abs(period - period_ns) > 0.0005:
        raise ReportError(f"{run}: the sign-off run timed clk_core at {period:g} ns, not at the grade's {period_ns:g} ns")


def partition_power(top_report, block):
    for note in top_report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.search(rf"each {re.escape(block)} counts with the ([\d.]+) mW", note)
        if match:
            return float(match.group(1))
    raise ReportError(f"the top's power check does not say what power each {block} was drawn at")


def level_drops(folder, net):
    supply = read_supply(folder, net)
    names, points, volts = read_rail(folder / f"{net}.voltage.csv")
    return supply, names, points, numpy.abs(volts - supply)


def analyse(args):
    top_run, block_run, block = args.top_run, args.block_run, args.block
    top_report = read_json(top_run / "report.json")
    block_report = read_json(block_run / "report.json")
    check_ir_ran(top_report, top_run)
    check_ir_ran(block_report, block_run)
    if args.period_ns is not None:
        check_period(top_report, top_run, args.period_ns)
        check_period(block_report, block_run, args.period_ns)
    top_limits = read_limits(args.top_limits)
    block_limits = read_limits(args.block_limits)

    drawn = partition_power(top_report, block)
    own = block_report.get("figures", {}).get("power_mw")
    if own is None:
        raise ReportError(f"{block_run}/report.json has no power_mw")
    if abs(drawn - own) > 0.05 + 0.005 * own:
        raise ReportError(f"the top's analysis drew {drawn} mW for each {block}, but the partition's run "
                          f"gives {own:.2f} mW: the two runs do not belong together")

    die, instances = read_def(top_run / "layout" / "final.def", block)
    block_die, _ = read_def(block_run / "layout" / "final.def")
    if not instances:
        raise ReportError(f"{top_run}/layout/final.def places no {block}")
    width, height = block_die[2] - block_die[0], block_die[3] - block_die[1]

    estimate_lines, block_estimate = estimates(block_run, block_limits, block)
    top_estimate_lines, top_estimate = estimates(top_run, top_limits, args.top_name)
    reference = args.reference_volts
    limit_volts = args.limit_pct / 100 * reference
    lines = []
    say = lines.append

    say(f"static IR drop of {args.top_name} with its {len(instances)} {block} partitions, "
        f"from the bumps to every cell")
    say(f"runs: {top_run} ({args.top_name}) and {block_run} ({block}), "
        f"power {top_report['figures'].get('power_mw', float('nan')):.1f} mW and {own:.1f} mW each")
    if args.period_ns is not None:
        say(f"grade: clk_core at {args.period_ns * 1e3:g} ps in both runs")
    say(f"limit {args.limit_pct:g}% of {reference:g} V ({limit_volts * 1e3:.2f} mV) at {args.scale:g} times "
        f"the virus power; static drop is linear in the current, so each drop below is the analysed one "
        f"times {args.scale:g}")
    say("a partition's cell drops by the top's drop at that instance's supply pins plus the partition's own "
        "drop from its pins, which its own run finds with the pins held ideal")
    shares = [limits.get("limits", {}).get("ir_drop_pct") for limits in (top_limits, block_limits)]
    if None in shares:
        raise ReportError("a limits file gives no ir_drop_pct")
    say(f"shares at 1.0 times: {args.top_name} {shares[0]:g}%, {block} {shares[1]:g}%")
    say("estimated currents:")
    for line in estimate_lines + top_estimate_lines:
        say(f"  {line}")
    say(f"  {block_estimate:.2f} of the partition's {own:.2f} mW rest on estimates, "
        f"{len(instances) * block_estimate + top_estimate:.1f} mW over the block")
    say("")

    passed = True
    maps = {}
    for net in RAILS:
        top_supply, top_names, top_points, top_drops = level_drops(top_run / "ir", net)
        block_supply, block_names, block_points, block_drops = level_drops(block_run / "ir", net)
        if abs(top_supply - block_supply) > 1e-6:
            raise ReportError(f"{net} is held at {top_supply} V in the top and {block_supply} V in {block}")

        index = {name: position for position, name in enumerate(top_names)}
        pins = {}
        for instance, (x, y, orient) in sorted(instances.items()):
            if instance not in index:
                raise ReportError(f"{top_run}/ir/{net}.voltage.csv has no supply terminal of {instance}")
            position = index[instance]
            low, high = numpy.array([x, y]), numpy.array([x + width, y + height])
            if not ((top_points[position] >= low).all() and (top_points[position] <= high).all()):
                raise ReportError(f"{instance}'s {net} terminal lies outside its placement: "
                                  f"the IR report and the layout are of different runs")
            pins[instance] = top_drops[position]

        own_cells = numpy.array([name not in instances for name in top_names])

        # The top's analysis joins each partition's supply pins in one
        # terminal, so the drop at its pins is a mean over the partition. The
        # top's own cells along the outline show how far it varies there.
        edges = {}
        for instance, (x, y, _) in instances.items():
            near = ((top_points[:, 0] >= x - EDGE_UM) & (top_points[:, 0] <= x + width + EDGE_UM)
                    & (top_points[:, 1] >= y - EDGE_UM) & (top_points[:, 1] <= y + height + EDGE_UM) & own_cells)
            edges[instance] = top_drops[near].max() if near.any() else numpy.nan
        points = [top_points[own_cells]]
        drops = [top_drops[own_cells]]
        labels = [("top", None)]
        for instance, (x, y, orient) in sorted(instances.items()):
            points.append(place(block_points, (x, y), orient, width, height))
            drops.append(pins[instance] + block_drops)
            labels.append(("block", instance))

        worst_part = max(range(len(drops)), key=lambda part: drops[part].max())
        worst_cell = int(numpy.argmax(drops[worst_part]))
        worst = drops[worst_part][worst_cell] * args.scale
        kind, instance = labels[worst_part]
        where = points[worst_part][worst_cell]
        if kind == "top":
            cell = numpy.array(top_names)[own_cells][worst_cell]
        else:
            cell = f"{instance}/{block_names[worst_cell]}"
        cell = cell.replace("\\", "")
        percent = 100 * worst / reference
        top_own = top_drops[own_cells].max()
        block_own = block_drops.max()
        block_cell = block_names[int(numpy.argmax(block_drops))].replace("\\", "")

        say(f"{net} held at {top_supply:g} V")
        say(f"  {args.top_name} own cells, worst {top_own * 1e3:.2f} mV ({100 * top_own / reference:.2f}%)")
        say(f"  {block} own drop, worst {block_own * 1e3:.2f} mV ({100 * block_own / reference:.2f}%) "
            f"at {block_cell}")
        say(f"  {'instance':10} {'pins mV':>8} {'+ own mV':>9} {'at 1.0 %':>9} {f'at {args.scale:g} %':>9} "
            f"{'edge mV':>8} {f'bound at {args.scale:g} %':>15}")
        for instance in sorted(pins):
            total = pins[instance] + block_own
            bound = edges[instance] + block_own
            say(f"  {instance:10} {pins[instance] * 1e3:8.2f} {total * 1e3:9.2f} {100 * total / reference:9.2f} "
                f"{100 * total * args.scale / reference:9.2f} {edges[instance] * 1e3:8.2f} "
                f"{100 * bound * args.scale / reference:15.2f}")
        bound = (max(edges.values()) + block_own) * args.scale
        say(f"  edge is the top's worst own cell within {EDGE_UM:g} um of the instance's outline; with it in place "
            f"of the pins' mean the block would reach {100 * bound / reference:.2f}% (not judged)")
        say(f"  block worst {worst / args.scale * 1e3:.2f} mV at 1.0 times, {worst * 1e3:.2f} mV or {percent:.2f}% "
            f"at {args.scale:g} times, against {args.limit_pct:g}%")
        say(f"  worst at {cell} ({where[0]:.2f}, {where[1]:.2f}) um in {args.top_name}")
        if percent > args.limit_pct:
            say(f"fail {net}: {percent:.2f}% at {args.scale:g} times the virus power is above "
                f"the limit of {args.limit_pct:g}%")
            passed = False
        else:
            say(f"pass {net}: {percent:.2f}% within {args.limit_pct:g}%")
        maps[net] = (numpy.concatenate(points), numpy.concatenate(drops) * args.scale, where)
        say("")

    args.out.mkdir(parents=True, exist_ok=True)
    boxes = [(x, y, width, height) for x, y, _ in instances.values()]
    for net, (points, drops, where) in maps.items():
        picture = args.out / f"{net}.png"
        draw(picture, die, boxes, points, drops, limit_volts, where)
        say(f"map of {net}: {picture}, blue at 0, red at the limit of {limit_volts * 1e3:.2f} mV, magenta "
            f"beyond, grey where no cell is, partitions outlined, a cross at the worst cell")
    say(f"block IR drop {'PASS' if passed else 'FAIL'}")
    return passed, lines


def draw(path, die, boxes, points, drops, top_volts, worst):
    low = numpy.array(die[:2])
    size = numpy.array(die[2:]) - low
    step = max(size) / BINS
    columns, rows = (numpy.ceil(size / step).astype(int) + 1)
    grid = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip(((points[:, 0] - low[0]) / step).astype(int), 0, columns - 1)
    y = numpy.clip(rows - 1 - ((points[:, 1] - low[1]) / step).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[y[order], x[order]] = drops[order]
    picture = ir_map.colours(grid, top_volts).repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)

    def pixel(px, py):
        return (int((px - low[0]) / step * ZOOM), int((rows - (py - low[1]) / step) * ZOOM))

    for bx, by, width, height in boxes:
        left, top = pixel(bx, by + height)
        right, bottom = pixel(bx + width, by)
        picture[top:bottom, [left, right - 1]] = OUTLINE
        picture[[top, bottom - 1], left:right] = OUTLINE
    cx, cy = pixel(*worst)
    arm = 4 * ZOOM
    picture[max(cy - 1, 0):cy + 2, max(cx - arm, 0):cx + arm] = MARK
    picture[max(cy - arm, 0):cy + arm, max(cx - 1, 0):cx + 2] = MARK

    height = picture.shape[0]
    margin = 40
    ramp = numpy.linspace(top_volts * 1.1, 0, height)[:, None].repeat(BAR, axis=1)
    canvas = numpy.full((height + 2 * margin, picture.shape[1] + BAR + 80, 3), 255, dtype=numpy.uint8)
    canvas[margin:margin + height, :picture.shape[1]] = picture
    canvas[margin:margin + height, picture.shape[1] + 10:picture.shape[1] + 10 + BAR] = ir_map.colours(ramp, top_volts)
    right = picture.shape[1] + 14 + BAR
    ir_map.label(canvas, f"{top_volts * 1e3:.1f}", right, margin + int(height * 0.1 / 1.1) - 5)
    ir_map.label(canvas, "0", right, margin + height - 10)
    ir_map.write_png(path, canvas)


# Damaged copies of the two runs: the folders link to the real files, and
# only the file under test is replaced.
def copy_run(run, target):
    for folder in ("ir", "power", "layout"):
        (target / folder).mkdir(parents=True)
        for path in (run / folder).glob("*"):
            (target / folder / path.name).symlink_to(path.resolve())
    (target / "report.json").symlink_to((run / "report.json").resolve())


def replace(path, change):
    source = path.resolve()
    path.unlink()
    with open(source) as reader, open(path, "w") as writer:
        for number, line in enumerate(reader):
            writer.write(change(number, line))


def self_test(args):
    victim = sorted(read_def(args.top_run / "layout" / "final.def", args.block)[1])[-1]
    sink = args.limit_pct / 100 * args.reference_volts / args.scale

    def sunk_pins(number, line):
        words = line.rstrip("\n").split(",")
        if words[0] == victim and words[1] == "VDD":
            words[-1] = f"{float(words[-1]) - sink:.6f}"
        return ",".join(words) + "\n"

    def garbled(number, line):
        if number == 1000:
            words = line.rstrip("\n").split(",")
            words[-1] = "n/a"
            return ",".join(words) + "\n"
        return line

    def other_grade(number, line):
        match = re.match(r'(\s*"period(?:_clk_core)?_ns":\s*)([\d.eE+-]+)(.*)', line, re.DOTALL)
        if match:
            return f"{match.group(1)}{float(match.group(2)) * 1.13:.3f}{match.group(3)}"
        return line

    cases = [
        ("the top's VSS report is missing", "top", "ir/VSS.voltage.csv", None, "is missing"),
        (f"one row of {args.block}'s VDD report is unparsed", "block", "ir/VDD.voltage.csv", garbled, "unparsed"),
        (f"the top's VDD at {victim}'s pins sinks by {sink * 1e3:.2f} mV", "top", "ir/VDD.voltage.csv",
         sunk_pins, f"worst at {victim}/"),
    ]
    if args.period_ns is not None:
        cases.append((f"{args.block}'s run timed clk_core at another period", "block", "report.json",
                      other_grade, "not at the grade's"))
    passed = True
    for title, level, name, change, expected in cases:
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            top, block = scratch / "top", scratch / "block"
            copy_run(args.top_run, top)
            copy_run(args.block_run, block)
            path = (top if level == "top" else block) / name
            if change is None:
                path.unlink()
            else:
                replace(path, change)
            command = [sys.executable, __file__, "--top-run", str(top), "--block-run", str(block),
                       "--top-name", args.top_name, "--block", args.block,
                       "--top-limits", str(args.top_limits), "--block-limits", str(args.block_limits),
                       "--reference-volts", str(args.reference_volts), "--limit-pct", str(args.limit_pct),
                       "--scale", str(args.scale), "--out", str(args.out / "self_test")]
            if args.period_ns is not None:
                command += ["--period-ns", str(args.period_ns)]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            failed = result.returncode != 0 and expected in output and "block IR drop PASS" not in output
            message = [line for line in output.splitlines() if line.startswith("fail")][:1]
            print(f"self-test, {title}: exit {result.returncode}, {message[0] if message else 'no fail line'}")
            if not failed:
                print(f"self-test: the damaged copy should fail with '{expected}'")
                passed = False
    print("self-test PASS: every damaged copy failed as it should" if passed else "self-test FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", type=Path, required=True, help="sign-off run folder of the top")
    parser.add_argument("--block-run", type=Path, required=True, help="sign-off run folder of the partition")
    parser.add_argument("--top-name", default="failover_top")
    parser.add_argument("--block", required=True, help="master name of the partition")
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--block-limits", type=Path, required=True)
    parser.add_argument("--reference-volts", type=float, required=True, help="supply that the limit is counted of")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit at the scaled power")
    parser.add_argument("--scale", type=float, required=True, help="times the analysed virus power")
    parser.add_argument("--period-ns", type=float,
                        help="clk_core period of the grade, at which both runs must have been timed")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="run damaged copies of the reports instead, each of which must fail")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args) else 1
    try:
        passed, lines = analyse(args)
    except (ReportError, OSError) as error:
        print(f"fail: {error}")
        print("block IR drop FAIL: a report is missing or unreadable")
        return 2
    text = "\n".join(lines) + "\n"
    (args.out / "report.txt").write_text(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
