#!/usr/bin/env python3
"""Hold the sign-off runs of each grade to the files handed off, and list every hand-off file with its hash."""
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


def parse_run(entry):
    # GRADE:LEVEL=FOLDER
    label, folder = entry.split("=", 1)
    grade, name = label.split(":", 1)
    return grade, name, Path(folder)


def check_run(grade, name, folder, period_ns=None):
    label = f"{name} in grade {grade}"
    report_path = folder / "report.json"
    if not report_path.is_file():
        return None, [f"{label}: {report_path} is missing; the level has no sign-off run"], []
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
    except (json.JSONDecodeError, KeyError) as error:
        return None, [f"{label}: {report_path} is unreadable ({error})"], []
    faults, notes = [], []
    for path, recorded in sorted(inputs.items()):
        current = digest(path) if Path(path).is_file() else "missing"
        if current == recorded:
            continue
        if path.startswith(BINDING):
            faults.append(f"{label}: the sign-off run read another {path} than the one handed off")
        else:
            notes.append(f"{label}: {path} has changed since the sign-off run")
    if period_ns is not None:
        figures = report.get("figures", {})
        period = figures.get("period_clk_core_ns", figures.get("period_ns"))
        if period is None or abs(period - period_ns) > 0.0005:
            timed = "no period" if period is None else f"{period:.4g} ns"
            faults.append(f"{label}: the sign-off run timed clk_core at {timed}, not at the grade's {period_ns:g} ns")
    return report, faults, notes


def check_contents(handoff, grade, name, folder, report):
    """The run's record and the constraints that it read, as the hand-off holds them."""
    faults = []
    level = handoff / name
    copy = level / "reports" / grade / "signoff.json"
    if not copy.is_file():
        faults.append(f"{name} in grade {grade}: {copy} is missing")
    elif digest(copy) != digest(folder / "report.json"):
        faults.append(f"{name} in grade {grade}: {copy} is not the record of {folder}")
    for path, recorded in sorted(report["inputs"].items()):
        if not (path.startswith("constraints/") and path.endswith(".sdc")):
            continue
        handed = level / "sdc" / Path(path).name
        if not handed.is_file():
            faults.append(f"{name} in grade {grade}: the run read {path}, which {level / 'sdc'} lacks")
        elif digest(handed) != recorded:
            faults.append(f"{name} in grade {grade}: {handed} is not the {path} that the run read")
    return faults


def self_test(runs, periods):
    passed = True

    def expect(faults, title, needle):
        nonlocal passed
        found = [fault for fault in faults if needle in fault]
        if found:
            print(f"self-test: {title} fails, as it should ({found[0]})")
        else:
            print(f"self-test: {title} gave no fault with '{needle}', but it should")
            passed = False

    for grade, name, folder in runs:
        report = json.loads((folder / "report.json").read_text())
        binding = sorted(path for path in report["inputs"] if path.startswith(BINDING))
        if not binding:
            print(f"self-test: {name} in grade {grade} records no layout or constraint input")
            passed = False
            continue
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            changed = json.loads(json.dumps(report))
            changed["inputs"][binding[0]] = "0" * 64
            (scratch / "report.json").write_text(json.dumps(changed))
            _, faults, _ = check_run(grade, name, scratch)
            expect(faults, f"a record of {name} in grade {grade} with another {binding[0]}",
                   f"another {binding[0]} than")

            if grade in periods:
                other = json.loads(json.dumps(report))
                other.setdefault("figures", {})["period_clk_core_ns"] = periods[grade] * 1.13
                other["figures"]["period_ns"] = periods[grade] * 1.13
                (scratch / "report.json").write_text(json.dumps(other))
                _, faults, _ = check_run(grade, name, scratch, periods[grade])
                expect(faults, f"a record of {name} at another period than grade {grade}'s", "not at the grade's")

            # a hand-off whose copy of the record is another run's and whose
            # constraints are missing
            handoff = scratch / "handoff"
            (handoff / name / "reports" / grade).mkdir(parents=True)
            (handoff / name / "reports" / grade / "signoff.json").write_text(json.dumps(changed))
            faults = check_contents(handoff, grade, name, folder, report)
            expect(faults, f"a hand-off of {name} in grade {grade} with another record", "is not the record of")
            expect(faults, f"a hand-off of {name} in grade {grade} without its constraints", "lacks")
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
    parser.add_argument("--run", action="append", default=[], metavar="GRADE:LEVEL=FOLDER",
                        help="sign-off run of a level in a grade")
    parser.add_argument("--grade", action="append", default=[], metavar="GRADE=PERIOD_NS",
                        help="clk_core period at which every run of the grade must have been timed")
    parser.add_argument("--expect", action="append", default=[],
                        help="file of the hand-off, relative to it, that must exist")
    parser.add_argument("--check", action="store_true", help="hold the runs to the files and write nothing")
    parser.add_argument("--self-test", action="store_true",
                        help="also hold each run to damaged copies of its record, each of which must fail")
    parser.add_argument("--skip", action="append", default=[],
                        help="folder of the hand-off that another manifest covers, left out of this one")
    args = parser.parse_args()

    runs = [parse_run(entry) for entry in args.run]
    periods = {grade: float(period) for grade, period in (entry.split("=", 1) for entry in args.grade)}
    if args.self_test and not self_test(runs, periods):
        return 1

    lines = [f"hand-off of commit {commit()}", ""]
    failed = []
    for grade, name, folder in runs:
        report, faults, notes = check_run(grade, name, folder, periods.get(grade))
        if report is not None and not args.check:
            faults += check_contents(args.handoff, grade, name, folder, report)
        failed += faults
        if report is not None:
            figures = report.get("figures", {})
            lines.append(f"{name} in grade {grade}: sign-off {report.get('version', '?')} in {folder}, "
                         f"verdict {report.get('verdict')}, "
                         f"clk_core {figures.get('period_clk_core_ns', float('nan')) * 1e3:.0f} ps, "
                         f"setup {figures.get('setup_slack_ns', float('nan')) * 1e3:.1f} ps, "
                         f"hold {figures.get('hold_slack_ns', float('nan')) * 1e3:.1f} ps, "
                         f"power {figures.get('power_mw', float('nan')):.1f} mW, "
                         f"IR {figures.get('ir_drop_pct', float('nan')):.2f}%")
        lines += [f"  note: {note}" for note in notes]
    if not args.check:
        failed += [f"{args.handoff / name} is missing" for name in args.expect if not (args.handoff / name).is_file()]
    for fault in failed:
        print(f"fail {fault}")
    if failed:
        print("hand-off FAIL: rerun the sign-off of each level on the layout that is handed off, "
              "and write the hand-off again")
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
