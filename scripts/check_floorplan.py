#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from spare_list import SpareListError, read_spare_flops

SCRIPT = Path(__file__).with_suffix(".tcl")


def run(level, layout, damage, block_lefs, spares):
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DEF=str(layout), CHECK_DAMAGE="1" if damage else "0")
    if block_lefs:
        environment["BLOCK_LEFS"] = " ".join(block_lefs)
    with tempfile.TemporaryDirectory() as folder:
        if spares is not None:
            spare_file = Path(folder) / "spare_flops.txt"
            spare_file.write_text("".join(f"{name} {master}\n" for name, master in spares.items()))
            environment["CHECK_SPARES"] = str(spare_file)
        result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=environment, cwd=folder,
                                capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("pass ", "fail ", "checks failed"))]
    return result.returncode, lines, result.stdout + result.stderr


def left_out(spares):
    # the first spare of each master, so that every kind of flip-flop is tried
    chosen = {}
    for name, master in spares.items():
        chosen.setdefault(master, name)
    return sorted(chosen.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["pipe", "top"])
    parser.add_argument("layout", type=Path, help="DEF of the placed level")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--spares", type=Path,
                        help="spare list of the level, whose flip-flops are taken out of the scan check by name")
    parser.add_argument("--self-test", action="store_true",
                        help="also damage a copy of the layout and expect every damaged check to fail")
    arguments = parser.parse_args()

    spares = None
    if arguments.spares:
        try:
            spares = read_spare_flops(arguments.spares)
        except SpareListError as error:
            print(f"fail spares: {error}")
            return 1
        print(f"spares: {arguments.spares} lists {len(spares)} spare flip-flops")

    code, lines, log = run(arguments.level, arguments.layout.resolve(), False, arguments.block_lef, spares)
    print("\n".join(lines) if lines else log)
    if code or not lines:
        return 1
    if arguments.self_test:
        code, lines, log = run(arguments.level, arguments.layout.resolve(), True, arguments.block_lef, spares)
        failed = {line.split(":")[0].split()[1] for line in lines if line.startswith("fail ")}
        expected = {"macro_row" if arguments.level == "pipe" else "partition_columns", "pin_sides", "keep_outs",
                    "scan_chains", "routing_layers", "supply_pins", "die"}
        print("self-test on a damaged copy:")
        print("\n".join(lines) if lines else log)
        if arguments.level == "pipe":
            expected.add("utilization")
        if code == 0 or not expected <= failed:
            print(f"self-test: the damaged copy should fail {', '.join(sorted(expected - failed)) or 'as a whole'}")
            return 1
        print("self-test: the damaged copy failed as it should")

        # A spare flip-flop that the list leaves out must fail the scan check
        # like any other register off its chain.
        if spares:
            unlisted = left_out(spares)
            kept = {name: master for name, master in spares.items() if name not in unlisted}
            code, lines, log = run(arguments.level, arguments.layout.resolve(), False, arguments.block_lef, kept)
            scan = next((line for line in lines if line.startswith(("pass scan_chains", "fail scan_chains"))), "")
            print(f"self-test with {', '.join(unlisted)} left out of the spare list:")
            print(scan or log)
            missed = [name for name in unlisted if not re.search(rf"\(first {re.escape(name)}\)", scan)]
            if not scan.startswith("fail ") or missed:
                print(f"self-test: the scan check should fail on {', '.join(missed or unlisted)}")
                return 1
            print("self-test: the unlisted spare flip-flops failed the scan check as they should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
