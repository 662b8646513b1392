#!/usr/bin/env python3
"""Puts the gates of a mapped ECO patch on spare cells of a routed layout.

Reads the patch as synthesis mapped it onto the spare types, the binding of
its ports to pins of the base layout, the base DEF's placement and the spare
list. Each gate, and the new register as a spare scan flip-flop, goes to a
free spare of its type: first the nearest to a place that balances the pins
it joins, then by annealing to the least weighted wire, under limits that
keep the router able to reach the pins. Writes the connection plan for the
layout stage, the gate table by type and cluster, and the lists of used and
unused spares.
"""
import argparse
import collections
import math
import re
import sys

TYPE_OF_CELL = {
    "NAND2x1": "nand2", "NOR2x1": "nor2", "INVx1": "inv", "BUFx2": "buf",
    "AOI22x1": "aoi22", "OAI22x1": "oai22", "AO22x1": "ao22", "XOR2x1": "xor2",
    "HB4xp67": "hb", "SDFHx1": "flop",
}
OUTPUT_PINS = {"Y", "QN", "Q"}


def read_mapped(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"eco_plan: no module in {path}")
    body = module.group(3)
    inputs = set()
    outputs = set()
    for kind, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    gates = []
    for cell, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins)}
        base = cell.split("_ASAP7")[0]
        if base not in TYPE_OF_CELL:
            sys.exit(f"eco_plan: {cell} is no spare type")
        gates.append({"name": name, "cell": cell, "type": TYPE_OF_CELL[base], "pins": connections})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M)
    if assigns:
        sys.exit(f"eco_plan: the mapped patch has assignments, which no spare can take: {assigns}")
    return inputs, outputs, gates


def read_bind(path):
    rows = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        port, kind, ref = line.split()
        rows.append((port, kind, ref))
    return rows


def read_placement(path, wanted):
    places = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match and match.group(1) in wanted:
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                              match.group(2), match.group(5))
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, kind, cluster, x, y = line.split()[:6]
        spares.append({"name": name, "master": master, "type": kind, "cluster": int(cluster)})
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--bind", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--prefix", default="eco_", help="prefix of new nets")
    parser.add_argument("--min-y", type=float, default=0.0, help="clusters whose cells lie below are not used")
    parser.add_argument("--max-per-cluster", type=int, default=4,
                        help="gates on one cluster at most, so that the router reaches their pins")
    parser.add_argument("--abut-um", type=float, default=0.45,
                        help="spares whose origins lie this close in one row count as side by side")
    parser.add_argument("--base-weight", type=float, default=8.0,
                        help="weight of the wire on a net of the base against one on a new net")
    parser.add_argument("--beside-um", type=float, default=40.0,
                        help="cost, as wire, of a used spare beside a tied one, whose tie wires crowd its pins")
    parser.add_argument("--bar", help="spares that the plan must not use, one to a line with the reason")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--unused", required=True)
    args = parser.parse_args()

    inputs, outputs, gates = read_mapped(args.mapped)
    bind = read_bind(args.bind)
    spares = read_spares(args.spares)
    bound_instances = {ref.rsplit("/", 1)[0] for _, kind, ref in bind if kind in ("net", "pin")}
    places = read_placement(args.def_file, bound_instances | {s["name"] for s in spares})
    missing = sorted(i for i in bound_instances if i not in places)
    if missing:
        sys.exit(f"eco_plan: bound instances not in the layout: {missing}")
    for spare in spares:
        if spare["name"] not in places:
            sys.exit(f"eco_plan: spare {spare['name']} not in the layout")
        spare["x"], spare["y"], master, spare["orient"] = places[spare["name"]]
        if master != spare["master"]:
            sys.exit(f"eco_plan: spare {spare['name']} is {master}, listed as {spare['master']}")

    # nets of the patch: an input port takes a net of the base, every other
    # net is new
    port_net = {}
    port_pins_moved = collections.defaultdict(list)
    register = {}
    for port, kind, ref in bind:
        if port.startswith("register."):
            pin = port.split(".", 1)[1]
            register.setdefault(pin, []).append((kind, ref))
        elif kind == "net":
            port_net[port] = ("pin", ref)
        elif kind == "pin":
            port_pins_moved[port].append(ref)
    for port in sorted(inputs | outputs):
        port_net.setdefault(port, ("new", args.prefix + re.sub(r"\W", "_", port).strip("_")))
    unbound = sorted(p for p in inputs if port_net[p][0] == "new" and not any(
        ref == p for pin in register for kind, ref in register[pin] if kind == "port"))
    if unbound:
        sys.exit(f"eco_plan: inputs of the patch without a net: {unbound}")

    def net_of(name):
        if name in port_net:
            return port_net[name]
        return ("new", args.prefix + "n" + re.sub(r"\W", "", name))

    # the new register as one more gate
    flop = {"name": "register", "cell": "SDFHx1_ASAP7_75t_L", "type": "flop", "pins": {}}
    connections = {}
    for pin, entries in register.items():
        for kind, ref in entries:
            if kind == "port":
                connections[pin] = ref
            elif kind == "net":
                connections[pin] = ("pin", ref)
            elif kind == "pin":
                port_pins_moved[f"register.{pin}"].append(ref)
    for pin in ("D", "QN", "CLK", "SE", "SI"):
        if pin not in connections:
            sys.exit(f"eco_plan: register pin {pin} is not bound")
    gates.append(flop)

    # each gate pin to a net of the layout
    for gate in gates:
        resolved = {}
        source = connections if gate is flop else gate["pins"]
        for pin, name in source.items():
            resolved[pin] = name if isinstance(name, tuple) else net_of(name)
        gate["nets"] = resolved
    moved = []
    for key, refs in port_pins_moved.items():
        if key.startswith("register."):
            net = flop["nets"][key.split(".", 1)[1]]
        else:
            net = net_of(key)
        for ref in refs:
            moved.append((ref, net))

    # fixed points of each net, and a place for each gate
    def pin_place(ref):
        x, y, _, _ = places[ref.rsplit("/", 1)[0]]
        return (x + 0.5, y + 0.135)

    fixed = collections.defaultdict(list)
    for gate in gates:
        for pin, net in gate["nets"].items():
            if net[0] == "pin":
                fixed[net].append(pin_place(net[1]))
    for ref, net in moved:
        fixed[net].append(pin_place(ref))
    members = collections.defaultdict(list)
    for gate in gates:
        for net in gate["nets"].values():
            members[net].append(gate["name"])
    every = [p for points in fixed.values() for p in points]
    centre = (sum(p[0] for p in every) / len(every), sum(p[1] for p in every) / len(every))
    place = {gate["name"]: centre for gate in gates}
    for _ in range(200):
        new_place = {}
        for gate in gates:
            points = []
            for net in gate["nets"].values():
                points += fixed[net]
                points += [place[other] for other in members[net] if other != gate["name"]]
            new_place[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        place = new_place

    # Each gate goes to a free spare of its type, to the least total wire:
    # nearest spares first, then annealing over moves and swaps, from a fixed
    # seed so that the plan repeats. Two used spares side by side in a row
    # leave the router too few tracks to their pins, so that is barred, as is
    # more than a few used spares in one cluster.
    barred = set()
    if args.bar:
        for line in open(args.bar):
            if line.strip() and not line.startswith("#"):
                barred.add(line.split()[0])
        unknown = barred - {s["name"] for s in spares}
        if unknown:
            sys.exit(f"eco_plan: barred spares not in the list: {sorted(unknown)}")
    candidates = {}
    for gate in gates:
        kind = gate["type"]
        pool = [s for s in spares if s["type"] == kind and s["y"] >= args.min_y and s["name"] not in barred]
        if kind == "flop":
            pool = [s for s in pool if s["master"].startswith("SDFHx1")]
        if not pool:
            sys.exit(f"eco_plan: no spare {kind} for {gate['name']}")
        candidates[gate["name"]] = pool

    def abuts(first, second):
        return abs(first["y"] - second["y"]) < 0.01 and abs(first["x"] - second["x"]) < args.abut_um

    neighbours = collections.defaultdict(list)
    rows = collections.defaultdict(list)
    for spare in spares:
        rows[round(spare["y"], 3)].append(spare)
    for row in rows.values():
        for a in row:
            neighbours[a["name"]] = [b["name"] for b in row if b is not a and abuts(a, b)]

    net_gates = collections.defaultdict(list)
    for gate in gates:
        for net in gate["nets"].values():
            net_gates[net].append(gate["name"])

    def net_length(net, choice):
        points = list(fixed[net]) + [(choice[g]["x"] + 0.2, choice[g]["y"] + 0.135) for g in net_gates[net]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def penalty(choice, hard_only=False):
        load = collections.Counter(s["cluster"] for s in choice.values())
        over = sum(max(0, n - args.max_per_cluster) for n in load.values())
        used = list(choice.values())
        side = sum(1 for i, a in enumerate(used) for b in used[i + 1:] if abuts(a, b))
        names = [s["name"] for s in used]
        twice = len(names) - len(set(names))
        if hard_only:
            return over + side + twice
        used_names = set(names)
        beside = sum(1 for a in used for b in neighbours[a["name"]] if b not in used_names)
        return 100000.0 * (over + side + twice) + args.beside_um * beside

    # A net of the base already carries its own paths, so a load on it costs
    # more than one on a new net.
    def cost(choice):
        return sum(net_length(net, choice) * (args.base_weight if net[0] == "pin" else 1.0)
                   for net in net_gates) + penalty(choice)

    choice = {}
    for gate in gates:
        px, py = place[gate["name"]]
        taken = {s["name"] for s in choice.values()}
        pool = [s for s in candidates[gate["name"]] if s["name"] not in taken]
        choice[gate["name"]] = min(pool, key=lambda s: (abs(s["x"] - px) + abs(s["y"] - py), s["name"]))
    random = __import__("random").Random(1)
    current = cost(choice)
    names = sorted(choice)
    steps = 40000
    for step in range(steps):
        temperature = 20.0 * (1.0 - step / steps) + 0.01
        trial = dict(choice)
        first = random.choice(names)
        if random.random() < 0.5:
            trial[first] = random.choice(candidates[first])
            holder = [g for g in names if g != first and trial[g]["name"] == trial[first]["name"]]
            if holder:
                trial[holder[0]] = choice[first]
        else:
            same = [g for g in names if g != first and choice[g]["type"] == choice[first]["type"]]
            if not same:
                continue
            second = random.choice(same)
            trial[first], trial[second] = choice[second], choice[first]
        value = cost(trial)
        if value <= current or random.random() < math.exp((current - value) / temperature):
            choice, current = trial, value
    if penalty(choice, hard_only=True) > 0:
        sys.exit("eco_plan: no placement of the gates keeps the spares apart")
    print(f"total wire {current:.1f} um")

    # plan for the layout stage
    def tcl_net(net):
        return f"{{pin {{{net[1]}}}}}" if net[0] == "pin" else f"{{new {net[1]}}}"

    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/eco_plan.py from the mapped patch, the binding and the spare list\n")
        plan.write("set eco_connections {\n")
        for gate in sorted(gates, key=lambda g: choice[g["name"]]["name"]):
            spare = choice[gate["name"]]
            for pin, net in sorted(gate["nets"].items()):
                plan.write(f"  {{{spare['name']} {pin} {tcl_net(net)}}}\n")
        plan.write("}\nset eco_moves {\n")
        for ref, net in sorted(moved):
            inst, pin = ref.rsplit("/", 1)
            plan.write(f"  {{{{{inst}}} {pin} {tcl_net(net)}}}\n")
        plan.write("}\n")
        plan.write(f"set eco_register {choice['register']['name']}\n")

    # gate table and spare lists
    table = collections.Counter((choice[g["name"]]["cluster"], g["type"]) for g in gates)
    with open(args.gates, "w") as out:
        out.write("# generated by scripts/eco_plan.py: used spares by cluster and type\n")
        out.write("cluster,type,gates\n")
        for (cluster, kind), count in sorted(table.items()):
            out.write(f"{cluster},{kind},{count}\n")
    header = [line for line in open(args.spares) if line.startswith("#")]
    used_names = {choice[g["name"]]["name"]: g for g in gates}
    with open(args.used, "w") as out:
        out.write("# used spare cells of the ECO, written by scripts/eco_plan.py\n")
        out.write("# instance master type cluster x_um y_um function\n")
        for line in open(args.spares):
            if line.startswith("#") or not line.strip():
                continue
            name = line.split()[0]
            if name in used_names:
                gate = used_names[name]
                function = "status_register" if gate is flop else f"patch_{gate['name'].strip('_')}"
                out.write(f"{line.rstrip()} {function}\n")
    with open(args.unused, "w") as out:
        out.write("# unused spare cells after the ECO, written by scripts/eco_plan.py\n")
        out.writelines(header[1:] if len(header) > 1 else header)
        for line in open(args.spares):
            if line.startswith("#") or not line.strip():
                continue
            if line.split()[0] not in used_names:
                out.write(line)
    by_type = collections.Counter(g["type"] for g in gates)
    print("gates by type: " + ", ".join(f"{k} {v}" for k, v in sorted(by_type.items())))
    print(f"clusters used: {len({c for c, _ in table})}")
    for gate in sorted(gates, key=lambda g: g["name"]):
        spare = choice[gate["name"]]
        px, py = place[gate["name"]]
        print(f"{gate['name']} {gate['type']} -> {spare['name']} at {spare['x']:.1f},{spare['y']:.1f} "
              f"(wanted {px:.1f},{py:.1f})")


if __name__ == "__main__":
    main()
