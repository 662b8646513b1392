#!/usr/bin/env python3
"""Lists the registers whose next state an RTL change altered.

Reads the equivalence report of release 1.1's synthesized top against the
patched RTL's, compared with registers paired by name or behaviour. The
points that differ and the registers without a partner are the registers
that the change touched. A report that compared nothing fails.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--expect", action="append", default=[],
                        help="a register that the change must touch; any other fails")
    args = parser.parse_args()
    report = json.load(open(args.report))
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis", {})
    if not comparison.get("compare_points_compared"):
        sys.exit(f"eco_register_diff: nothing was compared ({report.get('verdict')}: {report.get('why')})")
    changed = set()
    for point in diagnosis.get("failing", []):
        changed.add(point["candidate"].split(":")[0])
    for register in diagnosis.get("unmatched", []):
        changed.add(f"{register['register']} (new, in the {register['design']})")
    undecided = diagnosis.get("undecided", 0)
    print(f"compared {comparison['compare_points_compared']} points, verdict {report.get('verdict')}")
    for name in sorted(changed):
        print(f"changed: {name}")
    if undecided:
        sys.exit(f"eco_register_diff: {undecided} points undecided")
    if args.expect:
        names = {name.split(" ")[0] for name in changed}
        if names != set(args.expect):
            sys.exit(f"eco_register_diff: expected {sorted(args.expect)}, found {sorted(names)}")


if __name__ == "__main__":
    main()
