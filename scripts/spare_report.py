#!/usr/bin/env python3
"""Spare cells of one level: their map, clusters, masters, ties and reach to every register."""
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

DEFAULT_RADIUS_UM = 20.0
PER_CLUSTER = {"nand2": 2, "nor2": 2, "inv": 2, "buf": 1, "aoi22": 1, "oai22": 1, "ao22": 1, "xor2": 1, "hb": 2}
FLOPS_PER_FAMILY = 2
TIES = ("tielo", "tiehi")
TYPES = (*PER_CLUSTER, "flop", *TIES)
TYPE_FAMILY = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "buf": "BUF", "aoi22": "AOI22", "oai22": "OAI22",
               "ao22": "AO22", "xor2": "XOR2", "hb": r"HB\d+", "tielo": "TIELO", "tiehi": "TIEHI"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9_]+?)x(?P<drive>p?\d+(?:p\d+)?[A-Za-z]*)_ASAP7_75t_(?P<vt>SL|L|R)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCKED_NOT_REGISTER = re.compile(r"^(ICG|DHL|DLL)")
# the kit's set and reset pins are active low, so a spare holds them high
ASYNC_PINS = {"SETN", "RESETN"}
PLACED = ("PLACED", "FIXED")
ROTATED = {"E", "W", "FE", "FW"}
SHOWN = 10

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}

Component = namedtuple("Component", "master x y orient status")
Spare = namedtuple("Spare", "name master type cluster site_x site_y")
Used = namedtuple("Used", "name master type cluster site_x site_y function")
Problem = namedtuple("Problem", "kind subject text")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def direction(self, pin):
        direction, use = self.pins.get(pin, (None, None))
        if direction is None and self.kind.startswith("CORE TIE") and use == "SIGNAL":
            return "OUTPUT"
        return direction

    def signal_pins(self):
        return [pin for pin, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")]

    def clocked(self):
        return any(use == "CLOCK" for _, use in self.pins.values())


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}

    def copy(self):
        other = Design()
        other.name, other.units, other.die = self.name, self.units, self.die
        other.components, other.nets, other.pin_net = self.components, self.nets, self.pin_net
        return other


def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def cluster_key(cluster):
    return (0, int(cluster), "") if cluster.isdigit() else (1, 0, cluster)


def drive_value(drive):
    parts = re.match(r"(\d*)(?:p(\d+))?", drive)
    return int(parts.group(1) or 0) + (float("0." + parts.group(2)) if parts.group(2) else 0.0)


def flop_family(master):
    parts = CELL_NAME.match(master)
    return parts.group("family") if parts else master


def read_lef(paths, problems):
    macros = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            problems.append(Problem("input", path, f"cannot read cell LEF {path}: {error.strerror}"))
            continue
        found = 0
        macro = pin = None
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = macros[words[1]] = Macro(words[1])
                    pin = None
                    found += 1
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = (None, None)
                elif pin is not None and key in ("DIRECTION", "USE") and len(words) > 1:
                    direction, use = macro.pins[pin]
                    macro.pins[pin] = (words[1], use) if key == "DIRECTION" else (direction, words[1])
                elif pin is None and key == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif pin is None and key == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
        print(f"read cell LEF {path}: {found} macros")
        if not found:
            problems.append(Problem("input", path, f"no macro in cell LEF {path}"))
    return macros


def connections(words):
    """(instance, pin) pairs of one line of a net, and whether pairs, routing or nothing follow."""
    pins = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            return pins, "route"
        if word == ";":
            return pins, None
        try:
            close = words.index(")", index) if word == "(" else index
        except ValueError:
            close = index
        inner = words[index + 1:close]
        if len(inner) < 2 or "(" in inner or inner[0] == "*" or inner[2:3] not in ([], ["+"]):
            return None, "route"
        pins.append(("PIN" if inner[0] == "PIN" else plain(inner[0]), plain(inner[1])))
        index = close + 1
    return pins, "pins"


def read_def(path, problems):
    design = Design()
    try:
        stream = open(path, buffering=1 << 20)
    except OSError as error:
        problems.append(Problem("input", path, f"cannot read DEF {path}: {error.strerror}"))
        return None

    def unparsed(number, line, why):
        problems.append(Problem("input", f"{path}:{number}", f"{path}:{number}: {why}: {line.strip()[:120]}"))

    section = None
    declared = {}
    statement = ""
    net = None
    net_state = None
    seen = set()
    with stream:
        for number, line in enumerate(stream, 1):
            if net_state == "route":
                if line.rstrip().endswith(";"):
                    net_state = None
                continue
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 4 or words[0] != "-" or words[2] in ("+", ";") or words[-1] != ";":
                    unparsed(number, line, "component not understood")
                    continue
                name = plain(words[1])
                location = next((index for index, word in enumerate(words) if word in PLACED or word == "COVER"), None)
                try:
                    if location is None:
                        component = Component(words[2], None, None, None, "UNPLACED")
                    else:
                        if words[location + 1] != "(" or words[location + 4] != ")":
                            raise ValueError
                        component = Component(words[2], float(words[location + 2]), float(words[location + 3]),
                                              words[location + 5], words[location])
                except (ValueError, IndexError):
                    unparsed(number, line, "component location not understood")
                    continue
                if name in design.components:
                    problems.append(Problem("input", name, f"component {name} appears twice in {path}"))
                design.components[name] = component
                continue
            if section == "NETS":
                if net_state is None:
                    if line.startswith("END NETS"):
                        section = None
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 2:
                        unparsed(number, line, "net not understood")
                        continue
                    net = plain(words[1])
                    if net in design.nets:
                        problems.append(Problem("input", net, f"net {net} appears twice in {path}"))
                    design.nets[net] = []
                    words = words[2:]
                else:
                    words = line.split()
                pins, net_state = connections(words)
                if net_state == "route" and line.rstrip().endswith(";"):
                    net_state = None
                if pins is None:
                    unparsed(number, line, "net connection not understood")
                    continue
                for instance, pin in pins:
                    design.nets[net].append((instance, pin))
                    if (instance, pin) in design.pin_net and instance != "PIN":
                        problems.append(Problem("input", f"{instance} {pin}", f"pin {instance} {pin} is on nets "
                                                f"{design.pin_net[(instance, pin)]} and {net}"))
                    design.pin_net[(instance, pin)] = net
                continue
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                words = line.split()
                section = words[0]
                if section in seen:
                    unparsed(number, line, f"second {section} section")
                seen.add(section)
                try:
                    declared[section] = int(words[1])
                except (IndexError, ValueError):
                    unparsed(number, line, "section count not understood")
                continue
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(word) for word in words[1:] if word not in ("(", ")", ";")]
                    xs, ys = points[0::2], points[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
            except (IndexError, ValueError):
                unparsed(number, line, "header line not understood")

    if section is not None or net_state is not None:
        problems.append(Problem("input", path, f"{path} ends inside its {section or 'NETS'} section"))
    for section, store in (("COMPONENTS", design.components), ("NETS", design.nets)):
        if section not in seen:
            problems.append(Problem("input", path, f"{path} has no {section} section"))
        elif declared.get(section) != len(store):
            problems.append(Problem("input", path, f"{path} declares {declared.get(section)} {section.lower()} "
                                    f"but {len(store)} were read"))
    for field, value in (("DESIGN", design.name), ("UNITS", design.units), ("DIEAREA", design.die)):
        if value is None:
            problems.append(Problem("input", path, f"{path} has no {field}"))
    die = design.die or (0, 0, 0, 0)
    units = design.units or 1
    print(f"read DEF {path}: design {design.name}, {units:g} units a micron, "
          f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(design.components):,} components, {len(design.nets):,} nets, {len(design.pin_net):,} net pins")
    return design


def read_spares(path, problems, used=False):
    spares = []
    try:
        stream = open(path)
    except OSError as error:
        problems.append(Problem("input", path, f"cannot read {'used ' if used else ''}spare list {path}: "
                                f"{error.strerror}"))
        return spares
    names = set()
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            where = f"{path}:{number}"
            try:
                if len(fields) != (7 if used else 6):
                    raise ValueError(f"{'seven' if used else 'six'} fields expected")
                name, master, kind, cluster = fields[:4]
                if kind not in TYPES:
                    raise ValueError(f"type {kind} unknown")
                spare = Spare(name, master, kind, cluster, float(fields[4]), float(fields[5]))
                if used:
                    spare = Used(*spare, fields[6])
            except ValueError as error:
                problems.append(Problem("input", where, f"{where}: {error}: {text[:120]}"))
                continue
            if name in names:
                problems.append(Problem("input", where, f"{where}: spare {name} is listed twice"))
                continue
            names.add(name)
            spares.append(spare)
    clusters = {spare.cluster for spare in spares}
    if used:
        print(f"read used spare list {path}: {len(spares)} used spares in {len(clusters)} clusters")
        if not spares:
            problems.append(Problem("input", path, f"used spare list {path} lists no spare"))
        return spares
    print(f"read spare list {path}: {len(spares)} spares in {len(clusters)} clusters")
    if not spares:
        problems.append(Problem("input", path, f"spare list {path} lists no spare"))
    return spares


def count_synthesized(path, module, problems):
    cells = Counter()
    inside = False
    try:
        stream = open(path, buffering=1 << 20)
    except OSError as error:
        problems.append(Problem("input", path, f"cannot read netlist {path}: {error.strerror}"))
        return None
    with stream:
        for line in stream:
            if not inside:
                header = re.match(r"\s*module\s+([\w$]+)", line)
                inside = bool(header) and header.group(1) == module
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    blocks = cells.pop("failover_pipe", 0)
    total = sum(cells.values())
    standard = sum(number for master, number in cells.items() if STANDARD_CELL.search(master))
    print(f"read netlist {path}: module {module}, {total:,} cells ({standard:,} standard cells, "
          f"{total - standard:,} others), {blocks} failover_pipe instances not counted")
    if not total:
        problems.append(Problem("input", path, f"no cell of module {module} found in {path}"))
        return None
    return total


class Grid:
    """Nearest point by buckets of a fixed size, searched ring by ring."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for name, x, y in points:
            self.buckets[(math.floor(x / size), math.floor(y / size))].append((x, y, name))
        columns = [column for column, _ in self.buckets]
        rows = [row for _, row in self.buckets]
        self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def nearest(self, x, y):
        column, row = math.floor(x / self.size), math.floor(y / self.size)
        low_column, low_row, high_column, high_row = self.bounds
        first = max(0, low_column - column, column - high_column, low_row - row, row - high_row)
        last = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best = (math.inf, None)
        for ring in range(first, last + 1):
            for cell in self.ring(column, row, ring):
                for point_x, point_y, name in self.buckets.get(cell, ()):
                    distance = math.hypot(point_x - x, point_y - y)
                    if distance < best[0]:
                        best = (distance, name)
            if best[0] <= ring * self.size:
                break
        return best

    @staticmethod
    def ring(column, row, ring):
        if ring == 0:
            yield (column, row)
            return
        for step in range(-ring, ring + 1):
            yield (column + step, row - ring)
            yield (column + step, row + ring)
        for step in range(-ring + 1, ring):
            yield (column - ring, row + step)
            yield (column + ring, row + step)


class Kit:
    def __init__(self, macros):
        self.macros = macros
        self.drives = defaultdict(list)
        for name in macros:
            parts = CELL_NAME.match(name)
            if parts:
                self.drives[(parts.group("family"), parts.group("vt"))].append(parts.group("drive"))
        self.sequential = {}

    def box(self, component, units):
        macro = self.macros.get(component.master)
        if macro is None or macro.width is None or component.status not in PLACED:
            return None
        width, height = (macro.height, macro.width) if component.orient in ROTATED else (macro.width, macro.height)
        x, y = component.x / units, component.y / units
        return x, y, x + width, y + height

    def centre(self, component, units):
        box = self.box(component, units)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def is_register_master(self, master):
        # true for a flip-flop, None for a clocked cell of no known kind
        if master not in self.sequential:
            macro = self.macros.get(master)
            if FLOP.match(master):
                self.sequential[master] = True
            elif macro is not None and macro.clocked() and not CLOCKED_NOT_REGISTER.match(master):
                self.sequential[master] = None
            else:
                self.sequential[master] = False
        return self.sequential[master]

    def master_fault(self, master):
        parts = CELL_NAME.match(master)
        if master not in self.macros or not parts:
            return "is not a cell of the kit's cell LEFs"
        if parts.group("vt") != "L":
            return "is not LVT"
        drive = parts.group("drive")
        if drive in ("1", "2"):
            return None
        drives = self.drives[(parts.group("family"), "L")]
        if "1" not in drives and drive == min(drives, key=drive_value):
            return None
        return f"has drive x{drive}, neither x1, x2 nor the smallest of a family without x1"

    def type_fault(self, spare):
        parts = CELL_NAME.match(spare.master)
        family = parts.group("family") if parts else ""
        if spare.type == "flop":
            return None if FLOP.match(family) else f"is listed as a flop but {spare.master} is no flip-flop"
        if not re.fullmatch(TYPE_FAMILY[spare.type], family):
            return f"is listed as {spare.type} but its master is {spare.master}"
        return None


class Result:
    def __init__(self):
        self.problems = []
        self.registers = {}
        self.families = Counter()
        self.places = {}
        self.worst = {}
        self.units = {}
        self.counts = {}
        self.required = {}
        self.foreign = Counter()
        self.reach = {}
        self.beyond = Counter()
        self.used_places = {}

    def fail(self, kind, subject, text):
        self.problems.append(Problem(kind, subject, text))


def spare_key(spare):
    return ("flop", flop_family(spare.master)) if spare.type == "flop" else spare.type


def key_name(key):
    return f"flop {key[1]}" if isinstance(key, tuple) else key


def analyse(design, spares, kit, radius, eco=None):
    result = Result()
    units = design.units
    by_name = {spare.name: spare for spare in spares}

    # registers and their places
    for name, component in design.components.items():
        if name in by_name:
            continue
        kind = kit.is_register_master(component.master)
        if kind is None:
            result.fail("register", name, f"{name} is a clocked cell {component.master} of no known kind")
        elif kind:
            place = kit.centre(component, units)
            if place is None:
                result.fail("register", name, f"register {name} ({component.master}) has no place or no size")
                continue
            result.registers[name] = place
            result.families[flop_family(component.master)] += 1
        elif component.master not in kit.macros:
            result.foreign[component.master] += 1
    if not result.registers:
        result.fail("register", design.name, f"{design.name} has no register")

    # nets against components
    for net, pins in design.nets.items():
        for instance, _ in pins:
            if instance != "PIN" and instance not in design.components:
                result.fail("def", (net, instance), f"net {net} names {instance}, which is not a component")

    # spares unchanged and placed
    x0, y0, x1, y1 = (value / units for value in design.die)
    intact = []
    for spare in spares:
        component = design.components.get(spare.name)
        if component is None:
            result.fail("unchanged", spare.name, f"spare {spare.name} is not in the DEF")
        elif component.master != spare.master:
            result.fail("unchanged", spare.name, f"spare {spare.name} is {component.master} in the DEF, "
                        f"listed as {spare.master}")
        elif component.status not in PLACED:
            result.fail("unchanged", spare.name, f"spare {spare.name} is not placed")
        else:
            box = kit.box(component, units)
            if box is None:
                result.fail("unchanged", spare.name, f"spare {spare.name} has no size in the cell LEFs")
                continue
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                result.fail("unchanged", spare.name, f"spare {spare.name} is not inside the die")
            result.places[spare.name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, component.orient)
            intact.append(spare)

    # masters and types
    faults = defaultdict(list)
    for spare in spares:
        fault = kit.master_fault(spare.master)
        if fault:
            faults[(spare.master, fault)].append(spare.name)
        fault = kit.type_fault(spare)
        if fault:
            result.fail("master", spare.name, f"spare {spare.name} {fault}")
    for (master, fault), names in sorted(faults.items()):
        result.fail("master", master, f"{master} {fault} ({len(names)} spares, such as {names[0]})")

    # cluster contents
    result.required = dict(PER_CLUSTER)
    for family in sorted(result.families):
        result.required[("flop", family)] = FLOPS_PER_FAMILY
    for spare in intact:
        if not kit.type_fault(spare):
            result.counts.setdefault(spare.cluster, Counter())[spare_key(spare)] += 1
    for cluster in sorted({spare.cluster for spare in spares}, key=cluster_key):
        held = result.counts.setdefault(cluster, Counter())
        for key, needed in result.required.items():
            if held[key] < needed and eco is None:
                result.fail("cluster", (cluster, key), f"cluster {cluster} holds {held[key]} {key_name(key)} "
                            f"of the {needed} required")

    # nearest spare of every required type
    for register in result.registers:
        unit = unit_of(register)
        distance, count = result.units.get(unit, (-1.0, 0))
        result.units[unit] = (distance, count + 1)
    for key in result.required:
        points = [(spare.name, *result.places[spare.name][:2]) for spare in intact
                  if spare_key(spare) == key and not kit.type_fault(spare)]
        if not points:
            if eco is None:
                result.fail("radius", key, f"no spare {key_name(key)} in the level")
            else:
                result.worst[key] = (math.inf, None, None)
                result.beyond[key] = len(result.registers)
            continue
        grid = Grid(points, max(radius, 1.0))
        worst = (-1.0, None, None)
        for register, (x, y) in result.registers.items():
            distance, nearest = grid.nearest(x, y)
            result.reach.setdefault(register, {})[key] = (distance, nearest)
            if distance > worst[0]:
                worst = (distance, register, nearest)
            unit = unit_of(register)
            if distance > result.units.get(unit, (-1.0, 0))[0]:
                result.units[unit] = (distance, result.units.get(unit, (0, 0))[1])
            if distance > radius:
                result.beyond[key] += 1
                if eco is None:
                    result.fail("radius", register, f"register {register} is {distance:.3f} um from the nearest "
                                f"{key_name(key)} ({nearest}), beyond {radius:g} um")
        result.worst[key] = worst

    # ties and open outputs
    for spare in spares:
        component = design.components.get(spare.name)
        macro = kit.macros.get(component.master) if component else None
        if macro is None or spare.type in TIES:
            continue
        if eco is not None:
            check_unused(design, kit, by_name, spare, macro, result)
            continue
        for pin in macro.signal_pins():
            direction = macro.direction(pin)
            net = design.pin_net.get((spare.name, pin))
            if direction == "OUTPUT":
                if net is not None and len(design.nets[net]) > 1:
                    others = [f"{instance} {other}" for instance, other in design.nets[net] if instance != spare.name]
                    result.fail("output", (spare.name, pin), f"output {spare.name} {pin} is on net {net} with "
                                f"{', '.join(others[:3])}")
            elif direction == "INPUT":
                check_tie(design, kit, by_name, spare, pin, net, result)
            else:
                result.fail("tie", (spare.name, pin), f"pin {spare.name} {pin} has no known direction")
    if eco is not None:
        check_lists(spares, eco, result)
        check_base(design, spares, kit, eco, result)
        check_used(design, kit, by_name, eco, result)
    return result


class Eco:
    """The spares that a metal-only ECO used, and the layout and spare list it started from."""

    def __init__(self, used, base, base_spares):
        self.used = used
        self.base = base
        self.base_spares = {spare.name: spare for spare in base_spares}


def net_drivers(design, kit, net, skip):
    """Pins that may drive a net, each with its direction, the pin skip aside."""
    found = []
    for instance, pin in design.nets.get(net, ()):
        if (instance, pin) == skip:
            continue
        if instance == "PIN":
            found.append((instance, pin, "PORT"))
            continue
        component = design.components.get(instance)
        macro = kit.macros.get(component.master) if component else None
        direction = macro.direction(pin) if macro else None
        if direction != "INPUT":
            found.append((instance, pin, direction or "UNKNOWN"))
    return found


def tied(drivers, by_name, cluster):
    return bool(drivers) and all(direction == "OUTPUT" and instance in by_name and by_name[instance].type in TIES
                                 and by_name[instance].cluster == cluster for instance, _, direction in drivers)


def pin_uses(design, kit, by_name, spare, macro, result):
    """The pins of a spare that are off its tie or drive a load; floating inputs fail."""
    uses = []
    for pin in sorted(macro.signal_pins()):
        direction = macro.direction(pin)
        net = design.pin_net.get((spare.name, pin))
        if direction == "OUTPUT":
            if net is not None and len(design.nets[net]) > 1:
                uses.append(f"output {pin} on net {net}")
        elif direction == "INPUT":
            drivers = net_drivers(design, kit, net, (spare.name, pin)) if net is not None else []
            if not drivers:
                where = "on no net" if net is None else f"on net {net}, which nothing drives"
                result.fail("floating", (spare.name, pin), f"input {spare.name} {pin} is floating, {where}")
            elif not tied(drivers, by_name, spare.cluster):
                uses.append(f"input {pin} on net {net}")
        else:
            result.fail("tie", (spare.name, pin), f"pin {spare.name} {pin} has no known direction")
    return uses


def check_unused(design, kit, by_name, spare, macro, result):
    uses = pin_uses(design, kit, by_name, spare, macro, result)
    if uses:
        result.fail("unlisted", spare.name, f"spare {spare.name} is in use ({', '.join(uses[:3])}) "
                    f"but the used list does not name it")


def check_lists(spares, eco, result):
    # every spare of the base in exactly one list, as the base lists it
    unused = {spare.name: spare for spare in spares}
    used = {spare.name: spare for spare in eco.used}
    for name, base in eco.base_spares.items():
        if name in unused and name in used:
            result.fail("listed", name, f"spare {name} is in both the spare list and the used list")
        elif name not in unused and name not in used:
            result.fail("listed", name, f"spare {name} of the base is in neither the spare list nor the used list")
        elif name in unused and unused[name] != base:
            result.fail("listed", name, f"spare {name} is listed as {' '.join(map(str, unused[name][1:]))}, "
                        f"the base lists {' '.join(map(str, base[1:]))}")
    for spare in spares:
        if spare.name not in eco.base_spares:
            result.fail("listed", spare.name, f"spare {spare.name} is no spare of the base")


def component_changes(before, after, units):
    changes = []
    for field, old, new in zip(("cell", "x", "y", "orientation", "status"), before, after):
        if old != new:
            if field in ("x", "y") and old is not None and new is not None:
                old, new = f"{old / units:.3f}", f"{new / units:.3f} um"
            changes.append(f"{field} {old} to {new}")
    return changes


def check_base(design, spares, kit, eco, result):
    # unused spares and ties as the base placed and connected them
    for spare in spares:
        component = design.components.get(spare.name)
        before = eco.base.components.get(spare.name)
        if component is None or before is None:
            if before is None:
                result.fail("unchanged", spare.name, f"spare {spare.name} is not in the base DEF")
            continue
        changes = component_changes(before, component, design.units)
        macro = kit.macros.get(before.master)
        pins = set(macro.signal_pins()) if macro else set()
        macro = kit.macros.get(component.master)
        pins |= set(macro.signal_pins()) if macro else set()
        for pin in sorted(pins):
            old, new = eco.base.pin_net.get((spare.name, pin)), design.pin_net.get((spare.name, pin))
            if old != new:
                changes.append(f"pin {pin} from net {old or '(none)'} to {new or '(none)'}")
        if changes:
            result.fail("unchanged", spare.name, f"{'tie' if spare.type in TIES else 'spare'} {spare.name} changed "
                        f"since the base: {'; '.join(changes[:3])}")


def check_used(design, kit, by_name, eco, result):
    units = design.units
    for spare in eco.used:
        base = eco.base_spares.get(spare.name)
        if base is None:
            result.fail("used", spare.name, f"used spare {spare.name} is no spare of the base")
        elif tuple(spare[:6]) != tuple(base):
            result.fail("used", spare.name, f"used spare {spare.name} is listed as {' '.join(map(str, spare[1:6]))}, "
                        f"the base lists {' '.join(map(str, base[1:]))}")
        component = design.components.get(spare.name)
        before = eco.base.components.get(spare.name)
        if component is None:
            result.fail("used", spare.name, f"used spare {spare.name} is not in the DEF")
            continue
        if component.master != spare.master:
            result.fail("used", spare.name, f"used spare {spare.name} is {component.master} in the DEF, "
                        f"listed as {spare.master}")
        changes = component_changes(before, component, units) if before is not None else []
        if changes:
            result.fail("used", spare.name, f"used spare {spare.name} changed since the base: {'; '.join(changes)}")
        macro = kit.macros.get(component.master)
        box = kit.box(component, units)
        if macro is None or box is None:
            result.fail("used", spare.name, f"used spare {spare.name} has no size in the cell LEFs")
            continue
        result.used_places[spare.name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, component.orient)
        if not pin_uses(design, kit, by_name, spare, macro, result):
            result.fail("used", spare.name, f"used spare {spare.name} ({spare.function}) is as the base left it: "
                        f"every input on its tie, its output open")


def check_tie(design, kit, by_name, spare, pin, net, result):
    label = "clock pin" if pin == "CLK" else "input"
    if net is None:
        result.fail("tie", (spare.name, pin), f"{label} {spare.name} {pin} is floating")
        return
    ties, drivers, unknown = [], [], []
    for instance, other_pin in design.nets[net]:
        if (instance, other_pin) == (spare.name, pin):
            continue
        component = design.components.get(instance)
        macro = kit.macros.get(component.master) if component else None
        direction = macro.direction(other_pin) if macro else None
        if direction == "INPUT":
            continue
        driver = by_name.get(instance)
        if direction == "OUTPUT" and driver is not None and driver.type in TIES:
            ties.append(driver)
        elif direction in ("OUTPUT", "INOUT"):
            drivers.append(f"{instance} {other_pin}")
        else:
            unknown.append(f"{instance} {other_pin}")
    if drivers:
        result.fail("tie", (spare.name, pin), f"{label} {spare.name} {pin} is on net {net}, also driven by "
                    f"{', '.join(drivers[:3])}")
    if unknown:
        result.fail("tie", (spare.name, pin), f"{label} {spare.name} {pin} is on net {net} with "
                    f"{', '.join(unknown[:3])}, of no known direction")
    if not any(tie.cluster == spare.cluster for tie in ties):
        result.fail("tie", (spare.name, pin), f"{label} {spare.name} {pin} is on net {net}, driven by no tie cell "
                    f"of cluster {spare.cluster}")
        return
    levels = {tie.type for tie in ties}
    wanted = "tiehi" if pin in ASYNC_PINS else "tielo"
    if levels != {wanted}:
        result.fail("tie", (spare.name, pin), f"{label} {spare.name} {pin} is on net {net}, driven by "
                    f"{' and '.join(sorted(levels))} instead of {wanted}")


def print_registers(result):
    print(f"registers: {len(result.registers):,} "
          f"({', '.join(f'{family} {number:,}' for family, number in sorted(result.families.items()))})")
    if result.foreign:
        print("components outside the cell LEFs: "
              + ", ".join(f"{number} {master}" for master, number in sorted(result.foreign.items())))


def print_units(result):
    print("farthest register of each unit, at its distance to the nearest spare of the type that lies farthest from it")
    print(f"{'unit':40} {'registers':>9} {'um':>7}")
    for unit, (distance, count) in sorted(result.units.items()):
        print(f"{unit:40} {count:9,} {distance:7.2f}")


def print_report(result, spares, synthesized, radius):
    print_registers(result)

    print()
    clusters = sorted({spare.cluster for spare in spares}, key=cluster_key)
    listed = Counter(spare_key(spare) for spare in spares)
    keys = list(result.required) + sorted({key for key in listed if key not in result.required}, key=str)
    print(f"{'type':16} {'required':>8} {'listed':>7} {'fewest':>7} {'most':>7}")
    for key in keys:
        held = [result.counts.get(cluster, Counter())[key] for cluster in clusters] or [0]
        needed = result.required.get(key, "-")
        print(f"{key_name(key):16} {needed:>8} {listed[key]:7} {min(held):7} {max(held):7}")
    ties = sum(1 for spare in spares if spare.type in TIES)
    cells = len(spares) - ties
    if synthesized:
        print(f"spare cells {cells:,} ({100.0 * cells / synthesized:.2f}% of {synthesized:,} synthesized cells), "
              f"tie cells {ties:,} ({100.0 * ties / synthesized:.2f}%)")

    print()
    print(f"{'cluster':>7} {'site x':>8} {'site y':>8} {'cells':>6} {'ties':>5} {'farthest from site um':>22}")
    for cluster in clusters:
        members = [spare for spare in spares if spare.cluster == cluster]
        site = (members[0].site_x, members[0].site_y)
        spread = [math.hypot(result.places[spare.name][0] - site[0], result.places[spare.name][1] - site[1])
                  for spare in members if spare.name in result.places]
        ties_held = sum(1 for spare in members if spare.type in TIES)
        farthest = f"{max(spread):22.2f}" if spread else f"{'-':>22}"
        print(f"{cluster:>7} {site[0]:8.2f} {site[1]:8.2f} {len(members) - ties_held:6} {ties_held:5} {farthest}")

    print()
    print(f"farthest register from a spare of each type, radius {radius:g} um")
    print(f"{'type':16} {'um':>7}  {'register':40} nearest spare")
    for key, (distance, register, nearest) in result.worst.items():
        print(f"{key_name(key):16} {distance:7.2f}  {register or '-':40} {nearest or '-'}")

    print()
    print_units(result)


def print_coverage(result, spares, synthesized, radius, eco):
    # after a metal-only ECO: what is left, as figures
    print_registers(result)
    print()
    clusters = sorted({spare.cluster for spare in eco.base_spares.values()}, key=cluster_key)
    keys = list(result.required) + list(TIES)
    before = Counter(spare_key(spare) for spare in eco.base_spares.values())
    used = Counter(spare_key(spare) for spare in eco.used)
    listed = Counter(spare_key(spare) for spare in spares)
    print(f"spare cells left: {len(eco.used)} of the base's {len(eco.base_spares)} spare and tie cells are used")
    print(f"{'type':16} {'base':>6} {'used':>6} {'unused':>6} {'fewest':>7} {'most':>7} {'clusters without':>17}")
    for key in keys:
        held = [result.counts.get(cluster, Counter())[key] for cluster in clusters] or [0]
        print(f"{key_name(key):16} {before[key]:6} {used[key]:6} {listed[key]:6} {min(held):7} {max(held):7} "
              f"{held.count(0):17}")
    cells = sum(number for key, number in listed.items() if key not in TIES)
    if synthesized:
        print(f"unused spare cells {cells:,} ({100.0 * cells / synthesized:.2f}% of {synthesized:,} synthesized cells)")

    print()
    print("unused spares of each cluster, and the cluster's used spares")
    heads = [key[1] if isinstance(key, tuple) else key for key in keys]
    widths = [max(len(head), 3) for head in heads]
    print(f"{'cluster':>7}" + "".join(f" {head:>{width}}" for head, width in zip(heads, widths)) + f" {'used':>5}")
    used_in = Counter(spare.cluster for spare in eco.used)
    for cluster in clusters:
        held = result.counts.get(cluster, Counter())
        print(f"{cluster:>7}" + "".join(f" {held[key]:{width}}" for key, width in zip(keys, widths))
              + f" {used_in[cluster]:5}")

    print()
    print(f"farthest register from an unused spare of each type, and the registers beyond {radius:g} um")
    print(f"{'type':16} {'um':>7} {'beyond':>7}  {'register':40} nearest unused spare")
    for key, (distance, register, nearest) in result.worst.items():
        shown = f"{distance:7.2f}" if math.isfinite(distance) else f"{'none':>7}"
        print(f"{key_name(key):16} {shown} {result.beyond[key]:7,}  {register or '-':40} {nearest or '-'}")

    print()
    print_units(result)

    print()
    print("used spares")
    print(f"{'instance':24} {'master':24} {'type':6} {'cluster':>7}  function")
    for spare in sorted(eco.used, key=lambda spare: (cluster_key(spare.cluster), spare.type, spare.name)):
        print(f"{spare.name:24} {spare.master:24} {spare.type:6} {spare.cluster:>7}  {spare.function}")


# a register's unit: its first two levels of hierarchy, or the level's own
def unit_of(register):
    parts = register.split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(level)"


def print_problems(problems):
    shown = Counter()
    for problem in problems:
        shown[problem.kind] += 1
        if shown[problem.kind] <= SHOWN:
            print(f"fail {problem.kind}: {problem.text}")
    for kind, number in shown.items():
        if number > SHOWN:
            print(f"fail {kind}: {number - SHOWN} more of this kind")


def write_map(path, spares, result, eco=None):
    rows = [(spare.name, spare.master, spare.type, spare.cluster, *result.places[spare.name])
            for spare in spares if spare.name in result.places]
    if eco is not None:
        rows = [(*row, "unused", "") for row in rows]
        rows += [(spare.name, spare.master, spare.type, spare.cluster, *result.used_places[spare.name], "used",
                  spare.function) for spare in eco.used if spare.name in result.used_places]
    rows.sort(key=lambda row: (cluster_key(row[3]), row[2], row[0]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "master", "type", "cluster", "x_um", "y_um", "orientation"]
                        + (["use", "function"] if eco is not None else []))
        for name, master, kind, cluster, x, y, orient, *use in rows:
            writer.writerow([name, master, kind, cluster, f"{x:.3f}", f"{y:.3f}", orient, *use])
    used = f", {len(result.used_places)} of them used" if eco is not None else ""
    print(f"wrote spare map {path}: {len(rows)} spares{used}")


def write_reach(path, result):
    keys = list(result.required)
    names = [key_name(key).replace(" ", "_") for key in keys]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["register", "unit", "x_um", "y_um"]
                        + [column for name in names for column in (f"{name}_um", f"{name}_spare")])
        for register in sorted(result.registers):
            x, y = result.registers[register]
            reach = result.reach.get(register, {})
            cells = []
            for key in keys:
                distance, nearest = reach.get(key, (math.inf, None))
                cells += [f"{distance:.3f}" if math.isfinite(distance) else "", nearest or ""]
            writer.writerow([register, unit_of(register), f"{x:.3f}", f"{y:.3f}", *cells])
    print(f"wrote register reach {path}: {len(result.registers):,} registers, the nearest spare of {len(keys)} types")


def drop_pins(design, pins):
    nets = dict(design.nets)
    pin_net = dict(design.pin_net)
    for pin in pins:
        net = pin_net.pop(pin, None)
        if net is not None:
            nets[net] = [other for other in nets[net] if other != pin]
    design.nets, design.pin_net = nets, pin_net


def moved_register(design, spares, kit, real, radius):
    if not real.registers or not real.places:
        return None, "no register or no placed spare to move it from"
    name = min(real.registers)
    gap = max(30.0, 1.5 * radius)
    east = max(x for x, _, _ in real.places.values()) + gap
    damaged = design.copy()
    damaged.components = dict(design.components)
    component = damaged.components[name]
    shift = (east - real.registers[name][0]) * design.units
    damaged.components[name] = component._replace(x=component.x + shift)
    return (damaged, spares, ("radius", name)), \
        f"register {name} moved to x {east:.2f} um, {gap:g} um east of every spare"


def removed_type(design, spares, kit, real, radius):
    for cluster in sorted(real.counts, key=cluster_key):
        for key in real.required:
            if real.counts[cluster][key]:
                gone = [spare for spare in spares if spare.cluster == cluster and spare_key(spare) == key]
                damaged = design.copy()
                damaged.components = {name: component for name, component in design.components.items()
                                      if name not in {spare.name for spare in gone}}
                pins = [(spare.name, pin) for spare in gone
                        for pin in getattr(kit.macros.get(spare.master), "pins", ())]
                drop_pins(damaged, pins)
                left = [spare for spare in spares if spare not in gone]
                return (damaged, left, ("cluster", (cluster, key))), \
                    f"every {key_name(key)} ({len(gone)}) taken out of cluster {cluster}"
    return None, "no cluster holds a required type"


def disconnected_input(design, spares, kit, real, radius):
    for spare in sorted(spares, key=lambda spare: spare.name):
        macro = kit.macros.get(spare.master)
        if spare.type in TIES or macro is None:
            continue
        for pin in sorted(macro.signal_pins()):
            if macro.direction(pin) == "INPUT" and (spare.name, pin) in design.pin_net:
                damaged = design.copy()
                drop_pins(damaged, [(spare.name, pin)])
                return (damaged, spares, ("tie", (spare.name, pin))), \
                    f"input {spare.name} {pin} taken off net {design.pin_net[(spare.name, pin)]}"
    return None, "no spare input is connected"


def resized_spare(design, spares, kit, real, radius):
    for spare in sorted(spares, key=lambda spare: spare.name):
        parts = CELL_NAME.match(spare.master)
        if spare.type in TIES or not parts or spare.name not in design.components:
            continue
        family, drive, vt = parts.group("family", "drive", "vt")
        others = [other for other in kit.drives[(family, vt)] if other != drive]
        if not others:
            continue
        other = "2" if "2" in others else "1" if "1" in others else others[0]
        master = f"{family}x{other}_ASAP7_75t_{vt}"
        damaged = design.copy()
        damaged.components = dict(design.components)
        damaged.components[spare.name] = damaged.components[spare.name]._replace(master=master)
        return (damaged, spares, ("unchanged", spare.name)), f"spare {spare.name} resized to {master}"
    return None, "no spare with another drive in the kit"


def self_test(design, spares, kit, real, radius):
    problems = []
    cases = [("register moved", moved_register), ("type removed", removed_type),
             ("input disconnected", disconnected_input), ("spare resized", resized_spare)]
    for number, (title, damage) in enumerate(cases, 1):
        case, what = damage(design, spares, kit, real, radius)
        if case is None:
            print(f"self-test {number} ({title}): cannot be made, {what}")
            problems.append(Problem("self-test", number, f"self-test {number} ({title}) cannot be made"))
            continue
        damaged, damaged_spares, expected = case
        if any((problem.kind, problem.subject) == expected for problem in real.problems):
            print(f"self-test {number} ({title}), {what}: proves nothing, the real check fails there already")
            problems.append(Problem("self-test", number, f"self-test {number} ({title}) proves nothing"))
            continue
        result = analyse(damaged, damaged_spares, kit, radius)
        caught = [problem for problem in result.problems if (problem.kind, problem.subject) == expected]
        if caught:
            print(f"self-test {number} ({title}), {what}: fails as it should, "
                  f"{len(result.problems)} problems, such as: {caught[0].text}")
        else:
            print(f"self-test {number} ({title}), {what}: not caught, {len(result.problems)} other problems")
            problems.append(Problem("self-test", number, f"self-test {number} ({title}) was not caught"))
    return problems


# damaged copies after an ECO: each returns the layout, the spare list and
# the ECO, and the failure expected
def move_pin(design, pin, net):
    damaged = design.copy()
    drop_pins(damaged, [pin])
    damaged.nets[net] = damaged.nets[net] + [pin]
    damaged.pin_net[pin] = net
    return damaged


def tied_input(design, spares, kit):
    for spare in sorted(spares, key=lambda spare: spare.name):
        macro = kit.macros.get(spare.master)
        if spare.type in TIES or macro is None:
            continue
        for pin in sorted(macro.signal_pins()):
            if macro.direction(pin) == "INPUT" and (spare.name, pin) in design.pin_net:
                return spare, pin
    return None, None


def unlisted_use(design, spares, kit, real, eco):
    spare, pin = tied_input(design, spares, kit)
    for register in sorted(real.registers):
        macro = kit.macros.get(design.components[register].master)
        outputs = [design.pin_net[(register, other)] for other in sorted(macro.signal_pins())
                   if macro.direction(other) == "OUTPUT" and (register, other) in design.pin_net]
        if spare and outputs:
            return (move_pin(design, (spare.name, pin), outputs[0]), spares, eco, ("unlisted", spare.name)), \
                f"input {spare.name} {pin} moved to net {outputs[0]} of register {register}"
    return None, "no tied spare input or no register output"


def moved_unused(design, spares, kit, real, eco):
    spare, _ = tied_input(design, spares, kit)
    if spare is None:
        return None, "no unused spare"
    damaged = design.copy()
    damaged.components = dict(design.components)
    component = design.components[spare.name]
    damaged.components[spare.name] = component._replace(x=component.x + round(0.216 * design.units))
    return (damaged, spares, eco, ("unchanged", spare.name)), f"spare {spare.name} moved 0.216 um east"


def turned_tie(design, spares, kit, real, eco):
    tie = next((spare for spare in sorted(spares, key=lambda spare: spare.name)
                if spare.type in TIES and spare.name in design.components), None)
    if tie is None:
        return None, "no tie cell"
    damaged = design.copy()
    damaged.components = dict(design.components)
    component = design.components[tie.name]
    orient = "FN" if component.orient != "FN" else "N"
    damaged.components[tie.name] = component._replace(orient=orient)
    return (damaged, spares, eco, ("unchanged", tie.name)), f"tie {tie.name} turned from {component.orient} to {orient}"


def floating_unused(design, spares, kit, real, eco):
    spare, pin = tied_input(design, spares, kit)
    if spare is None:
        return None, "no tied spare input"
    damaged = design.copy()
    drop_pins(damaged, [(spare.name, pin)])
    return (damaged, spares, eco, ("floating", (spare.name, pin))), \
        f"input {spare.name} {pin} of an unused spare taken off net {design.pin_net[(spare.name, pin)]}"


def floating_used(design, spares, kit, real, eco):
    spare, pin = tied_input(design, eco.used, kit)
    if spare is None:
        return None, "no used spare has a connected input"
    damaged = design.copy()
    drop_pins(damaged, [(spare.name, pin)])
    return (damaged, spares, eco, ("floating", (spare.name, pin))), \
        f"input {spare.name} {pin} of a used spare taken off net {design.pin_net[(spare.name, pin)]}"


def resized_used(design, spares, kit, real, eco):
    for spare in sorted(eco.used, key=lambda spare: spare.name):
        parts = CELL_NAME.match(spare.master)
        if not parts or spare.name not in design.components:
            continue
        family, drive, vt = parts.group("family", "drive", "vt")
        others = sorted(other for other in kit.drives[(family, vt)] if other != drive)
        if not others:
            continue
        master = f"{family}x{others[0]}_ASAP7_75t_{vt}"
        damaged = design.copy()
        damaged.components = dict(design.components)
        damaged.components[spare.name] = design.components[spare.name]._replace(master=master)
        return (damaged, spares, eco, ("used", spare.name)), f"used spare {spare.name} resized to {master}"
    return None, "no used spare with another drive in the kit"


def relisted_used(design, spares, kit, real, eco):
    if not eco.used:
        return None, "the used list is empty"
    spare = min(eco.used, key=lambda spare: spare.name)
    other = next((base for base in sorted(eco.base_spares.values(), key=lambda base: cluster_key(base.cluster))
                  if base.cluster != spare.cluster), None)
    if other is None:
        return None, "the base has one cluster only"
    moved = spare._replace(cluster=other.cluster, site_x=other.site_x, site_y=other.site_y)
    damaged = Eco([moved if item is spare else item for item in eco.used], eco.base, eco.base_spares.values())
    return (design, spares, damaged, ("used", spare.name)), \
        f"used spare {spare.name} listed in cluster {other.cluster} instead of {spare.cluster}"


def idle_used(design, spares, kit, real, eco):
    spare = next((spare for spare in sorted(spares, key=lambda spare: spare.name)
                  if spare.type not in TIES and spare.type != "flop"), None)
    if spare is None:
        return None, "no unused spare gate"
    damaged = Eco(eco.used + [Used(*spare, "self_test")], eco.base, eco.base_spares.values())
    left = [other for other in spares if other is not spare]
    return (design, left, damaged, ("used", spare.name)), f"unused spare {spare.name} moved to the used list"


def lost_spare(design, spares, kit, real, eco):
    spare = next((spare for spare in sorted(spares, key=lambda spare: spare.name)
                  if spare.type not in TIES and spare.type != "flop"), None)
    if spare is None:
        return None, "no unused spare gate"
    left = [other for other in spares if other is not spare]
    return (design, left, eco, ("listed", spare.name)), f"spare {spare.name} left out of both lists"


def self_test_eco(design, spares, kit, real, radius, eco):
    problems = []
    cases = [("use not listed", unlisted_use), ("unused spare moved", moved_unused), ("tie turned", turned_tie),
             ("unused input floating", floating_unused), ("used input floating", floating_used),
             ("used spare resized", resized_used), ("used spare in another cluster", relisted_used),
             ("untouched spare listed as used", idle_used), ("spare in neither list", lost_spare)]
    for number, (title, damage) in enumerate(cases, 1):
        case, what = damage(design, spares, kit, real, eco)
        if case is None:
            print(f"self-test {number} ({title}): cannot be made, {what}")
            problems.append(Problem("self-test", number, f"self-test {number} ({title}) cannot be made"))
            continue
        damaged, damaged_spares, damaged_eco, expected = case
        if any((problem.kind, problem.subject) == expected for problem in real.problems):
            print(f"self-test {number} ({title}), {what}: proves nothing, the real check fails there already")
            problems.append(Problem("self-test", number, f"self-test {number} ({title}) proves nothing"))
            continue
        result = analyse(damaged, damaged_spares, kit, radius, damaged_eco)
        caught = [problem for problem in result.problems if (problem.kind, problem.subject) == expected]
        if caught:
            print(f"self-test {number} ({title}), {what}: fails as it should, "
                  f"{len(result.problems)} problems, such as: {caught[0].text}")
        else:
            print(f"self-test {number} ({title}), {what}: not caught, {len(result.problems)} other problems")
            problems.append(Problem("self-test", number, f"self-test {number} ({title}) was not caught"))
    return problems


def main():
    flow = os.environ.get("FLOW_HOME")
    lefs = [f"{flow}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] if flow else []
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--spares", required=True, help="spare list of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--map", required=True, help="spare map to write (CSV)")
    parser.add_argument("--lef", action="append", help="cell LEF, repeated; the kit's L, SL and R cell LEFs by default")
    parser.add_argument("--radius", type=float, default=DEFAULT_RADIUS_UM, help="um from a register to each spare type")
    parser.add_argument("--level", help="name in the last line; the DEF's design by default")
    parser.add_argument("--used", help="used spares of a metal-only ECO, with their function; the remaining "
                        "coverage is then given as figures, and --spares lists the unused spares")
    parser.add_argument("--base-def", help="with --used, the routed DEF that the ECO started from")
    parser.add_argument("--base-spares", help="with --used, the spare list of the layout that the ECO started from")
    parser.add_argument("--reach", help="CSV to write: every register's distance to the nearest spare of each type")
    parser.add_argument("--self-test", action="store_true", help="also damage copies of the inputs and expect failures")
    args = parser.parse_args()
    if args.used and not (args.base_def and args.base_spares):
        parser.error("--used needs --base-def and --base-spares")

    problems = []
    lef_files = args.lef or lefs
    if not lef_files:
        problems.append(Problem("input", "lef", "FLOW_HOME is not set and no --lef is given"))
    kit = Kit(read_lef(lef_files, problems))
    design = read_def(args.def_file, problems)
    level = args.level or (design.name if design and design.name else Path(args.def_file).stem)
    spares = read_spares(args.spares, problems)
    synthesized = count_synthesized(args.synth, design.name if design and design.name else level, problems)
    eco = None
    if args.used:
        used = read_spares(args.used, problems, used=True)
        base = read_def(args.base_def, problems)
        base_spares = read_spares(args.base_spares, problems)
        if base and used and base_spares:
            eco = Eco(used, base, base_spares)

    result = None
    if design and design.units and design.die and spares and kit.macros and (eco or not args.used):
        result = analyse(design, spares, kit, args.radius, eco)
        if eco is None:
            print_report(result, spares, synthesized, args.radius)
        else:
            print_coverage(result, spares, synthesized, args.radius, eco)
        problems += result.problems
        try:
            write_map(args.map, spares, result, eco)
        except OSError as error:
            problems.append(Problem("input", args.map, f"cannot write spare map {args.map}: {error.strerror}"))
        try:
            if args.reach:
                write_reach(args.reach, result)
        except OSError as error:
            problems.append(Problem("input", args.reach, f"cannot write register reach {args.reach}: "
                                    f"{error.strerror}"))
    else:
        print("the inputs could not be read, so nothing was checked")

    if args.self_test:
        print()
        if result is None:
            print("self-test: not run, the inputs could not be read")
            problems.append(Problem("self-test", 0, "self-test not run"))
        elif eco is not None:
            problems += self_test_eco(design, spares, kit, result, args.radius, eco)
        else:
            problems += self_test(design, spares, kit, result, args.radius)

    print()
    print_problems(problems)
    if problems:
        print(f"spare_report {level} FAIL ({len(problems)} problems)")
        return 1
    print(f"spare_report {level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
