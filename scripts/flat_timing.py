#!/usr/bin/env python3
"""Time both levels flat at the slow and fast corners, and fail on negative slack."""
import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
from pathlib import Path

from spare_list import SpareListError, read_spare_flops

SCRIPT = Path(__file__).with_suffix(".tcl")
PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}
DAMAGE_SCALE = 10.0


class ExtractionError(Exception):
    pass


def tcl_list(words):
    return " ".join("{%s}" % word for word in words)


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def layout_read(run, name):
    """The SHA-256 of the DEF that a sign-off run read, and where it is kept."""
    report = run / "report.json"
    try:
        record = json.loads(report.read_text())
    except (OSError, ValueError):
        record = {}
    if record and record.get("top") != name:
        return None, f"its report is of {record.get('top')}"
    layouts = {path: digest for path, digest in record.get("inputs", {}).items() if path.endswith(".def")}
    if len(layouts) == 1:
        (path, digest), = layouts.items()
        return digest, f"its report records {digest[:16]} for the {path} that it read"
    copy = run / "layout" / "final.def"
    if copy.exists():
        digest = content_hash(copy)
        return digest, f"its copy {copy} has {digest[:16]}"
    return None, "it keeps neither a record nor a copy of the layout it read"


def level_sources(name, folder, signoff, corners, extraction="auto", run=None):
    # Sign-off's own extraction is taken only where its run read the flow's
    # final layout, compared by content, because a file's date survives a
    # copy or a checkout that its content does not.
    folder = Path(folder)
    flow = {"netlist": str(folder / "final.v"), "spef": {corner: str(folder / "final.spef") for corner in corners},
            "source": "flow extraction"}
    if extraction == "flow":
        return {**flow, "reason": "the flow's extraction was asked for"}
    run = Path(run) if run else Path(signoff) / name
    netlist = run / "layout" / "final.v"
    spefs = {corner: run / "parasitics" / f"{PROCESS[corner]}.spef" for corner in corners}
    layout = folder / "final.def"
    if not netlist.exists() or not all(spef.exists() for spef in spefs.values()):
        reason = f"the sign-off run {run} holds no complete extraction"
    elif not layout.exists():
        reason = f"the flow's layout {layout} is missing"
    else:
        read, evidence = layout_read(run, name)
        final = content_hash(layout)
        if read is None:
            reason = f"the sign-off run {run} can't be matched to {layout}, because {evidence}"
        elif read == final:
            return {"netlist": str(netlist), "spef": {corner: str(spef) for corner, spef in spefs.items()},
                    "source": "sign-off extraction",
                    "reason": f"the sign-off run {run} read this layout: {layout} has the SHA-256 {final[:16]} "
                              f"and {evidence}"}
        else:
            reason = (f"the sign-off run {run} read another layout: {layout} has the SHA-256 {final[:16]} "
                      f"but {evidence}")
    if extraction == "signoff":
        raise ExtractionError(f"{name}: sign-off's extraction was asked for, but {reason}")
    return {**flow, "reason": reason}


def run_folder(arguments, name):
    return dict(entry.split("=", 1) for entry in arguments.run).get(name)


def block_instances(netlist, block):
    pattern = re.compile(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % re.escape(block))
    with open(netlist) as text:
        return [match.group(1) for line in text if (match := pattern.match(line))]


def spare_plan(arguments, levels, blocks):
    """Every spare flip-flop of the lists by its full name, and a record of each list."""
    flops = {}
    lists = {}
    for entry in arguments.spares:
        name, _, path = entry.partition("=")
        if name not in levels:
            raise SpareListError(f"the spare list {path} is of {name}, which is no level of this run")
        if name == arguments.top:
            prefixes = [""]
        elif name == arguments.block:
            prefixes = [f"{instance}/" for instance in blocks]
        else:
            raise SpareListError(f"{name} is neither the top nor the block of this run")
        listed = read_spare_flops(path)
        lists[name] = {"file": path, "sha256": content_hash(path), "flops": listed, "copies": len(prefixes)}
        for prefix in prefixes:
            flops.update({prefix + instance: master for instance, master in listed.items()})
    return flops, lists


def plan(arguments):
    levels = dict(entry.split("=", 1) for entry in arguments.level)
    sources = {}
    refused = []
    for name, folder in levels.items():
        try:
            sources[name] = level_sources(name, folder, arguments.signoff, arguments.corners, arguments.extraction,
                                          run_folder(arguments, name))
        except ExtractionError as error:
            refused.append(str(error))
    if refused:
        raise ExtractionError("; ".join(refused))
    missing = [path for path in dict.fromkeys(word for source in sources.values()
                                              for word in [source["netlist"], *source["spef"].values()])
               if not Path(path).exists()]
    top = sources[arguments.top]
    blocks = []
    if arguments.block and arguments.block != arguments.top and not missing:
        blocks = block_instances(top["netlist"], arguments.block)
        if not blocks:
            missing.append(f"an instance of {arguments.block} in {top['netlist']}")
    spare_flops, spare_lists = spare_plan(arguments, levels, blocks)
    return {"top": arguments.top, "block": arguments.block, "blocks": blocks, "sdc": arguments.sdc,
            "corners": arguments.corners, "sources": sources, "missing": missing, "timer": arguments.timer,
            "threads": arguments.threads, "port_skip": arguments.port_skip, "extraction": arguments.extraction,
            "spares": spare_lists, "spare_flops": spare_flops}


def session(run, corner, folder, netlists=None, parasitics=None, spare_flops=None):
    sources = run["sources"]
    top = sources[run["top"]]
    if netlists is None:
        netlists = [sources[name]["netlist"] for name in sources if name != run["top"]] + [top["netlist"]]
    if parasitics is None:
        parasitics = ["", top["spef"][corner]]
        for instance in run["blocks"]:
            parasitics += [instance, sources[run["block"]]["spef"][corner]]
    if spare_flops is None:
        spare_flops = run.get("spare_flops", {})
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    spare_names = folder / "spare_names.txt"
    spare_names.write_text("".join(f"{name}\n" for name in sorted(spare_flops)))
    environment = {
        "FLAT_CORNER": corner, "FLAT_TOP": run["top"], "FLAT_REPORTS": str(folder.resolve()),
        "FLAT_NETLISTS": tcl_list(Path(netlist).resolve() for netlist in netlists),
        "FLAT_PARASITICS": tcl_list(word if index % 2 == 0 else Path(word).resolve()
                                    for index, word in enumerate(parasitics)),
        "FLAT_SDC": str(Path(run["sdc"]).resolve()), "FLAT_BLOCKS": tcl_list(run["blocks"]),
        "FLAT_PORT_SKIP": run["port_skip"], "FLAT_SPARES": str(spare_names.resolve()), "THREADS": str(run["threads"]),
    }
    start = time.time()
    with open(folder / "session.log", "w") as log:
        result = subprocess.run([*shlex.split(run["timer"]), str(SCRIPT)], env={**os.environ, **environment},
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    summary = folder / "summary.txt"
    outputs = [summary, folder / "clock_arrivals.tsv", folder / "spare_arrivals.tsv"]
    if result.returncode or not all(path.exists() for path in outputs):
        return None, seconds
    return read_summary(summary), seconds


def read_arrivals(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def register(pin):
    return pin.rsplit("/", 1)[0]


def spare_faults(folder, spare_flops):
    """What is wrong with the spare flip-flops that a session took out of the clock arrivals."""
    found = {register(row["pin"]): row for row in read_arrivals(Path(folder) / "spare_arrivals.tsv")}
    faults = []
    absent = sorted(set(spare_flops) - set(found))
    if absent:
        faults.append(f"{len(absent)} listed spare flip-flops are no register of the netlist, {absent[0]} first")
    for name, row in sorted(found.items()):
        if row["cell"] != spare_flops[name]:
            faults.append(f"spare {name} is {row['cell']} in the netlist and {spare_flops[name]} in its list")
        if row["clock"] != "-":
            faults.append(f"spare {name} takes the clock {row['clock']}")
    return len(found), faults


def spare_counts(run):
    return "; ".join(f"{name} {len(record['flops'])}" + (f" in each of {record['copies']} copies"
                                                          if name != run["top"] else "")
                     for name, record in run["spares"].items())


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
        print(f"    {source['reason']}")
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

    # The damaged session also leaves one spare flip-flop off the lists,
    # which must then stay among the registers that the clock report judges.
    spare_flops = dict(run["spare_flops"])
    unlisted = min(spare_flops, default=None)
    spare_flops.pop(unlisted, None)
    folder = Path(out) / "self_test"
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
        figures, seconds = session(run, corner, folder, parasitics=parasitics, spare_flops=spare_flops)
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
    if unlisted:
        taken, faults = spare_faults(folder, spare_flops)
        kept = [row for row in read_arrivals(folder / "clock_arrivals.tsv") if register(row["pin"]) == unlisted]
        if faults or taken != len(spare_flops) or [row["clock"] for row in kept] != ["-"]:
            print(f"self-test: with {unlisted} left off the spare lists, {taken} spares were taken out "
                  f"({'; '.join(faults) or 'no fault'}) and it was among the registers {len(kept)} times "
                  f"with the clocks {[row['clock'] for row in kept]}; wanted once, without a clock")
            return False
        print(f"self-test: {unlisted}, left off the spare lists, stays among the registers without a clock")
    return True


def extraction_self_test(run, arguments):
    # A copy of one level's final layout, one byte changed, stands for a
    # layout laid out again after its sign-off run.
    levels = dict(entry.split("=", 1) for entry in arguments.level)
    layouts = {name: Path(folder) / "final.def" for name, folder in levels.items()}
    matched = [name for name, folder in levels.items()
               if level_sources(name, folder, arguments.signoff, arguments.corners,
                                run=run_folder(arguments, name))["source"] == "sign-off extraction"]
    present = [name for name in levels if layouts[name].exists()]
    if not present:
        print("self-test: no level has a final layout to change")
        return False
    name = min(matched or present, key=lambda level: layouts[level].stat().st_size)
    if not matched:
        print("self-test: no level's sign-off run read its final layout, so only the stale case is tried")
    with tempfile.TemporaryDirectory(dir=arguments.out) as scratch:
        stale = Path(scratch)
        content = bytearray(layouts[name].read_bytes())
        content[len(content) // 2] ^= 1
        (stale / "final.def").write_bytes(content)
        for file in ("final.v", "final.spef"):
            (stale / file).symlink_to(Path(levels[name], file).resolve())
        try:
            level_sources(name, stale, arguments.signoff, arguments.corners, "signoff", run_folder(arguments, name))
            print("self-test: --extraction signoff took a sign-off run for a layout one byte off its own")
            return False
        except ExtractionError as error:
            print(f"self-test: --extraction signoff fails on a layout one byte off: {error}")
        source = level_sources(name, stale, arguments.signoff, arguments.corners, "auto", run_folder(arguments, name))
    if source["source"] != "flow extraction":
        print(f"self-test: --extraction auto took the {source['source']} for a layout one byte off")
        return False
    print(f"self-test: --extraction auto falls back to the flow's: {source['reason']}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a timer")
    parser.add_argument("--top", required=True, help="top module of the flat run")
    parser.add_argument("--block", help="module of the partition, placed several times in the top")
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of each level's build")
    parser.add_argument("--sdc", required=True, help="functional constraints of the top")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=FOLDER",
                        help="sign-off run of a level that is not named after it")
    parser.add_argument("--extraction", choices=["auto", "signoff", "flow"], default="auto",
                        help="whose extraction to time: the sign-off run's where it read the flow's final layout "
                             "and the flow's elsewhere (auto), the sign-off run's or fail (signoff), or the flow's")
    parser.add_argument("--spares", action="append", default=[], metavar="NAME=FILE",
                        help="spare list of a level, whose flip-flops are taken out of the clock arrivals by name")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--port-skip", default="", help="ports whose registers are not port registers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--self-test", action="store_true",
                        help="also time a copy with one partition's parasitics damaged and expect it to fail")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "run.json").unlink(missing_ok=True)
    try:
        run = plan(arguments)
    except (ExtractionError, SpareListError) as error:
        print(f"flat timing can't run: {error}")
        return 1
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
        if run["spares"]:
            taken, faults = spare_faults(arguments.out / corner, run["spare_flops"])
            print(f"spares {corner}: {taken} spare flip-flops taken out of the clock arrivals ({spare_counts(run)})")
            for fault in faults[:5]:
                print(f"fail {corner}: {fault}")
            code = 1 if faults else code
    if arguments.self_test:
        if not self_test(run, arguments.out):
            code = 1
        if not extraction_self_test(run, arguments):
            code = 1
    return code


if __name__ == "__main__":
    sys.exit(main())
