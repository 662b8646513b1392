#!/usr/bin/env python3
"""Write the change list of a metal-only ECO from the routed DEFs before and after it.

An instance that differs in cell, place or orientation fails the list, since
a metal-only ECO may change wiring alone.
"""
import argparse
import csv
import re
import sys
import tempfile
import time
from collections import Counter, namedtuple
from pathlib import Path

METALS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 9)]
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TECH_VIA = re.compile(r"^VIA(\d)(\d)", re.I)
GENERATED_VIA = re.compile(r"^via(\d)_(\d)")

Place = namedtuple("Place", "master x y orient")
Shape = namedtuple("Shape", "kind layer geometry")


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.components = {}
        self.component_text = {}
        self.nets = {}
        self.special = {}
        self.pins = {}
        self.vias = {}
        self.header = []
        self.via_text = []


def records(stream):
    """DEF records of a section, each from its '- ' to the ';' that ends it."""
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                yield "".join(text)
            return
        if stripped.startswith("- ") and text:
            yield "".join(text)
            text = []
        if stripped:
            text.append(line)
            if stripped.endswith(";"):
                yield "".join(text)
                text = []


def via_layers(text):
    layers = [token for token in text.split() if token in METALS or token in CUTS]
    cuts = sorted({layer for layer in layers if layer in CUTS})
    metals = sorted({layer for layer in layers if layer in METALS}, key=METALS.index)
    if len(cuts) == 1 and len(metals) == 2:
        return (cuts[0], *metals)
    return None


def read_def(path):
    layout = Layout(path)
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped.startswith(("VIAS ", "COMPONENTS ", "NETS ", "SPECIALNETS ", "PINS ")):
                if stripped.startswith("DESIGN "):
                    layout.design = stripped.split()[1]
                if stripped.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS")):
                    layout.header.append(line)
                continue
            keyword = stripped.split()[0]
            if keyword == "VIAS":
                for record in records(stream):
                    name = record.split()[1]
                    layout.vias[name] = via_layers(record)
                    layout.via_text.append(record)
            elif keyword == "COMPONENTS":
                for record in records(stream):
                    tokens = record.split()
                    name = tokens[1]
                    place = Place(tokens[2], None, None, None)
                    for index, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                            place = Place(tokens[2], int(tokens[index + 2]), int(tokens[index + 3]),
                                          tokens[index + 5])
                            break
                    layout.components[name] = place
                    layout.component_text[name] = record
            elif keyword == "NETS":
                for record in records(stream):
                    layout.nets[record.split()[1]] = record
            elif keyword == "SPECIALNETS":
                for record in records(stream):
                    layout.special[record.split()[1]] = " ".join(record.split())
            elif keyword == "PINS":
                for record in records(stream):
                    layout.pins[record.split()[1]] = " ".join(record.split())
    if not layout.components or not layout.nets:
        raise ValueError(f"{path} holds no COMPONENTS or no NETS section")
    return layout


def split_net(record):
    """Pins and wiring text of a net record."""
    tokens = record.split()
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    elif tokens[-1].endswith(";"):
        tokens[-1] = tokens[-1][:-1]
    pins, properties, wiring = [], [], []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    target = properties
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            target = wiring if tokens[index + 1] in WIRING else properties
        target.append(tokens[index])
        index += 1
    return frozenset(pins), " ".join(wiring)


def shapes(wiring, vias, net):
    """Wire segments, patches and vias of a net's wiring, as a multiset."""
    found = Counter()
    tokens = wiring.split()
    index = 0
    layer = None
    point = None
    mask = None
    attributes = ""

    def read_point(start):
        end = tokens.index(")", start)
        values = tokens[start + 1:end]
        x = point[0] if values[0] == "*" and point else values[0]
        y = point[1] if values[1] == "*" and point else values[1]
        extension = values[2] if len(values) > 2 else ""
        if extension == "*" and point:
            extension = point[2]
        return (int(x), int(y), extension), end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or token == "+" and tokens[index + 1] in WIRING:
            index += 1 if token == "NEW" else 2
            layer = tokens[index]
            index += 1
            point, mask, attributes = None, None, ""
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                step = 1 if tokens[index] == "TAPER" else 2
                attributes += " " + " ".join(tokens[index:index + step])
                index += step
            continue
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if token == "(":
            new, index = read_point(index)
            if point is not None:
                ends = tuple(sorted((point, new)))
                found[Shape("wire", layer, (ends, mask, attributes.strip()))] += 1
            point, mask = new, None
            continue
        if token == "RECT":
            end = tokens.index(")", index + 1)
            box = tuple(int(value) for value in tokens[index + 2:end])
            found[Shape("rect", layer, (point, box, mask, attributes.strip()))] += 1
            index, mask = end + 1, None
            continue
        if token == "VIRTUAL":
            point, index = read_point(index + 1)
            continue
        # a via at the current point; the wiring goes on on its other metal
        layers = vias.get(token) or via_of_name(token)
        if layers is None:
            raise ValueError(f"net {net}: via {token} has no known layers")
        orient = ""
        if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
            orient = tokens[index + 1]
            index += 1
        found[Shape("via", layers[0], (token, point, orient, mask))] += 1
        _, lower, upper = layers
        layer = upper if layer == lower else lower
        mask = None
        index += 1
    return found


def via_of_name(name):
    match = TECH_VIA.match(name) or GENERATED_VIA.match(name)
    if not match:
        return None
    lower, upper = int(match.group(1)), int(match.group(2))
    return (f"V{lower}", f"M{lower}", f"M{upper}")


def shape_layers(shape, vias):
    """Each layer that a shape draws on, with the kind of shape there."""
    if shape.kind != "via":
        return [(shape.layer, "wires")]
    cut, lower, upper = vias.get(shape.geometry[0]) or via_of_name(shape.geometry[0])
    return [(cut, "cuts"), (lower, "landings"), (upper, "landings")]


class Changes:
    def __init__(self):
        self.faults = []
        self.notes = []
        self.rewired = {}
        self.rerouted = {}
        self.layers = {layer: Counter() for layer in METALS + CUTS}


def compare(base, eco):
    changes = Changes()

    # placement: nothing may differ but wiring
    for name, place in base.components.items():
        other = eco.components.get(name)
        if other is None:
            changes.faults.append(f"instance {name} ({place.master}) is not in the ECO DEF")
        elif other.master != place.master:
            changes.faults.append(f"instance {name} is {other.master} in the ECO DEF, {place.master} in the base")
        elif (other.x, other.y) != (place.x, place.y):
            changes.faults.append(f"instance {name} is at ({other.x}, {other.y}) in the ECO DEF, "
                                  f"({place.x}, {place.y}) in the base")
        elif other.orient != place.orient:
            changes.faults.append(f"instance {name} is {other.orient} in the ECO DEF, {place.orient} in the base")
    for name in eco.components.keys() - base.components.keys():
        changes.faults.append(f"instance {name} ({eco.components[name].master}) is new in the ECO DEF")

    # connections and wiring of every net
    vias = {**base.vias, **eco.vias}
    for name in sorted(base.nets.keys() | eco.nets.keys()):
        before = split_net(base.nets[name]) if name in base.nets else None
        after = split_net(eco.nets[name]) if name in eco.nets else None
        if before and after and before[0] != after[0]:
            changes.rewired[name] = (len(after[0] - before[0]), len(before[0] - after[0]))
        elif before is None:
            changes.rewired[name] = (len(after[0]), 0)
        elif after is None:
            changes.rewired[name] = (0, len(before[0]))
        if before and after and before[1] == after[1]:
            continue
        old = shapes(before[1], vias, name) if before else Counter()
        new = shapes(after[1], vias, name) if after else Counter()
        added, removed = new - old, old - new
        layers = Counter()
        for change, found in (("added", added), ("removed", removed)):
            for shape, count in found.items():
                for layer, kind in shape_layers(shape, vias):
                    changes.layers[layer][change, kind] += count
                    layers[layer] += count
        changes.rerouted[name] = (sum(old.values()), sum(added.values()), sum(removed.values()), layers)

    for name in sorted(base.special.keys() | eco.special.keys()):
        if base.special.get(name) != eco.special.get(name):
            changes.notes.append(f"special net {name} differs between the DEFs")
    for name in sorted(base.pins.keys() | eco.pins.keys()):
        if base.pins.get(name) != eco.pins.get(name):
            changes.notes.append(f"pin {name} differs between the DEFs")
    return changes


def read_changed(path):
    changed = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, kind = line.split()[:2]
        changed[name] = kind
    return changed


def read_used(path):
    used = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}: seven fields expected: {line.strip()}")
        used.append(fields)
    if not used:
        raise ValueError(f"{path} lists no used spare")
    return used


def spare_pins(eco, used_names):
    pins = {name: [] for name in used_names}
    for net, record in eco.nets.items():
        for pin in split_net(record)[0]:
            instance, _, pin_name = pin.partition(" ")
            if instance in pins:
                pins[instance].append(f"{pin_name}={net}")
    return {name: " ".join(sorted(entries)) for name, entries in pins.items()}


def layer_word(layers):
    return " ".join(sorted(layers, key=lambda layer: (layer[0] == "V", int(layer[1:]))))


def report(changes, changed, used, pins):
    lines = []
    clock = [name for name, kind in changed.items() if kind == "clock"]
    types = Counter(fields[2] for fields in used)
    lines.append(f"spares used: {len(used)} ({', '.join(f'{kind} {count}' for kind, count in sorted(types.items()))})")
    for instance, master, kind, cluster, _, _, function in used:
        lines.append(f"  {instance} {master} cluster {cluster}: {function}, {pins.get(instance, '')}")
    lines.append(f"nets rewired: {len(changed)} "
                 f"({', '.join(f'{kind} {count}' for kind, count in sorted(Counter(changed.values()).items()))})")
    lines.append(f"  {' '.join(changed)}")
    lines.append(f"nets rerouted: {len(changes.rerouted)}")
    lines.append(f"  {' '.join(changes.rerouted)}")
    for name in clock:
        if name in changes.rerouted:
            before, added, removed, _ = changes.rerouted[name]
            verdict = "keeps all" if removed == 0 else f"loses {removed} of"
            lines.append(f"  clock leaf {name} {verdict} its {before} shapes and gains {added}")
        else:
            lines.append(f"  clock leaf {name} keeps its wiring unchanged")
    held = sorted(set(changes.rerouted) - set(changed))
    lines.append(f"  rerouted but not rewired: {len(held)}{(' (' + ' '.join(held) + ')') if held else ''}")
    unrouted = sorted(name for name in changed if name not in changes.rerouted)
    if unrouted:
        lines.append(f"  rewired without a change of wiring: {' '.join(unrouted)}")
    differs = sorted(set(changes.rewired) ^ set(changed))
    if differs:
        lines.append(f"  connections differ from the list of rewired nets on: {' '.join(differs)}")
    changed_layers = [layer for layer in METALS + CUTS if sum(changes.layers[layer].values())]
    kept_layers = [layer for layer in METALS + CUTS if layer not in changed_layers]
    lines.append(f"layers changed: {layer_word(changed_layers) or 'none'}")
    lines.append(f"layers unchanged: {layer_word(kept_layers) or 'none'}")
    for layer in changed_layers:
        counts = changes.layers[layer]
        kinds = sorted({kind for _, kind in counts}, key=["wires", "landings", "cuts"].index)
        lines.append(f"  {layer}: " + ", ".join(f"{kind} {counts['added', kind]} added and "
                                                 f"{counts['removed', kind]} removed" for kind in kinds))
    lines += [f"note: {note}" for note in changes.notes] or ["special nets and pins: unchanged"]
    return lines, changed_layers


def write_csv(path, changes, changed, used, pins, source):
    with open(path, "w", newline="") as stream:
        stream.write(f"# generated by scripts/eco_changes.py from {source}\n")
        writer = csv.writer(stream)
        writer.writerow(["change", "name", "cell", "cluster", "function", "kind", "layers", "added", "removed",
                         "detail"])
        for instance, master, kind, cluster, x, y, function in used:
            writer.writerow(["spare", instance, master, cluster, function, kind, "", "", "",
                             f"at ({x}, {y}) um; {pins.get(instance, '')}"])
        for name, kind in changed.items():
            gained, lost = changes.rewired.get(name, (0, 0))
            writer.writerow(["rewired", name, "", "", "", kind, "", gained, lost, "pins gained and lost"])
        for name, (before, added, removed, layers) in changes.rerouted.items():
            detail = "new net" if before == 0 else f"keeps {before - removed} of its {before} shapes"
            if name not in changed:
                detail += ", not rewired"
            writer.writerow(["rerouted", name, "", "", "", changed.get(name, ""), layer_word(layers), added, removed,
                             detail])
        for layer in METALS + CUTS:
            counts = changes.layers[layer]
            added = sum(count for (change, _), count in counts.items() if change == "added")
            removed = sum(count for (change, _), count in counts.items() if change == "removed")
            kinds = sorted({kind for _, kind in counts}, key=["wires", "landings", "cuts"].index)
            detail = f"changed: {' and '.join(kinds)}" if kinds else "unchanged"
            writer.writerow(["layer", layer, "", "", "", "", layer, added, removed, detail])


def extract(layout, components, nets, target):
    """A small DEF with the named components and nets of a layout, for the self-test."""
    with open(target, "w") as stream:
        stream.writelines(layout.header)
        stream.write(f"VIAS {len(layout.via_text)} ;\n")
        stream.writelines(layout.via_text)
        stream.write("END VIAS\n")
        stream.write(f"COMPONENTS {len(components)} ;\n")
        stream.writelines(components)
        stream.write("END COMPONENTS\n")
        stream.write(f"NETS {len(nets)} ;\n")
        stream.writelines(nets)
        stream.write("END NETS\nEND DESIGN\n")


def self_test(base, eco, changes, used):
    """Damage small extracts of both DEFs and expect the comparison to see each damage."""
    names = sorted(base.components)[:200] + [fields[0] for fields in used]
    names = [name for name in dict.fromkeys(names) if name in base.components and name in eco.components]
    still = [name for name in sorted(base.nets) if name in eco.nets and name not in changes.rerouted
             and "ROUTED" in base.nets[name]][:20]
    nets = sorted(changes.rerouted) + still
    moved = next(name for name in names if not name.startswith("spare_"))
    turned = names[1]
    resized = [fields[0] for fields in used][0]

    def damaged(damage):
        components = [eco.component_text[name] for name in names]
        records = [eco.nets[name] for name in nets if name in eco.nets]
        return damage(components, records)

    def move(components, records):
        place = eco.components[moved]
        text = eco.component_text[moved].replace(f"( {place.x} {place.y} )", f"( {place.x + 54} {place.y} )")
        return [text if entry == eco.component_text[moved] else entry for entry in components], records

    def turn(components, records):
        place = eco.components[turned]
        flipped = "FN" if place.orient != "FN" else "N"
        text = eco.component_text[turned].replace(f") {place.orient} ", f") {flipped} ")
        return [text if entry == eco.component_text[turned] else entry for entry in components], records

    def resize(components, records):
        place = eco.components[resized]
        text = eco.component_text[resized].replace(f" {place.master} ", f" {place.master.replace('x1', 'x2')} ")
        return [text if entry == eco.component_text[resized] else entry for entry in components], records

    def drop(components, records):
        return components[1:], records

    def reroute(components, records):
        record = eco.nets[still[0]]
        match = re.search(r"\( (\d+) (\d+) \)", record[record.index("ROUTED"):])
        start = record.index("ROUTED") + match.start()
        shifted = f"( {int(match.group(1)) + 36} {match.group(2)} )"
        text = record[:start] + shifted + record[start + len(match.group(0)):]
        return components, [text if entry == record else entry for entry in records]

    cases = [("intact", None, False, len(changes.rerouted)),
             (f"{moved} moved by one site", move, True, None),
             (f"{turned} turned", turn, True, None),
             (f"{resized} resized", resize, True, None),
             (f"{names[0]} removed", drop, True, None),
             (f"{still[0]} with one point moved", reroute, False, len(changes.rerouted) + 1)]
    passed = True
    with tempfile.TemporaryDirectory() as scratch:
        base_path = Path(scratch) / "base.def"
        extract(base, [base.component_text[name] for name in names],
                [base.nets[name] for name in nets if name in base.nets], base_path)
        small_base = read_def(base_path)
        for label, damage, should_fail, rerouted in cases:
            components, records = damaged(damage or (lambda c, r: (c, r)))
            eco_path = Path(scratch) / "eco.def"
            extract(eco, components, records, eco_path)
            result = compare(small_base, read_def(eco_path))
            failed = bool(result.faults)
            good = failed == should_fail and (rerouted is None or len(result.rerouted) == rerouted)
            seen = result.faults[0] if result.faults else f"{len(result.rerouted)} nets rerouted"
            print(f"self-test: {label}: {'as expected' if good else 'WRONG'} ({seen})")
            passed &= good
    print(f"self-test: extracts of {len(names)} instances and {len(nets)} nets; "
          f"{'every damage was seen' if passed else 'a damage went unseen'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--changed", required=True, help="nets that the ECO rewired: name kind")
    parser.add_argument("--used", required=True, help="used spares with their function")
    parser.add_argument("--csv", required=True, help="change list to write")
    parser.add_argument("--summary", help="text summary to write as well")
    parser.add_argument("--self-test", action="store_true",
                        help="also compare damaged extracts of the DEFs, which must show each damage")
    args = parser.parse_args()

    start = time.time()
    try:
        changed = read_changed(args.changed)
        used = read_used(args.used)
        base = read_def(args.base)
        eco = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"eco changes FAIL: cannot read the inputs: {error}")
        return 1
    print(f"read {args.base}: {len(base.components):,} instances, {len(base.nets):,} nets")
    print(f"read {args.eco}: {len(eco.components):,} instances, {len(eco.nets):,} nets")
    if base.design != eco.design:
        print(f"eco changes FAIL: the base is {base.design} and the ECO DEF is {eco.design}")
        return 1
    try:
        changes = compare(base, eco)
    except ValueError as error:
        print(f"eco changes FAIL: {error}")
        return 1
    missing = [fields[0] for fields in used if fields[0] not in eco.components]
    changes.faults += [f"used spare {name} is not in the ECO DEF" for name in missing]
    unknown = [name for name in changed if name not in eco.nets]
    changes.faults += [f"rewired net {name} is not in the ECO DEF" for name in unknown]

    pins = spare_pins(eco, [fields[0] for fields in used])
    lines, _ = report(changes, changed, used, pins)
    print("\n".join(lines))
    if args.summary:
        Path(args.summary).write_text(f"# generated by scripts/eco_changes.py from {args.base} and {args.eco}\n"
                                      + "\n".join(lines) + "\n")
    write_csv(args.csv, changes, changed, used, pins, f"{args.base} and {args.eco}")
    print(f"wrote {args.csv} in {time.time() - start:.0f} s")

    passed = True
    if args.self_test:
        passed = self_test(base, eco, changes, used)
    for fault in changes.faults[:20]:
        print(f"fail {fault}")
    if len(changes.faults) > 20:
        print(f"fail ... and {len(changes.faults) - 20} more")
    if changes.faults:
        print(f"eco changes FAIL: {len(changes.faults)} differences beyond wiring")
        Path(args.csv).unlink(missing_ok=True)
        return 1
    if not passed:
        print("eco changes FAIL: the self-test missed a damage")
        return 1
    print(f"eco changes PASS: no instance differs in cell, place or orientation; {len(changes.rerouted)} nets rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
