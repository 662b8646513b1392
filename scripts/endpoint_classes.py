#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tempfile
from pathlib import Path

# Classes of each level, first match wins. Each rule names the class and
# regular expressions on the startpoint and the endpoint. A port has no
# slash in its name.
PORT = r"^[^/]+$"
CLASSES = {
    "failover_pipe": [
        ("port to register", PORT, r""),
        ("register to port", r"", PORT),
        ("SRAM read", r"u_sram\.u_macro/", r""),
        ("SRAM write", r"", r"u_sram\.u_macro/"),
        ("table and ECC decode", r"^u_table\.", r""),
        ("liveness", r"^u_liveness\.", r""),
        ("maintenance buffer", r"^u_maint", r""),
        ("pipe, other", r"", r""),
    ],
    "failover_top": [
        ("event inputs", r"^event_", r""),
        ("lookup inputs", r"^lookup_", r""),
        ("reset to synchronizers and ready gates", r"^(rst_core_n|apb_rst_n)$", r""),
        ("ready gates to outputs", r"u_gate\.", PORT),
        ("scan ports", r"^scan_", r""),
        ("to scan outputs", r"", r"^scan_out"),
        ("results and ready to outputs", r"", PORT),
        ("into a partition", r"", r"^u_pipe\d+(/|$)"),
        ("out of a partition", r"^u_pipe\d+(/|$)", r""),
        ("walker to the spine", r"^u_north\.u_walker\.", r"^u_spine_row"),
        ("walker", r"^u_north\.u_walker\.", r""),
        ("spine broadcast and commit", r"^(u_spine_row|u_south\.held_)", r""),
        ("master liveness", r"^u_north\.(u_master\.|master_)", r""),
        ("status registers and APB", r"^(u_north\.u_status|u_north\.u_bridge|u_apb|u_south\.u_restore)", r""),
        ("top, other", r"", r""),
    ],
}

HEADER = ["slack_ps", "startpoint", "endpoint", "start_clock", "end_clock"]


def read(path, margin):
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
            if slack > margin:
                raise ValueError(f"{path}:{number}: slack {slack} is above the margin of {margin} ps")
            rows.append((slack, row[1], row[2]))
    return rows


def classify(level, rows):
    table = {}
    for slack, start, end in rows:
        for name, start_rule, end_rule in CLASSES[level]:
            if re.search(start_rule, start) and re.search(end_rule, end):
                entry = table.setdefault(name, {"count": 0, "failing": 0, "worst": slack, "start": start, "end": end})
                entry["count"] += 1
                entry["failing"] += slack < 0
                if slack < entry["worst"]:
                    entry.update(worst=slack, start=start, end=end)
                break
    return table


def show(level, rows, table, margin):
    failing = sum(slack < 0 for slack, _, _ in rows)
    print(f"{level}: {failing} failing setup endpoints, {len(rows)} below {margin:g} ps")
    if not rows:
        return
    print(f"{'class':40} {'below':>6} {'failing':>7} {'worst ps':>9}  worst path")
    for name, _, _ in CLASSES[level]:
        if name in table:
            entry = table[name]
            print(f"{name:40} {entry['count']:6} {entry['failing']:7} {entry['worst']:9.1f}  "
                  f"{entry['start']} -> {entry['end']}")


def self_test(level):
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "bad.csv"
        bad.write_text(",".join(HEADER) + "\n-3.0,a/QN,b/D,clk_core\n")
        try:
            read(bad, 100.0)
        except ValueError as error:
            print(f"self-test: a short line is refused ({error.args[0].split(': ', 1)[1]})")
        else:
            print("self-test: a short line was read")
            return False
        bad.write_text(",".join(HEADER) + "\n130.0,a/QN,b/D,clk_core,clk_core\n")
        try:
            read(bad, 100.0)
        except ValueError:
            print("self-test: an endpoint above the margin is refused")
        else:
            print("self-test: an endpoint above the margin was read")
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="setup endpoints below a margin, by class")
    parser.add_argument("endpoints", type=Path)
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("--margin", type=float, required=True, help="slack bound of the listing, ps")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test and not self_test(arguments.level):
        return 1
    try:
        rows = read(arguments.endpoints, arguments.margin)
    except (OSError, ValueError) as error:
        print(f"fail: {error}")
        return 1
    show(arguments.level, rows, classify(arguments.level, rows), arguments.margin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
