#!/usr/bin/env python3
"""Hold the sign-off runs to the files handed off, and list every hand-off file with its hash."""
import argparse
import hashlib
import json
import subprocess
import sys
import tempfile
from pathlib import Path

# inputs that make the handed-off views and constraints; a run that read
# other versions of them does not describe this hand-off
BINDING = ("build/", "constraints/")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_run(name, folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        return None, [f"{name}: {report_path} is missing; the level has no sign-off run"], []
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
    except (json.JSONDecodeError, KeyError) as error:
        return None, [f"{name}: {report_path} is unreadable ({error})"], []
    faults, notes = [], []
    for path, recorded in sorted(inputs.items()):
        current = digest(path) if Path(path).is_file() else "missing"
        if current == recorded:
            continue
        if path.startswith(BINDING):
            faults.append(f"{name}: the sign-off run read another {path} than the one handed off")
        else:
            notes.append(f"{name}: {path} has changed since the sign-off run")
    return report, faults, notes


def self_test(runs):
    passed = True
    for entry in runs:
        name, folder = entry.split("=", 1)
        report = json.loads((Path(folder) / "report.json").read_text())
        binding = sorted(path for path in report["inputs"] if path.startswith(BINDING))
        if not binding:
            print(f"self-test: {name} records no layout or constraint input")
            passed = False
            continue
        report["inputs"][binding[0]] = "0" * 64
        with tempfile.TemporaryDirectory() as scratch:
            (Path(scratch) / "report.json").write_text(json.dumps(report))
            _, faults, _ = check_run(name, Path(scratch))
        if faults:
            print(f"self-test: a record of {name} with another {binding[0]} fails, as it should")
        else:
            print(f"self-test: a record of {name} with another {binding[0]} passed, but it should fail")
            passed = False
    return passed


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{head}, with uncommitted changes" if dirty else head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--run", action="append", default=[], help="NAME=FOLDER of a level's sign-off run")
    parser.add_argument("--check", action="store_true", help="hold the runs to the files and write nothing")
    parser.add_argument("--self-test", action="store_true",
                        help="also hold each run to a copy of its record with one input changed, which must fail")
    parser.add_argument("--skip", action="append", default=[],
                        help="folder of the hand-off that another manifest covers, left out of this one")
    args = parser.parse_args()

    if args.self_test and not self_test(args.run):
        return 1

    lines = [f"hand-off of commit {commit()}", ""]
    failed = []
    for entry in args.run:
        name, folder = entry.split("=", 1)
        report, faults, notes = check_run(name, Path(folder))
        failed += faults
        if report is not None:
            figures = report.get("figures", {})
            lines.append(f"{name}: sign-off {report.get('version', '?')} in {folder}, verdict {report.get('verdict')}, "
                         f"setup {figures.get('setup_slack_ns', float('nan')) * 1e3:.1f} ps, "
                         f"hold {figures.get('hold_slack_ns', float('nan')) * 1e3:.1f} ps, "
                         f"power {figures.get('power_mw', float('nan')):.1f} mW, "
                         f"IR {figures.get('ir_drop_pct', float('nan')):.2f}%")
        lines += [f"  note: {note}" for note in notes]
    for fault in failed:
        print(f"fail {fault}")
    if failed:
        print("hand-off FAIL: rerun the sign-off of each level on the layout that is handed off")
        return 1

    if args.check:
        print("\n".join(lines[2:]))
        print("hand-off runs PASS: each sign-off run read the layouts and constraints that are handed off")
        return 0

    files = [f"{'bytes':>12}  {'sha256':64}  file"]
    for path in sorted(args.handoff.rglob("*")):
        if path.relative_to(args.handoff).parts[0] in args.skip:
            continue
        if path.is_file() and path.name != "MANIFEST.txt":
            files.append(f"{path.stat().st_size:12}  {digest(path)}  {path.relative_to(args.handoff)}")
    (args.handoff / "MANIFEST.txt").write_text("\n".join(lines + [""] + files) + "\n")
    print("\n".join(lines))
    print(f"hand-off PASS: {args.handoff}/MANIFEST.txt lists {len(files) - 1} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
