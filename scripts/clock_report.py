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


def judge(run, folder, offset_ps, quiet=False):
    top, blocks = run["top"], run["blocks"]
    lines = [f"{'corner':6} {'clock':10} {'registers':16} {'count':>7} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"]
    offsets = {}
    faults = []
    for corner in run["corners"]:
        path = Path(folder) / corner / "clock_arrivals.tsv"
        if not path.exists():
            faults.append(f"fail {corner}: {path} is missing; run the flat timing first")
            continue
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
        if offsets:
            print(f"mean arrival at each partition's edge registers less the mean at the top's registers across the edge (ps)")
            print(f"{'clock':10} {'partition':10}" + "".join(f"{corner:>8}" for corner in run["corners"]))
            for (clock, block), values in offsets.items():
                print(f"{clock:10} {block:10}" + "".join(f"{values.get(corner, float('nan')):8.1f}" for corner in run["corners"]))
    if faults:
        print("\n".join(faults))
    return not faults


def cut_clocks(netlist, target, count):
    # the clock pins of the first few registers left open
    cut = 0
    with open(netlist) as source, open(target, "w") as out:
        for line in source:
            if cut < count and ".CLK(" in line:
                line = re.sub(r"\.CLK\([^)]*\)", ".CLK()", line)
                cut += 1
            out.write(line)
    return cut


def self_test(run, folder, offset_ps):
    corner = run["corners"][0]
    owner = run["block"] if run["blocks"] else run["top"]
    sources = run["sources"]
    with tempfile.TemporaryDirectory() as scratch:
        damaged = Path(scratch) / "damaged.v"
        cut = cut_clocks(sources[owner]["netlist"], damaged, CUT_CLOCKS)
        netlists = [str(damaged) if name == owner else source["netlist"] for name, source in sources.items()
                    if name != run["top"]]
        netlists.append(str(damaged) if owner == run["top"] else sources[run["top"]]["netlist"])
        print(f"self-test: {cut} clock pins of {owner} left open, timed at {corner}")
        figures, seconds = flat_timing.session(run, corner, Path(folder) / "clock_self_test" / corner,
                                              netlists=netlists)
    if figures is None:
        print("self-test: the damaged session did not finish")
        return False
    if judge({**run, "corners": [corner]}, Path(folder) / "clock_self_test", offset_ps, quiet=True):
        print("self-test: the damaged copy passed, but it should fail")
        return False
    print("self-test: the damaged copy failed as it should")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of flat_timing.py")
    parser.add_argument("--offset-ps", type=float, required=True,
                        help="largest difference of the mean arrival at a partition's edge registers "
                             "from that at the top's registers across the edge")
    parser.add_argument("--self-test", action="store_true",
                        help="also time a copy with some clock pins left open and expect it to fail")
    arguments = parser.parse_args()

    run_file = arguments.folder / "run.json"
    if not run_file.exists():
        print(f"fail: {run_file} is missing; run the flat timing first")
        return 1
    run = json.loads(run_file.read_text())
    code = 0 if judge(run, arguments.folder, arguments.offset_ps) else 1
    if arguments.self_test and not self_test(run, arguments.folder, arguments.offset_ps):
        code = 1
    return code


if __name__ == "__main__":
    sys.exit(main())
