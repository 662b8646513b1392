#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tempfile
from pathlib import Path

# Classes of each level, first match wins. Each rule names the class and
# regular expressions on the startpoint and the endpoint.
CLASSES = {
    "failover_pipe": [
        ("port to register", r"^[a-z_]+(\[\d+\])?$", r"/D$|/SE$|/SI$"),
        ("register to port", r"/(Q|QN)$|/CLK$", r"^[a-z_]+(\[\d+\])?$"),
        ("SRAM read", r"u_sram\.u_macro/", r""),
        ("SRAM write", r"", r"u_sram\.u_macro/"),
        ("table and ECC decode", r"u_table\.", r""),
        ("liveness", r"u_liveness\.", r""),
        ("maintenance buffer", r"u_maint", r""),
        ("pipe control", r"", r""),
    ],
    "failover_top": [
        ("reset to ready gates", r"^rst_core_n$", r""),
        ("lookup and event inputs", r"^(lookup_|event_)", r""),
        ("lookup, result and event outputs", r"", r"^(lookup_ready|result_|event_ready)"),
        ("into a partition", r"", r"^u_pipe\d*(\[\d+\]|_\d+)?\.|^u_pipe.*/"),
        ("out of a partition", r"^u_pipe\d*(\[\d+\]|_\d+)?\.|^u_pipe.*/", r""),
        ("walker", r"u_walker", r""),
        ("into the walker", r"", r"u_walker"),
        ("spine", r"u_spine|spine_row", r""),
        ("into the spine", r"", r"u_spine|spine_row"),
        ("south strip", r"", r"u_south"),
        ("west and east strips", r"", r"u_west|u_east"),
        ("north block", r"", r"u_north"),
        ("top, other", r"", r""),
    ],
}

HEADER = ["slack_ps", "startpoint", "endpoint", "start_clock", "end_clock"]


def read(path):
    rows = []
    with open(path, newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, wanted {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields, wanted {len(HEADER)}")
            try:
                slack = float(row[0])
            except ValueError:
                raise ValueError(f"{path}:{number}: slack {row[0]!r} is not a number")
            if slack > 0:
                raise ValueError(f"{path}:{number}: slack {slack} is not failing")
            rows.append((slack, row[1], row[2]))
    return rows


def classify(level, rows):
    table = {}
    for slack, start, end in rows:
        for name, start_rule, end_rule in CLASSES[level]:
            if re.search(start_rule, start) and re.search(end_rule, end):
                entry = table.setdefault(name, {"count": 0, "worst": 0.0, "start": start, "end": end})
                entry["count"] += 1
                if slack < entry["worst"]:
                    entry.update(worst=slack, start=start, end=end)
                break
    return table


def show(level, rows, table):
    print(f"{level}: {len(rows)} failing setup endpoints")
    if not rows:
        return
    print(f"{'class':36} {'count':>6} {'worst ps':>9}  worst path")
    order = [name for name, _, _ in CLASSES[level]]
    for name in order:
        if name in table:
            entry = table[name]
            print(f"{name:36} {entry['count']:6} {entry['worst']:9.1f}  {entry['start']} -> {entry['end']}")


def self_test(level):
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "bad.csv"
        bad.write_text(",".join(HEADER) + "\n-3.0,a/QN,b/D,clk_core\n")
        try:
            read(bad)
        except ValueError as error:
            print(f"self-test: a short line is refused ({error.args[0].split(': ', 1)[1]})")
        else:
            print("self-test: a short line was read")
            return False
        bad.write_text(",".join(HEADER) + "\n3.0,a/QN,b/D,clk_core,clk_core\n")
        try:
            read(bad)
        except ValueError:
            print("self-test: a passing endpoint is refused")
        else:
            print("self-test: a passing endpoint was read")
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="failing setup endpoints by class")
    parser.add_argument("endpoints", type=Path)
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test and not self_test(arguments.level):
        return 1
    try:
        rows = read(arguments.endpoints)
    except (OSError, ValueError) as error:
        print(f"fail: {error}")
        return 1
    show(arguments.level, rows, classify(arguments.level, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
