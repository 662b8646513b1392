#!/usr/bin/env python3
"""Share of SLVT cells in each level's final netlist."""
import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# Fill, decap and tap cells carry no logic and are placed where room is
# left, so they are not counted.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(netlist):
    masters = Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    thresholds = Counter()
    others = Counter()
    for master, number in masters.items():
        threshold = STANDARD_CELL.search(master)
        if threshold and not PHYSICAL.match(master):
            thresholds[threshold.group(1)] += number
        else:
            others["physical" if threshold else master] += number
    return thresholds, others


def share(thresholds):
    total = sum(thresholds.values())
    return 100.0 * thresholds["SL"] / total if total else None


def report(name, netlist):
    thresholds, others = count(netlist)
    percent = share(thresholds)
    total = sum(thresholds.values())
    left_out = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
    if percent is None:
        print(f"fail {name}: no standard cell found in {netlist}")
        return thresholds, False
    print(f"{name:22} {thresholds['L']:8} {thresholds['R']:8} {thresholds['SL']:8} {total:8} {percent:8.1f}")
    print(f"{'':22} not counted: {left_out or 'nothing'}")
    return thresholds, percent <= LIMIT_PCT


def damage(netlist, target, swaps):
    # LVT and RVT logic cells turned into their SLVT twins, as many as asked
    swap = re.compile(r"^(\s*)((?!FILLER|DECAP|TAPCELL)[A-Za-z]\w*_ASAP7_75t_)(L|R)(\s)")
    with open(netlist) as source, open(target, "w") as out:
        for line in source:
            if swaps and swap.match(line):
                line = swap.sub(r"\1\2SL\4", line)
                swaps -= 1
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="NAME=NETLIST of each level, or a netlist")
    parser.add_argument("--self-test", action="store_true",
                        help="also count a copy with SLVT just over the limit and expect it to fail")
    arguments = parser.parse_args()

    levels = [entry.split("=", 1) if "=" in entry else [Path(entry).stem, entry] for entry in arguments.netlist]
    print(f"SLVT share of standard cells, fill, decap and tap cells aside; limit {LIMIT_PCT:g}%")
    print(f"{'level':22} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>8}")
    code = 0
    for name, netlist in levels:
        if not Path(netlist).exists():
            print(f"fail {name}: {netlist} does not exist")
            code = 1
            continue
        thresholds, passed = report(name, netlist)
        if not passed:
            print(f"fail {name}: SLVT share above {LIMIT_PCT:g}%")
            code = 1

    if arguments.self_test and not code:
        name, netlist = levels[0]
        with tempfile.TemporaryDirectory() as scratch:
            damaged = Path(scratch) / "damaged.v"
            thresholds, _ = count(netlist)
            swaps = int(sum(thresholds.values()) * (LIMIT_PCT + 1) / 100) - thresholds["SL"] + 1
            damage(netlist, damaged, swaps)
            print(f"self-test: {name} with {swaps} more cells swapped to SLVT")
            thresholds, passed = report(f"{name} damaged", damaged)
        if passed:
            print("self-test: the damaged copy passed, but it should fail")
            code = 1
        else:
            print("self-test: the damaged copy failed as it should")
    return code


if __name__ == "__main__":
    sys.exit(main())
