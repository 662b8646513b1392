#!/usr/bin/env python3
"""Write each scan chain of a stitched netlist: its ports, clock, length, polarity and flip-flop order."""
import argparse
import csv
import sys
from pathlib import Path

import scan_flush

# a clock gate passes its clock from CLK to GCLK
GATE_PINS = {"GCLK": "CLK"}


def instances_by_name(design):
    return {instance.name: instance for instance in design.module.instances}


def clock_root(design, net):
    """The input port behind a net, through buffers, inverters and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        name, _ = net
        if design.module.directions.get(name) == "input":
            return name
        source = design.drivers.get(net)
        if source is None:
            return None
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin, _ = source
        if instance.cell in design.blocks:
            return None
        cell = design.cells[instance.cell]
        if cell.kind in ("buffer", "inverter"):
            (input_pin,) = [name for name, direction in cell.directions.items() if direction == "input"]
            net = design.pin_net(instance, input_pin)
        elif pin in GATE_PINS:
            net = design.pin_net(instance, GATE_PINS[pin])
        else:
            return None
    return None


def stage_clocks(design, stage, instances):
    """Clock ports of the top that reach one stage of a chain."""
    if ":" not in stage:
        return {clock_root(design, design.pin_net(instances[stage], "CLK"))}
    name, index = stage.rsplit(":", 1)
    instance = instances[name]
    block = design.blocks[instance.cell]
    inner = block.chain(int(index))
    block_instances = instances_by_name(block)
    clocks = set()
    for pin in set().union(*(stage_clocks(block, member, block_instances) for member in inner.stages)):
        clocks.add(clock_root(design, design.pin_net(instance, pin)) if pin else None)
    return clocks


def expand(design, stages, instances):
    """Flip-flop names in shift order, with a partition's own chain written out under its instance."""
    for stage in stages:
        if ":" not in stage:
            yield stage
            continue
        name, index = stage.rsplit(":", 1)
        block = design.blocks[instances[name].cell]
        for member in expand(block, block.chain(int(index)).stages, instances_by_name(block)):
            yield f"{name}/{member}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", default=[], help="Verilog models of the cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--summary", type=Path, required=True, help="CSV of the chains")
    parser.add_argument("--order", type=Path, required=True, help="CSV of the flip-flops of each chain in order")
    args = parser.parse_args()

    try:
        cells = scan_flush.read_cells(args.models)
        blocks = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            blocks[name], _ = scan_flush.load_design(path, name, cells, {}, args.scan_in, args.scan_out)
        design, _ = scan_flush.load_design(args.netlist, args.top, cells, blocks, args.scan_in, args.scan_out)
        instances = instances_by_name(design)
        rows, order = [], []
        for index in range(design.chain_count()):
            chain = design.chain(index)
            clocks = set().union(*(stage_clocks(design, stage, instances) for stage in chain.stages))
            if len(clocks) != 1 or None in clocks:
                names = ", ".join(sorted(str(clock) for clock in clocks))
                raise scan_flush.NetlistError(f"chain {index} is clocked by {names or 'nothing'}")
            members = list(expand(design, chain.stages, instances))
            if len(members) != chain.length:
                raise scan_flush.NetlistError(f"chain {index}: {len(members)} flip-flops listed of {chain.length}")
            rows.append({"chain": index, "scan_in": f"{args.scan_in}[{index}]", "scan_out": f"{args.scan_out}[{index}]",
                         "clock": clocks.pop(), "length": chain.length,
                         "output": "inverted" if chain.inversions % 2 else "true",
                         "through": " ".join(stage.split(":")[0] for stage in chain.stages if ":" in stage) or "-"})
            order += [{"chain": index, "position": position, "flip_flop": member}
                      for position, member in enumerate(members, 1)]
    except (scan_flush.NetlistError, KeyError, ValueError, OSError) as error:
        print(f"scan chains of {args.top}: {error}")
        return 1

    args.summary.parent.mkdir(parents=True, exist_ok=True)
    with open(args.summary, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.order, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(order[0]))
        writer.writeheader()
        writer.writerows(order)
    lengths = [row["length"] for row in rows]
    print(f"scan chains of {args.top}: {len(rows)} chains, {sum(lengths)} flip-flops, "
          f"{min(lengths)} to {max(lengths)} a chain, clocks {', '.join(sorted({row['clock'] for row in rows}))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
