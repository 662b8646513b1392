#!/usr/bin/env python3
"""Compares the bench programs of the patched model with those of tests/cases.

The patched bench runs the programs of tests/cases and leaves STATUS bit 5 to
its reference model, so the patched model may differ from them only there: in
bit 5 of the data that a STATUS read expects.
"""
import argparse
import pathlib
import shutil
import sys
import tempfile

NAMES = ("model_table_program.hex", "model_table_stream.hex", "model_events_program.hex",
         "model_events_stream.hex")
STATUS_READ = "// read 008"
# program word: data in bits 107:76
SEEN_BIT = 76 + 5


def compare(released, patched):
    """Returns (faults, number of STATUS reads that differ in bit 5 alone)."""
    faults = []
    seen = 0
    for name in NAMES:
        old = (released / name).read_text().splitlines()
        new = (patched / name).read_text().splitlines()
        if len(old) != len(new):
            faults.append(f"{name}: {len(new)} lines, tests/cases has {len(old)}")
            continue
        for number, (before, after) in enumerate(zip(old, new), 1):
            if before == after:
                continue
            if before.endswith(STATUS_READ) and after.endswith(STATUS_READ):
                difference = int(before.split()[0], 16) ^ int(after.split()[0], 16)
                if difference == 1 << SEEN_BIT:
                    seen += 1
                    continue
            faults.append(f"{name} line {number}: {after}, tests/cases has {before}")
    return faults, seen


def self_test(released, patched):
    """Each change outside STATUS bit 5 must be found."""
    def flipped(line, bit):
        word, comment = line.split(" ", 1)
        return f"{int(word, 16) ^ 1 << bit:0{len(word)}x} {comment}"

    program = "model_table_program.hex"
    lines = (patched / program).read_text().splitlines()
    status = next(number for number, line in enumerate(lines) if line.endswith(STATUS_READ))
    other = next(number for number, line in enumerate(lines) if line.startswith("02") and not line.endswith(STATUS_READ))
    changes = {"STATUS bit 4": (status, SEEN_BIT - 1), "another read's bit 5": (other, SEEN_BIT)}
    failures = 0
    for label, (number, bit) in changes.items():
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder)
            for name in NAMES:
                shutil.copy(patched / name, copy / name)
            changed = list(lines)
            changed[number] = flipped(changed[number], bit)
            (copy / program).write_text("\n".join(changed) + "\n")
            faults, _ = compare(released, copy)
        print(f"self-test, {label} changed: {'found' if faults else 'MISSED'}")
        failures += not faults
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", type=pathlib.Path, help="tests/cases")
    parser.add_argument("patched", type=pathlib.Path, help="the patched model's programs")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.released, args.patched) else 1)
    faults, seen = compare(args.released, args.patched)
    for fault in faults:
        print(f"cases_check: {fault}")
    if faults:
        sys.exit(1)
    print(f"tests/cases matches the patched model but for {seen} STATUS reads that expect uncorrectable_seen")


if __name__ == "__main__":
    main()
