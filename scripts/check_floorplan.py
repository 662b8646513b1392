#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")


def run(level, layout, damage, block_lefs):
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DEF=str(layout), CHECK_DAMAGE="1" if damage else "0")
    if block_lefs:
        environment["BLOCK_LEFS"] = " ".join(block_lefs)
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=environment, cwd=folder,
                                capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("pass ", "fail ", "checks failed"))]
    return result.returncode, lines, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["pipe", "top"])
    parser.add_argument("layout", type=Path, help="DEF of the placed level")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--self-test", action="store_true",
                        help="also damage a copy of the layout and expect every damaged check to fail")
    arguments = parser.parse_args()

    code, lines, log = run(arguments.level, arguments.layout.resolve(), False, arguments.block_lef)
    print("\n".join(lines) if lines else log)
    if code or not lines:
        return 1
    if arguments.self_test:
        code, lines, log = run(arguments.level, arguments.layout.resolve(), True, arguments.block_lef)
        failed = {line.split(":")[0].split()[1] for line in lines if line.startswith("fail ")}
        expected = {"macro_row" if arguments.level == "pipe" else "partition_columns", "pin_sides", "keep_outs",
                    "scan_chains", "routing_layers", "supply_pins"}
        print("self-test on a damaged copy:")
        print("\n".join(lines) if lines else log)
        if code == 0 or not expected <= failed:
            print(f"self-test: the damaged copy should fail {', '.join(sorted(expected - failed)) or 'as a whole'}")
            return 1
        print("self-test: the damaged copy failed as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
