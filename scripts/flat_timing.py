#!/usr/bin/env python3
"""Time both levels flat at the slow and fast corners, and fail on negative slack."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}
DAMAGE_SCALE = 10.0


def tcl_list(words):
    return " ".join("{%s}" % word for word in words)


def level_sources(name, folder, signoff, corners):
    # Sign-off's own extraction is taken when it is complete and newer than
    # the flow's netlist, so that a stale run never times a newer layout.
    flow_netlist = Path(folder) / "final.v"
    run = Path(signoff) / name
    netlist = run / "layout" / "final.v"
    spefs = {corner: run / "parasitics" / f"{PROCESS[corner]}.spef" for corner in corners}
    complete = netlist.exists() and all(spef.exists() for spef in spefs.values())
    if complete and (not flow_netlist.exists() or netlist.stat().st_mtime >= flow_netlist.stat().st_mtime):
        return {"netlist": str(netlist), "spef": {corner: str(spef) for corner, spef in spefs.items()},
                "source": "sign-off extraction"}
    return {"netlist": str(flow_netlist), "spef": {corner: str(Path(folder) / "final.spef") for corner in corners},
            "source": "flow extraction"}


def block_instances(netlist, block):
    pattern = re.compile(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % re.escape(block))
    with open(netlist) as text:
        return [match.group(1) for line in text if (match := pattern.match(line))]


def plan(arguments):
    levels = dict(entry.split("=", 1) for entry in arguments.level)
    sources = {name: level_sources(name, folder, arguments.signoff, arguments.corners) for name, folder in levels.items()}
    missing = [path for path in dict.fromkeys(word for source in sources.values()
                                              for word in [source["netlist"], *source["spef"].values()])
               if not Path(path).exists()]
    top = sources[arguments.top]
    blocks = []
    if arguments.block and arguments.block != arguments.top and not missing:
        blocks = block_instances(top["netlist"], arguments.block)
        if not blocks:
            missing.append(f"an instance of {arguments.block} in {top['netlist']}")
    return {"top": arguments.top, "block": arguments.block, "blocks": blocks, "sdc": arguments.sdc,
            "corners": arguments.corners, "sources": sources, "missing": missing, "timer": arguments.timer,
            "threads": arguments.threads, "port_skip": arguments.port_skip}


def session(run, corner, folder, netlists=None, parasitics=None):
    sources = run["sources"]
    top = sources[run["top"]]
    if netlists is None:
        netlists = [sources[name]["netlist"] for name in sources if name != run["top"]] + [top["netlist"]]
    if parasitics is None:
        parasitics = ["", top["spef"][corner]]
        for instance in run["blocks"]:
            parasitics += [instance, sources[run["block"]]["spef"][corner]]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    environment = {
        "FLAT_CORNER": corner, "FLAT_TOP": run["top"], "FLAT_REPORTS": str(folder.resolve()),
        "FLAT_NETLISTS": tcl_list(Path(netlist).resolve() for netlist in netlists),
        "FLAT_PARASITICS": tcl_list(word if index % 2 == 0 else Path(word).resolve()
                                    for index, word in enumerate(parasitics)),
        "FLAT_SDC": str(Path(run["sdc"]).resolve()), "FLAT_BLOCKS": tcl_list(run["blocks"]),
        "FLAT_PORT_SKIP": run["port_skip"], "THREADS": str(run["threads"]),
    }
    start = time.time()
    with open(folder / "session.log", "w") as log:
        result = subprocess.run([*shlex.split(run["timer"]), str(SCRIPT)], env={**os.environ, **environment},
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    summary = folder / "summary.txt"
    if result.returncode or not summary.exists() or not (folder / "clock_arrivals.tsv").exists():
        return None, seconds
    return read_summary(summary), seconds


def read_summary(path):
    figures = {"edges": []}
    for line in path.read_text().splitlines():
        words = line.split(" ", 1)
        if words[0] == "edge":
            instance, direction, check, slack, start, end = tcl_words(words[1])
            figures["edges"].append({"instance": instance, "direction": direction, "check": check,
                                     "slack": float(slack), "start": start, "end": end})
        elif words[0] != "corner":
            figures[words[0]] = float(words[1])
    return figures


def tcl_words(text):
    words = re.findall(r"\{([^}]*)\}|(\S+)", text)
    return [braced or plain for braced, plain in words]


def log_notes(folder):
    notes = []
    for line in (Path(folder) / "session.log").read_text(errors="replace").splitlines():
        if re.search(r"have no parasitics|not joined|^Error", line):
            notes.append(line.strip())
    return notes


def failing(figures):
    return [name for name in ("setup_wns", "hold_wns") if figures[name] < 0]


def worst_edge(figures, check, instance=None):
    paths = [path for path in figures["edges"] if path["check"] == check and instance in (None, path["instance"])]
    return min(paths, key=lambda path: path["slack"], default=None)


def print_results(run, results):
    print(f"flat timing of {run['top']}" + (f" with {len(run['blocks'])} copies of {run['block']}" if run["blocks"] else ""))
    for name, source in run["sources"].items():
        print(f"  {name}: {source['source']}, {source['netlist']}")
    print(f"{'corner':8} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    for corner, (figures, seconds) in results.items():
        if figures is None:
            print(f"{corner:8} the session failed after {seconds:.0f} s")
            continue
        print(f"{corner:8} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
              f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f}  {seconds:.0f} s")

    edge = "partition edges" if run["blocks"] else "the ports"
    sides = [(check, direction) for check in ("setup", "hold") for direction in ("in", "out")]
    for corner, (figures, seconds) in results.items():
        if figures is None:
            continue
        print(f"worst slack across {edge} at {corner} (ps)")
        width = max(len(name) for name in run["blocks"] or [run["top"]]) + 2
        print(f"{'':{width}}" + "".join(f"{check + ' ' + direction:>11}" for check, direction in sides))
        for instance in run["blocks"] or [run["top"]]:
            cells = []
            for check, direction in sides:
                paths = [path["slack"] for path in figures["edges"]
                         if (path["instance"], path["check"], path["direction"]) == (instance, check, direction)]
                cells.append(f"{paths[0]:11.1f}" if paths else f"{'-':>11}")
            print(f"{instance:{width}}" + "".join(cells))
    for corner, (figures, seconds) in results.items():
        for check in ("setup", "hold"):
            path = figures and worst_edge(figures, check)
            if path:
                print(f"worst {check} at {corner}: {path['slack']:.1f} ps, {path['start']} -> {path['end']}")


def scale_spef(source, target, factor):
    # every resistance and capacitance of a copy of the parasitics
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*"):
                keyword = line.split()[0]
                if keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
                elif keyword == "*D_NET":
                    words = line.split()
                    line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
                    section = None
            elif section in ("*CAP", "*RES") and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)


def self_test(run, out):
    corner = run["corners"][0]
    victim = run["blocks"][len(run["blocks"]) // 2] if run["blocks"] else ""
    owner = run["block"] if victim else run["top"]
    with tempfile.TemporaryDirectory() as scratch:
        damaged = Path(scratch) / "damaged.spef"
        scale_spef(run["sources"][owner]["spef"][corner], damaged, DAMAGE_SCALE)
        top = run["sources"][run["top"]]
        if victim:
            parasitics = ["", top["spef"][corner]]
            for instance in run["blocks"]:
                spef = damaged if instance == victim else run["sources"][run["block"]]["spef"][corner]
                parasitics += [instance, str(spef)]
        else:
            parasitics = ["", str(damaged)]
        figures, seconds = session(run, corner, Path(out) / "self_test", parasitics=parasitics)
    where = f" in {victim}" if victim else ""
    print(f"self-test: resistance and capacitance of {owner}{where} scaled by {DAMAGE_SCALE:g} at {corner}")
    if figures is None:
        print("self-test: the damaged session did not finish")
        return False
    print(f"self-test: setup WNS {figures['setup_wns']:.1f} ps, hold WNS {figures['hold_wns']:.1f} ps")
    if not failing(figures):
        print("self-test: the damaged copy passed, but it should fail")
        return False
    if victim:
        worst = worst_edge(figures, "setup")
        if worst is None or worst["instance"] != victim:
            print(f"self-test: the worst setup path across an edge should be {victim}'s; it was {worst}")
            return False
        print(f"self-test: worst edge path {worst['slack']:.1f} ps, {worst['start']} -> {worst['end']}")
    print("self-test: the damaged copy failed as it should")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a timer")
    parser.add_argument("--top", required=True, help="top module of the flat run")
    parser.add_argument("--block", help="module of the partition, placed several times in the top")
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of each level's build")
    parser.add_argument("--sdc", required=True, help="functional constraints of the top")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--port-skip", default="", help="ports whose registers are not port registers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--self-test", action="store_true",
                        help="also time a copy with one partition's parasitics damaged and expect it to fail")
    arguments = parser.parse_args()

    run = plan(arguments)
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "run.json").write_text(json.dumps(run, indent=1))
    if run["missing"]:
        print("flat timing can't run, missing: " + ", ".join(run["missing"]))
        return 1

    results = {corner: session(run, corner, arguments.out / corner) for corner in run["corners"]}
    print_results(run, results)
    code = 0
    for corner, (figures, seconds) in results.items():
        if figures is None:
            print(f"fail {corner}: the timing session stopped, see {arguments.out / corner / 'session.log'}")
            code = 1
            continue
        for note in sorted(set(log_notes(arguments.out / corner)))[:5]:
            print(f"note {corner}: {note}")
        for name in failing(figures):
            print(f"fail {corner}: {name} {figures[name]:.1f} ps")
            code = 1
    if arguments.self_test and not self_test(run, arguments.out):
        code = 1
    return code


if __name__ == "__main__":
    sys.exit(main())
