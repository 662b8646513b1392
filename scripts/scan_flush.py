#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check what comes out."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from spare_list import SpareListError, read_spare_flops

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bit(self, name, index):
        if name not in self.ranges:
            return (name, None)
        msb, lsb = self.ranges[name]
        if not min(msb, lsb) <= index <= max(msb, lsb):
            raise NetlistError(f"{self.name} has no bit {name}[{index}]")
        return (name, index)


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start(), match.end()


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        number = int(digits)
        bits = format(number, "b")
    else:
        bits = "".join(format(int(digit, 16), f"0{width}b") if digit not in "xXzZ?" else digit * width
                       for digit in digits)
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return [(f"'{bit.lower()}", None) for bit in bits]


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("the netlist ends early")
        _, value, start, _ = self.items[self.position]
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, start) + 1
            raise NetlistError(f"line {line}: '{expected}' expected, '{value}' found")
        self.position += 1
        return value

    def number(self):
        sign = -1 if self.peek() == "-" else 1
        if sign < 0:
            self.take()
        return sign * int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        kind = self.items[self.position][0]
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [(name, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(name, first)]
        return module.bits(name)

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        names = []
        while True:
            name = self.take()
            names.append(name)
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
            if self.peek() != ",":
                break
            self.take()
            if self.peek() in DIRECTIONS:
                break
        return names

    def module(self, structural):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters are not read")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    direction = self.take()
                    module.ports += self.declaration(module, direction)
                    continue
                if self.peek() == ",":
                    self.take()
                    continue
                module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in DIRECTIONS:
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif not structural:
                self.take()
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of unlike widths")
                module.assigns += zip(target, source)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def instance(self, module):
        start = self.items[self.position][2]
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters of {cell} are not read")
        instance = Instance(cell, self.take(), start)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        instance.end = self.items[self.position][3]
        self.take(";")
        module.instances.append(instance)


def read_modules(path, structural):
    text = Path(path).read_text()
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module(structural)
            modules[module.name] = module
        else:
            parser.take()
    return modules, text


class Cell:
    def __init__(self, module, text):
        self.name = module.name
        self.directions = module.directions
        self.ranges = module.ranges
        self.kind = "other"
        inputs = [pin for pin, direction in module.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in module.directions.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            if re.search(rf"assign\s+{outputs[0]}\s*=\s*{inputs[0]}\s*;", text):
                self.kind = "buffer"
            elif re.search(rf"assign\s+{outputs[0]}\s*=\s*~\s*\(?\s*{inputs[0]}\s*\)?\s*;", text):
                self.kind = "inverter"
        if "SI" in inputs and "SE" in inputs and re.search(r"always\s*@\s*\(\s*posedge", text):
            self.kind = "scan_flop"


def read_cells(paths):
    cells = {}
    for path in paths:
        modules, text = read_modules(path, structural=False)
        bodies = {match.group(1): match.group(0)
                  for match in re.finditer(r"\bmodule\s+\\?([^\s(;#]+).*?\bendmodule\b", text, re.S)}
        for name, module in modules.items():
            cells[name] = Cell(module, bodies.get(name, ""))
    return cells


class Chain:
    def __init__(self, index, length, inversions, stages):
        self.index = index
        self.length = length
        self.inversions = inversions
        self.stages = stages


class Design:
    """A netlist with the cells and the hardened blocks it instantiates."""

    def __init__(self, module, cells, blocks, scan_in, scan_out):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}
        self.drivers = {}
        for target, source in module.assigns:
            self.drive(target, ("assign", source))
        for instance in module.instances:
            pins = self.pin_directions(instance)
            for pin, bits in instance.pins.items():
                if pins.get(pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    self.drive(bit, ("pin", instance, pin, self.pin_index(instance, pin, position)))

    def drive(self, bit, source):
        if bit in self.drivers:
            raise NetlistError(f"{self.module.name}: {format_bit(bit)} has several drivers")
        self.drivers[bit] = source

    def pin_directions(self, instance):
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].module.directions
        if instance.cell in self.cells:
            return self.cells[instance.cell].directions
        if any(instance.pins.values()):
            raise NetlistError(f"no model of {instance.cell} ({instance.name})")
        return {}

    def pin_ranges(self, instance):
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].module.ranges
        return self.cells[instance.cell].ranges

    def pin_index(self, instance, pin, position):
        ranges = self.pin_ranges(instance)
        if pin not in ranges:
            return None
        msb, lsb = ranges[pin]
        return msb - position if msb >= lsb else msb + position

    def pin_net(self, instance, pin, index=None):
        bits = instance.pins.get(pin)
        if not bits:
            raise NetlistError(f"{instance.name}: pin {pin} is open")
        if index is None:
            return bits[0]
        msb, lsb = self.pin_ranges(instance)[pin]
        return bits[msb - index] if msb >= lsb else bits[index - msb]

    def chain_count(self):
        msb, lsb = self.module.ranges.get(self.scan_in, (0, 0))
        return abs(msb - lsb) + 1

    def trace(self, index):
        """Walk from a scan output back to its scan input."""
        start = self.module.port_bit(self.scan_in, index)
        net = self.module.port_bit(self.scan_out, index)
        stages = []
        length = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"chain {index}: loop at {format_bit(net)}")
            seen.add(net)
            if net == start:
                break
            if net[0] in self.module.directions and self.module.directions[net[0]] == "input":
                raise NetlistError(f"chain {index} begins at input {format_bit(net)}")
            source = self.drivers.get(net)
            if source is None:
                raise NetlistError(f"chain {index}: {format_bit(net)} has no driver")
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin, pin_index = source
            if instance.cell in self.blocks:
                block = self.blocks[instance.cell]
                if pin != block.scan_out:
                    raise NetlistError(f"chain {index}: {instance.name}/{pin} is no scan output")
                inner = block.chain(pin_index)
                length += inner.length
                inversions += inner.inversions
                stages.append(f"{instance.name}:{pin_index}")
                net = self.pin_net(instance, block.scan_in, pin_index)
                continue
            cell = self.cells[instance.cell]
            if cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                (input_pin,) = [name for name, direction in cell.directions.items() if direction == "input"]
                net = self.pin_net(instance, input_pin)
            elif cell.kind == "scan_flop":
                length += 1
                inversions += pin.endswith("N")
                stages.append(instance.name)
                net = self.pin_net(instance, "SI")
            else:
                raise NetlistError(f"chain {index}: {format_bit(net)} comes from {instance.cell} {instance.name}, "
                                   "which is no buffer, inverter or scan flip-flop")
        stages.reverse()
        return Chain(index, length, inversions, stages)

    def chain(self, index):
        if index not in self.chains:
            self.chains[index] = self.trace(index)
        return self.chains[index]

    def scan_flops(self):
        return [instance for instance in self.module.instances
                if instance.cell in self.cells and self.cells[instance.cell].kind == "scan_flop"]


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def load_design(netlist, top, cells, blocks, scan_in, scan_out):
    modules, text = read_modules(netlist, structural=True)
    if top not in modules:
        raise NetlistError(f"{netlist} has no module {top}")
    return Design(modules[top], cells, blocks, scan_in, scan_out), text


def harness(design, streams, cycles, clocks, holds, stubs):
    module = design.module
    lines = []
    for cell in sorted(stubs):
        lines += [f"module {cell};", "endmodule", ""]
    lines += ["module scan_flush_harness;", ""]
    lines.append("  logic flush_clock;")
    lines.append("  int flush_cycle;")
    pattern_length = len(next(iter(streams.values())))
    lines.append(f"  logic [{pattern_length - 1}:0] flush_pattern [{design.chain_count()}];")
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port in clocks:
            lines.append(f"  wire {width}{port} = flush_clock;")
        elif module.directions[port] == "input":
            lines.append(f"  logic {width}{port};")
        else:
            lines.append(f"  wire {width}{port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [f"  {module.name} dut (", connections, "  );", ""]

    lines.append("  initial begin")
    for index, stream in sorted(streams.items()):
        # bit t of the literal is the value shifted in before edge t
        bits = "".join(str(bit) for bit in reversed(stream))
        lines.append(f"    flush_pattern[{index}] = {pattern_length}'b{bits};")
    for port in module.ports:
        if port in clocks or module.directions[port] != "input":
            continue
        bounds = module.ranges.get(port, (0, 0))
        lines.append(f"    {port} = {abs(bounds[0] - bounds[1]) + 1}'d{holds.get(port, 0)};")
    lines += [
        "    flush_clock = 1'b0;",
        f"    for (flush_cycle = 0; flush_cycle < {cycles}; flush_cycle++) begin",
        f"      for (int chain = 0; chain < {design.chain_count()}; chain++) begin",
        f"        {design.scan_in}[chain] = flush_cycle < {pattern_length} ? flush_pattern[chain][flush_cycle] : 1'b0;",
        "      end",
        "      #5;",
        f"      $display(\"flush %0d %b\", flush_cycle, {design.scan_out});",
        "      flush_clock = 1'b1;",
        "      #5;",
        "      flush_clock = 1'b0;",
        "    end",
        "    $display(\"flush end\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def patterns(chains, pattern_length, seed):
    values = {}
    for chain in chains:
        generator = random.Random(seed * 1000 + chain.index)
        values[chain.index] = [generator.getrandbits(1) for _ in range(pattern_length)]
    return values


def read_outputs(log, design):
    msb, lsb = design.module.ranges.get(design.scan_out, (0, 0))
    width = abs(msb - lsb) + 1
    outputs = {index: [] for index in range(width)}
    finished = False
    for line in log.splitlines():
        words = line.split()
        if words[:2] == ["flush", "end"]:
            finished = True
        elif len(words) == 3 and words[0] == "flush":
            value = words[2]
            for index in range(width):
                outputs[index].append(value[width - 1 - (index - min(msb, lsb))])
    return outputs, finished


def judge(chain, pattern, seen):
    """Mismatches against the expected stream, and the delay and polarity that fit instead."""
    parity = chain.inversions % 2
    mismatches = 0
    for step, bit in enumerate(pattern):
        value = seen[chain.length + step] if chain.length + step < len(seen) else "x"
        if value != str(bit ^ parity):
            mismatches += 1
    if mismatches == 0:
        return 0, None
    fits = []
    for delay in range(0, len(seen) - len(pattern) + 1):
        for polarity in (0, 1):
            if all(seen[delay + step] == str(bit ^ polarity) for step, bit in enumerate(pattern)):
                fits.append((delay, polarity))
    return mismatches, fits


def simulate(design, chains, folder, models, extra_files, clocks, holds, build_command, run_command, seed):
    folder.mkdir(parents=True, exist_ok=True)
    longest = max(chain.length for chain in chains)
    pattern_length = 2 * longest + 64
    cycles = pattern_length + longest + 1
    used = {instance.cell for instance in design.module.instances}
    for block in design.blocks.values():
        used |= {instance.cell for instance in block.module.instances}
    stubs = {cell for cell in used if cell not in design.cells and cell not in design.blocks}
    expected = patterns(chains, pattern_length, seed)
    harness_file = folder / "scan_flush_harness.sv"
    harness_file.write_text(harness(design, expected, cycles, clocks, holds, stubs))

    files = [str(harness_file)] + [str(Path(path).resolve()) for path in extra_files + models]
    fields = {"top": "scan_flush_harness", "folder": str(folder), "files": " ".join(shlex.quote(f) for f in files)}
    started = time.time()
    build = subprocess.run(build_command.format(**fields), shell=True, capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print((build.stdout + build.stderr)[-3000:])
        raise NetlistError(f"the simulator could not build the harness (exit {build.returncode}), see {folder}/build.log")
    built = time.time()
    run = subprocess.run(run_command.format(**fields), shell=True, capture_output=True, text=True)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    finished = time.time()
    print(f"simulation: {cycles} cycles, pattern of {pattern_length} bits, build {built - started:.0f} s, "
          f"run {finished - built:.0f} s")
    outputs, complete = read_outputs(run.stdout, design)
    if run.returncode or not complete:
        raise NetlistError(f"the simulation did not finish (exit {run.returncode}), see {folder}/run.log")

    failed = []
    for chain in chains:
        mismatches, fits = judge(chain, expected[chain.index], outputs[chain.index])
        if mismatches == 0:
            verdict = "pass"
        else:
            failed.append(chain.index)
            found = ", ".join(f"length {delay} {'inverted' if polarity else 'true'}" for delay, polarity in fits)
            verdict = f"FAIL, {mismatches} of {pattern_length} bits differ; the output fits {found or 'no length'}"
        print(f"chain {chain.index:>2}  length {chain.length:>5}  inversions {chain.inversions:>5}  "
              f"{'inverted' if chain.inversions % 2 else 'true':<8}  {verdict}")
    return failed


def break_link(text, design, chains):
    """A copy of the netlist with the scan input of one flip-flop of the level tied low."""
    own = {instance.name: instance for instance in design.scan_flops()}
    for chain in chains:
        members = [name for name in chain.stages if name in own]
        if len(members) >= 3:
            victim = own[members[len(members) // 2]]
            statement = text[victim.start:victim.end]
            broken, count = re.subn(r"\.SI\s*\((?:[^()]|\([^()]*\))*\)", ".SI(1'b0)", statement)
            if count != 1:
                raise NetlistError(f"cannot find the SI pin of {victim.name}")
            return text[:victim.start] + broken + text[victim.end:], chain.index, victim.name
    raise NetlistError("no chain has three flip-flops of its own level to break")


def take_out_spares(design, spares, on_chains):
    """The level's scan flip-flops less the spare flip-flops, which must be in the netlist and on no chain."""
    cells = {instance.name: instance.cell for instance in design.module.instances}
    for name, master in spares.items():
        if name not in cells:
            raise NetlistError(f"the spare list names {name}, which {design.module.name} lacks")
        if cells[name] != master:
            raise NetlistError(f"spare {name} is {cells[name]} in the netlist and {master} in the list")
        if name in on_chains:
            raise NetlistError(f"spare {name} lies on a chain")
    return [instance for instance in design.scan_flops() if instance.name not in spares]


def unchained(own, on_chains):
    return [instance.name for instance in own if instance.name not in on_chains]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--models", action="append", default=[], help="cell models")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", required=True, type=Path, help="folder for the harness and the build")
    parser.add_argument("--build-command", required=True,
                        help="builds {files} with top module {top} in {folder}")
    parser.add_argument("--run-command", required=True, help="runs what the build made in {folder}")
    parser.add_argument("--spares", type=Path,
                        help="spare list of the level, whose flip-flops are on no chain and are taken out by name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="also flush a copy with one chain link broken, which must fail on that chain alone")
    args = parser.parse_args()

    try:
        spares = read_spare_flops(args.spares) if args.spares else {}
        cells = read_cells(args.models)
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            blocks[name], _ = load_design(path, name, cells, {}, args.scan_in, args.scan_out)
        design, text = load_design(args.netlist, args.top, cells, blocks, args.scan_in, args.scan_out)
        holds = {}
        for entry in args.hold:
            port, _, value = entry.partition("=")
            holds[port] = int(value)
        for port in list(holds) + args.clock + [args.scan_in, args.scan_out]:
            if port not in design.module.directions:
                raise NetlistError(f"{args.top} has no port {port}")

        chains = [design.chain(index) for index in range(design.chain_count())]
        on_chains = {name for chain in chains for name in chain.stages}
        own = take_out_spares(design, spares, on_chains)
        missing = unchained(own, on_chains)
        print(f"{args.top}: {len(chains)} chains, {len(own)} scan flip-flops of its own, "
              f"{sum(chain.length for chain in chains)} stages in all")
        if args.spares:
            spare_scan = len(design.scan_flops()) - len(own)
            print(f"{args.top}: {spare_scan} spare scan flip-flops taken out by the list, "
                  f"of {len(spares)} spare flip-flops in {args.spares}")
        if missing:
            raise NetlistError(f"{len(missing)} scan flip-flops are on no chain, {missing[0]} first")

        block_netlists = [entry.partition("=")[2] for entry in args.block]
        failed = simulate(design, chains, args.work / "flush", args.models, [args.netlist] + block_netlists,
                          args.clock, holds, args.build_command, args.run_command, args.seed)
        if failed:
            print(f"scan flush FAIL: chains {' '.join(map(str, failed))}")
            return 1
        print("scan flush PASS")

        if args.self_test:
            broken_text, broken_chain, victim = break_link(text, design, chains)
            copy = args.work / "self_test" / Path(args.netlist).name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(broken_text)
            print(f"self-test: {victim} on chain {broken_chain} takes its scan input from a constant")
            broken, _ = load_design(copy, args.top, cells, blocks, args.scan_in, args.scan_out)
            failed = simulate(broken, chains, args.work / "self_test", args.models, [copy] + block_netlists,
                              args.clock, holds, args.build_command, args.run_command, args.seed)
            if failed != [broken_chain]:
                print(f"self-test FAIL: chain {broken_chain} was broken, the flush failed chains {failed or 'none'}")
                return 1
            print(f"self-test PASS: the flush failed chain {broken_chain} alone")

            # a spare flip-flop that the list leaves out is on no chain like
            # any other scan flip-flop
            if args.spares:
                scan_spares = sorted(instance.name for instance in design.scan_flops() if instance.name in spares)
                if not scan_spares:
                    print("self-test FAIL: the spare list names no scan flip-flop to leave out")
                    return 1
                unlisted = scan_spares[0]
                kept = {name: master for name, master in spares.items() if name != unlisted}
                missing = unchained(take_out_spares(design, kept, on_chains), on_chains)
                if missing != [unlisted]:
                    print(f"self-test FAIL: with {unlisted} left out of the spare list, "
                          f"the flip-flops on no chain were {missing or 'none'}")
                    return 1
                print(f"self-test PASS: with {unlisted} left out of the spare list, it is on no chain and fails")
    except (SpareListError, NetlistError) as error:
        print(f"scan flush FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
