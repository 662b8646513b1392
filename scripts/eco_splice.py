#!/usr/bin/env python3
"""Splices the wiring of the nets that an ECO routed into the patched DEF.

The routed DEF comes from the scratch session in which every other net was
held as special wires. Each routed net takes its wiring from there; a branch
net's wiring is added to the net of the base whose wires it joins. Every
other line of the patched DEF is copied unchanged.
"""
import argparse
import re
import sys


def net_entries(path, wanted):
    """Routing text of the wanted nets in the NETS section."""
    entries = {}
    in_nets = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                lines = []
            if current is not None:
                lines.append(line)
                if stripped.endswith(";"):
                    entries[current] = "".join(lines)
                    current = None
    return entries


def routing_of(entry):
    match = re.search(r"\+ ROUTED .*", entry, re.S)
    if not match:
        return None
    text = match.group(0).rstrip()
    if not text.endswith(";"):
        sys.exit("eco_splice: a net entry does not end in ';'")
    return text[:-1].rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF of the edit stage")
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("--changed", required=True, help="list of changed nets: name kind")
    parser.add_argument("--branch", required=True, help="lines of branch net, the net it joins, the pin it starts from")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    routed_nets = []
    for line in open(args.changed):
        if line.startswith("#") or not line.strip():
            continue
        name, kind = line.split()[:2]
        if kind not in ("clock", "grown"):
            routed_nets.append(name)
    branches = {}
    for line in open(args.branch):
        if line.strip():
            branch, joined = line.split()[:2]
            branches[branch] = joined
    entries = net_entries(args.routed, set(routed_nets) | set(branches))
    missing = [n for n in routed_nets + list(branches) if n not in entries]
    if missing:
        sys.exit(f"eco_splice: nets not in the routed DEF: {missing}")
    routing = {}
    for name in routed_nets + list(branches):
        text = routing_of(entries[name])
        if text is None:
            sys.exit(f"eco_splice: net {name} has no wires in the routed DEF")
        routing[name] = text
    branch_wires = {}
    for branch, joined in branches.items():
        branch_wires.setdefault(joined, []).append("NEW " + routing.pop(branch)[len("+ ROUTED "):])

    spliced = set()
    in_nets = False
    entry = []
    with open(args.patched) as source, open(args.output, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            stripped = line.strip()
            if in_nets and (entry or stripped.startswith("- ")):
                entry.append(line)
                if not stripped.endswith(";"):
                    continue
                text = "".join(entry)
                entry = []
                name = text.split()[1]
                if name not in routing and name not in branch_wires:
                    out.write(text)
                    continue
                has_wires = "+ ROUTED" in text
                body = text.rstrip()[:-1].rstrip()
                if name in branch_wires:
                    if not has_wires:
                        sys.exit(f"eco_splice: {name} has no wires to join")
                    joined_wires = "\n      ".join(branch_wires[name])
                    out.write(f"{body}\n      {joined_wires} ;\n")
                else:
                    if has_wires:
                        sys.exit(f"eco_splice: {name} still has wires in the patched DEF")
                    out.write(f"{body}\n      {routing[name]} ;\n")
                spliced.add(name)
                continue
            out.write(line)
    missing = set(routing) | set(branch_wires)
    missing -= spliced
    if missing:
        sys.exit(f"eco_splice: nets not found in the patched DEF: {sorted(missing)}")
    print(f"eco_splice: {len(routing)} nets routed, {len(branches)} branches added to {len(branch_wires)} nets")


if __name__ == "__main__":
    main()
