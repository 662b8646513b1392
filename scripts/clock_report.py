#!/usr/bin/env python3
"""Clock insertion delay and skew over the registers of both levels, from the flat timing sessions."""
import argparse
import csv
import json
import re
import sys
import tempfile
from pathlib import Path

import flat_timing

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CUT_CLOCKS = 20


def read_arrivals(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def groups(rows, top, blocks):
    # {(clock, group): [arrival in ps]}, each arrival midway between early and
    # late; a group "edge NAME" or "at NAME" holds the registers on the paths
    # across partition NAME's edge, inside it or in the top
    found = {}
    unclocked = []
    for row in rows:
        if row["clock"] == "-":
            unclocked.append(row["pin"])
            continue
        owner = next((block for block in blocks if row["pin"].startswith(block + "/")), top)
        arrival = (float(row["early"]) + float(row["late"])) / 2
        names = []
        if STANDARD_CELL.search(row["cell"]):
            names += [owner, "all registers"]
            if row["port"] != "-":
                names.append("port registers")
            for block in row.get("across", "-").split(","):
                if block in blocks:
                    names.append(f"edge {block}" if block == owner else f"at {block}")
        else:
            names.append("SRAMs" if owner == top else "partition SRAMs")
        for clock in row["clock"].split(","):
            for name in names:
                found.setdefault((clock, name), []).append(arrival)
    return found, unclocked


def mean(values):
    return sum(values) / len(values)


def table(corner, found, top, blocks):
    order = [top, *blocks, "all registers", "port registers", "partition SRAMs", "SRAMs"]
    lines = []
    for clock in sorted({clock for clock, _ in found}):
        for name in order:
            values = found.get((clock, name))
            if values:
                lines.append(f"{corner:6} {clock:10} {name:16} {len(values):7} {min(values):8.1f} "
                             f"{mean(values):8.1f} {max(values):8.1f} {max(values) - min(values):8.1f}")
    return lines


def spare_lists_changed(run):
    changed = []
    for name, record in run.get("spares", {}).items():
        try:
            same = flat_timing.content_hash(record["file"]) == record["sha256"]
        except OSError:
            same = False
        if not same:
            changed.append(f"the spare list {record['file']} of {name} changed after the flat timing; run it again")
    return changed


def judge(run, folder, offset_ps, quiet=False, grade=""):
    top, blocks = run["top"], run["blocks"]
    lines = [f"{'corner':6} {'clock':10} {'registers':16} {'count':>7} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"]
    offsets = {}
    faults = [f"fail: {change}" for change in spare_lists_changed(run)]
    spares = {}
    for corner in run["corners"]:
        path = Path(folder) / corner / "clock_arrivals.tsv"
        if not path.exists():
            faults.append(f"fail {corner}: {path} is missing; run the flat timing first")
            continue
        if run.get("spares"):
            spare_path = Path(folder) / corner / "spare_arrivals.tsv"
            if not spare_path.exists():
                faults.append(f"fail {corner}: {spare_path} is missing; run the flat timing first")
                continue
            spares[corner] = len(read_arrivals(spare_path))
        found, unclocked = groups(read_arrivals(path), top, blocks)
        lines += table(corner, found, top, blocks)
        if unclocked:
            faults.append(f"fail {corner}: {len(unclocked)} registers get no clock, such as {', '.join(unclocked[:3])}")
        for clock, name in sorted(found):
            if not name.startswith("edge ") or (clock, "at " + name[5:]) not in found:
                continue
            block = name[5:]
            offset = mean(found[(clock, name)]) - mean(found[(clock, "at " + block)])
            offsets.setdefault((clock, block), {})[corner] = offset
        beyond = [(clock, block, values[corner]) for (clock, block), values in offsets.items()
                  if corner in values and abs(values[corner]) > offset_ps]
        if beyond:
            faults.append(f"fail {corner}: edge registers clocked beyond {offset_ps:g} ps from the top's across the edge: "
                          + ", ".join(f"{block} {offset:+.1f} ps on {clock}" for clock, block, offset in beyond))
    if not quiet:
        print(f"clock arrival at the registers of {top}, in ps, midway between early and late")
        print("\n".join(lines))
        for corner, count in spares.items():
            print(f"{corner}: {count} spare flip-flops taken out by the spare lists ({flat_timing.spare_counts(run)})")
        if offsets:
            print(f"mean arrival at each partition's edge registers less the mean at the top's registers across the edge (ps)")
            print(f"{'clock':10} {'partition':10}" + "".join(f"{corner:>8}" for corner in run["corners"]))
            for (clock, block), values in offsets.items():
                print(f"{clock:10} {block:10}" + "".join(f"{values.get(corner, float('nan')):8.1f}" for corner in run["corners"]))
            offset, block, clock, corner = max((abs(offset), block, clock, corner)
                                               for (clock, block), values in offsets.items()
                                               for corner, offset in values.items())
            print(f"{grade}largest offset {offset:.1f} ps ({block} on {clock} at {corner}), "
                  f"a margin of {offset_ps - offset:.1f} ps to the {offset_ps:g} ps that the port budgets leave")
    if faults:
        print("\n".join(faults))
    return not faults


def cut_clocks(netlist, target, count, spares):
    # the clock pins of the first few registers left open, spares aside
    cut = []
    instance = ""
    with open(netlist) as source, open(target, "w") as out:
        for line in source:
            if match := INSTANCE.match(line):
                instance = match.group(1).lstrip("\\")
            if len(cut) < count and ".CLK(" in line and instance not in spares:
                line = re.sub(r"\.CLK\([^)]*\)", ".CLK()", line)
                cut.append(instance)
            out.write(line)
    return cut


def self_test(run, folder, offset_ps):
    corner = run["corners"][0]
    owner = run["block"] if run["blocks"] else run["top"]
    sources = run["sources"]
    prefixes = [f"{block}/" for block in run["blocks"]] if owner != run["top"] else [""]

    # One spare flip-flop is also left off the lists, and must then fail
    # like the registers whose clocks were cut.
    spare_flops = dict(run.get("spare_flops", {}))
    unlisted = min(spare_flops, default=None)
    spare_flops.pop(unlisted, None)
    owner_spares = run.get("spares", {}).get(owner, {}).get("flops", {})
    with tempfile.TemporaryDirectory() as scratch:
        damaged = Path(scratch) / "damaged.v"
        cut = cut_clocks(sources[owner]["netlist"], damaged, CUT_CLOCKS, owner_spares)
        netlists = [str(damaged) if name == owner else source["netlist"] for name, source in sources.items()
                    if name != run["top"]]
        netlists.append(str(damaged) if owner == run["top"] else sources[run["top"]]["netlist"])
        print(f"self-test: {len(cut)} clock pins of {owner} left open"
              + (f" and {unlisted} left off the spare lists" if unlisted else "") + f", timed at {corner}")
        figures, seconds = flat_timing.session(run, corner, Path(folder) / "clock_self_test" / corner,
                                              netlists=netlists, spare_flops=spare_flops)
    if figures is None:
        print("self-test: the damaged session did not finish")
        return False
    damaged_run = {**run, "corners": [corner], "spares": {}}
    if judge(damaged_run, Path(folder) / "clock_self_test", offset_ps, quiet=True):
        print("self-test: the damaged copy passed, but it should fail")
        return False
    rows = read_arrivals(Path(folder) / "clock_self_test" / corner / "clock_arrivals.tsv")
    _, unclocked = groups(rows, run["top"], run["blocks"])
    unclocked = {pin.rsplit("/", 1)[0] for pin in unclocked}
    if not {prefix + name for prefix in prefixes for name in cut} & unclocked:
        print("self-test: no register whose clock pin was cut is without a clock")
        return False
    if unlisted and unlisted not in unclocked:
        print(f"self-test: {unlisted}, left off the spare lists, is not among the registers without a clock")
        return False
    print("self-test: the damaged copy failed as it should"
          + (f", with {unlisted} among the registers without a clock" if unlisted else ""))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of flat_timing.py")
    parser.add_argument("--offset-ps", type=float, required=True,
                        help="largest difference of the mean arrival at a partition's edge registers "
                             "from that at the top's registers across the edge")
    parser.add_argument("--grade", help="speed grade whose constraints the flat timing read, named in the margin")
    parser.add_argument("--self-test", action="store_true",
                        help="also time a copy with some clock pins left open and expect it to fail")
    arguments = parser.parse_args()

    run_file = arguments.folder / "run.json"
    if not run_file.exists():
        print(f"fail: {run_file} is missing; run the flat timing first")
        return 1
    run = json.loads(run_file.read_text())
    grade = f"grade {arguments.grade}: " if arguments.grade else ""
    if grade:
        print(f"{grade}{run['top']} timed with {run['sdc']}")
    code = 0 if judge(run, arguments.folder, arguments.offset_ps, grade=grade) else 1
    if arguments.self_test and not self_test(run, arguments.folder, arguments.offset_ps):
        code = 1
    return code


if __name__ == "__main__":
    sys.exit(main())
