#!/usr/bin/env python3
# Metal-only change patch

"""Find the endpoints whose logic differs between the start's and the change's synthesized
netlists, write the change's cones of those endpoints over nets that the start's layout already
holds as a small module for mapping onto the spare kinds, and then give each mapped gate a spare
cell and write the netlist edits for the routing stage."""

import argparse
import hashlib
import itertools
import json
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from change_patch import TIE, Design, read_functions, simulate  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
CELL_SUFFIX = "_ASAP7_75t_L"


def log(message):
    print(f"metal patch: {message}", flush=True)


def key_name(key):
    return " ".join(key)


# DEF names, places and pins
def read_def(path):
    """Instances with master and place, the nets' names as the DEF writes them, and port places."""
    instances, nets, pins = {}, {}, {}
    section = None
    with open(path) as handle:
        units = 1000.0
        pin_name = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                match = re.match(r"\s+- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    instances[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                match = re.match(r"\s+- (\S+) \+ NET (\S+)", line)
                if match:
                    pin_name = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS" and line.startswith("    - "):
                name = line.split()[1]
                nets[name.replace("\\", "")] = name
    return instances, nets, pins


def def_instance(name):
    """Escape brackets in an instance name, as the DEF writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def signature(values):
    return hashlib.sha1(values.tobytes()).digest()


# Exact values over a small set of cone inputs
def leaf_support(design, limit):
    """The cone inputs of a net by their keys, or None where there are more than the limit."""
    memo = {}

    def support(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                memo[current] = frozenset() if key[0] == "const" else frozenset([key])
                stack.pop()
                continue
            name, _ = design.driver[current]
            master, pins = design.instances[name]
            cell = design.functions[master]
            inputs = [design.resolve(n) for p, n in pins.items() if n is not None and cell.get(p, (None,))[0] == "input"]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            found = frozenset()
            for item in inputs:
                if memo[item] is None:
                    found = None
                    break
                found = found | memo[item]
                if len(found) > limit:
                    found = None
                    break
            memo[current] = found
            stack.pop()
        return memo[net]

    return support


def truth_tables(keys):
    """One column of the full truth table over the keys for each key, 64 rows a word."""
    rows = 1 << len(keys)
    index = np.arange(max(rows, 64), dtype=np.uint64)
    tables = {}
    for position, key in enumerate(keys):
        bits = ((index >> np.uint64(position)) & np.uint64(1)).astype(np.uint8)
        tables[key] = np.packbits(bits, bitorder="little").view(np.uint64)
    return tables


def exact_values(design, tables):
    """Values of nets whose cone inputs all have a column in the tables."""
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    width = len(next(iter(tables.values())))
                    values[current] = np.full(width, np.uint64(0 if key[1] == "0" else 2**64 - 1))
                else:
                    values[current] = tables[key]
                stack.pop()
                continue
            name, _ = design.driver[current]
            master, pins = design.instances[name]
            cell = design.functions[master]
            inputs = {p: design.resolve(n) for p, n in pins.items() if n is not None and cell.get(p, (None,))[0] == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            known = {p: values[n] for p, n in inputs.items()}
            for pin, (direction, function) in cell.items():
                if direction == "output" and pins.get(pin) is not None:
                    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v[{m.group(1)!r}]", text)
                    values[design.resolve(pins[pin])] = eval(text, {}, {"v": known})
            stack.pop()
        return values[net]

    return value


# Step 1: changed endpoints and their cones
def find_cones(args):
    functions = read_functions(args.lib)
    start = Design(args.start, functions)
    new = Design(args.new, functions)
    layout = Design(args.layout, functions)
    instances, def_nets, ports = read_def(args.def_file)

    # Compare every endpoint of the change with its twin in the start
    start_points = start.endpoints()
    new_points = new.endpoints()
    start_value = simulate(start, "metal")
    new_value = simulate(new, "metal")
    changed, added = [], []
    for key, net in sorted(new_points.items()):
        if key not in start_points:
            added.append(key)
        elif not np.array_equal(start_value(start_points[key]), new_value(net)):
            changed.append(key)
    removed = sorted(set(start_points) - set(new_points))
    log(f"{len(new_points)} endpoints: {len(changed)} changed, {len(added)} new, {len(removed)} gone")
    for key in changed:
        log(f"changed {key_name(key)}")
    if added or removed:
        raise SystemExit(f"metal patch: registers or ports differ ({len(added)} new, {len(removed)} gone), "
                         "which the spare gates cannot make")
    if not changed:
        raise SystemExit("metal patch: no endpoint differs")

    # Place every layout net by the cells on it
    layout_value = simulate(layout, "metal")
    places = defaultdict(list)
    for net, (name, _) in layout.driver.items():
        if def_instance(name) in instances:
            places[net].append(instances[def_instance(name)][1:3])
    for net, loads in layout.loads.items():
        for name, _ in loads:
            if def_instance(name) in instances:
                places[layout.resolve(net)].append(instances[def_instance(name)][1:3])
    for port, place in ports.items():
        places[layout.resolve(port)].append(place)

    def reach(net, target):
        return min((math.dist(place, target) for place in places.get(net, [])), default=math.inf)

    def place_of_endpoint(key):
        if key[0] == "port":
            return ports[key[1]]
        _, x, y, _ = instances[def_instance(key[1])]
        return (x, y)

    # Layout nets with a cell or pin within the radius of a place, by value. Register outputs
    # count, ties and nets that never change do not.
    def local_nets(target, radius):
        found = {}
        for net, (name, _) in sorted(layout.driver.items()):
            master = layout.instances[name][0]
            if TIE.match(master) or master.startswith("fakeram") or reach(net, target) > radius:
                continue
            values = layout_value(net)
            if values is None or not values.any() or not (~values).any():
                continue
            found.setdefault(signature(values), (net, values))
        return found

    new_support_of = leaf_support(new, args.inputs)
    layout_support_of = leaf_support(layout, args.inputs)

    # Find a difference as one local net, or as the AND of up to four or the OR of up to two,
    # each taken true or inverted, so that a change to an endpoint that the layout already drives
    # stays beside it. Only nets that cover the difference (for AND) or lie inside it (for OR)
    # can take part, which keeps the search small, and the tightest covers are tried first.
    def find_difference(difference, local):
        literals = []
        for net, values in local.values():
            literals.append((net, False, values))
            literals.append((net, True, ~values))
        for net, inverted, values in literals:
            if np.array_equal(values, difference):
                return [("and", [(net, inverted)])]
        covers = [(n, i, v) for n, i, v in literals if not (difference & ~v).any()]
        covers.sort(key=lambda cover: (int(np.unpackbits(cover[2].view(np.uint8)).sum()), cover[0]))
        for count in (2, 3, 4, 5):
            for chosen in itertools.combinations(covers, count):
                product = chosen[0][2]
                for _, _, values in chosen[1:]:
                    product = product & values
                if np.array_equal(product, difference):
                    return [("and", [(n, i) for n, i, _ in chosen])]
        inside = [(n, i, v) for n, i, v in literals if not (v & ~difference).any() and v.any()]
        for first, second in itertools.combinations(inside, 2):
            if np.array_equal(first[2] | second[2], difference):
                return [("or", [(first[0], first[1]), (second[0], second[1])])]
        return None

    inputs = {}

    def input_of(net):
        if net.startswith("1'b"):
            return net
        inputs.setdefault(net, f"in_{len(inputs)}")
        return inputs[net]

    body = []
    outputs = []
    summary = {}
    differences = []
    for index, key in enumerate(changed):
        target = place_of_endpoint(key)
        local = local_nets(target, args.radius)
        new_values = new_value(new_points[key])
        result = None

        # A register input: the old value with the difference applied. The difference is taken
        # exactly, over every input of the old and the new cones, and only local nets whose
        # cones lie within those inputs can make it, so that a match is an equality.
        if key[0] == "cell":
            old_net = layout_endpoint_net(layout, key)
            new_support = new_support_of(new_points[key])
            old_support = layout_support_of(old_net)
            terms = None
            if new_support is not None and old_support is not None:
                keys = sorted(new_support | old_support)
                tables = truth_tables(keys)
                new_exact = exact_values(new, tables)(new_points[key])
                layout_exact = exact_values(layout, tables)
                old_values = layout_exact(old_net)
                new_values = new_exact
                difference = old_values ^ new_values
                for known, known_terms in differences:
                    if known[0] == tuple(keys) and np.array_equal(known[1], difference) and all(
                            reach(net, target) <= 2 * args.radius for net, _ in known_terms[0][1]):
                        terms = known_terms
                if terms is None:
                    exact_local = {}
                    for net, _ in local_nets(target, 2 * args.radius).values():
                        support = layout_support_of(net)
                        if support is not None and support <= set(keys):
                            values = layout_exact(net)
                            if values.any() and (~values).any():
                                exact_local.setdefault(signature(values), (net, values))
                    log(f"{key_name(key)}: {len(keys)} cone inputs, {len(exact_local)} local nets over them")
                    terms = find_difference(difference, exact_local)
                    if terms is not None:
                        differences.append(((tuple(keys), difference), terms))
            if terms is not None:
                kind, literals = terms[0]
                joined = f" {'&' if kind == 'and' else '|'} ".join(
                    ("~" if inverted else "") + input_of(net) for net, inverted in literals)
                body.append(f"  wire difference_{index} = {joined};")
                if not (new_values & ~old_values).any():
                    body.append(f"  assign out_{index} = {input_of(old_net)} & ~difference_{index};")
                elif not (old_values & ~new_values).any():
                    body.append(f"  assign out_{index} = {input_of(old_net)} | difference_{index};")
                else:
                    body.append(f"  assign out_{index} = {input_of(old_net)} ^ difference_{index};")
                result = f"out_{index}"
                summary[key_name(key)] = {"form": "difference", "old": old_net,
                                          "difference": [[net, inverted] for net, inverted in literals], "kind": kind}
                log(f"{key_name(key)}: the old value {old_net} with a difference of {len(literals)} local nets ({kind})")

        # Otherwise the change's cone, cut at local layout nets of the same value. A port's cone
        # starts at the registers: the layout's decode nets carry loads and gate levels of their own
        # that a port's budget cannot spare.
        if result is None:
            reused = {}
            for net in new.driver:
                if new.leaf_key(net) is None and key[0] != "port":
                    match = local.get(signature(new_value(net)))
                    if match is not None:
                        reused[net] = match[0]
            cells = set()
            new.cone(new_points[key], cells, stop=reused)
            log(f"{key_name(key)}: {len(cells)} cells of the change's cone over local nets")
            local_names = {}

            def signal(name):
                name = new.resolve(name)
                if name in reused:
                    return input_of(reused[name])
                leaf = new.leaf_key(name)
                if leaf is None:
                    return local_names.setdefault(name, f"cone{index}_{len(local_names)}")
                if leaf[0] == "cell":
                    pins = layout.instances.get(leaf[1], (None, {}))[1]
                    if pins.get(leaf[2]) is None:
                        raise SystemExit(f"metal patch: {leaf[1]}.{leaf[2]} is not in the layout")
                    return input_of(layout.resolve(pins[leaf[2]]))
                if leaf[0] == "port":
                    return input_of(leaf[1])
                if leaf[0] == "const":
                    return f"1'b{leaf[1]}"
                raise SystemExit(f"metal patch: {name} has no driver")

            statements = []
            for name in sorted(cells):
                master, pins = new.instances[name]
                for pin, (direction, function) in functions[master].items():
                    if direction != "output" or pins.get(pin) is None:
                        continue
                    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: signal(pins[m.group(1)]), function)
                    expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
                    statements.append(f"  wire {signal(pins[pin])} = {expression};")
            result = signal(new_points[key])
            body += statements
            summary[key_name(key)] = {"form": "cone", "cells": sorted(cells)}

        if key[0] == "port":
            # A port that switches ends in an inverter by its pin
            body.append(f"  wire out_{index}_n = ~{result};")
            body.append(f"  INVx2{CELL_SUFFIX} port_inverter_{index} (.A(out_{index}_n), .Y(out_{index}));")
        elif result != f"out_{index}":
            body.append(f"  assign out_{index} = {result};")
        outputs.append((f"out_{index}", key))

    # Write the module: inputs are layout nets, outputs the endpoints' new values
    ports_list = [f"input {name}" for name in inputs.values()] + [f"output {name}" for name, _ in outputs]
    lines = ["// Generated by flow/metal_patch.py: the change at each endpoint over nets of the start's layout", ""]
    lines.append("module metal_patch (\n  " + ",\n  ".join(ports_list) + "\n);")
    lines += body
    lines.append("endmodule")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cones.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    record = {
        "inputs": {port: net for net, port in inputs.items()},
        "input_reach_um": {port: round(min(reach(net, place_of_endpoint(key)) for _, key in outputs), 1)
                           for net, port in inputs.items()},
        "outputs": {name: list(key) for name, key in outputs},
        "endpoint_nets": {name: layout_endpoint_net(layout, key) for name, key in outputs},
        "port_drivers": {name: list(layout.driver[layout_endpoint_net(layout, key)])
                         for name, key in outputs if key[0] == "port"},
        "endpoints": summary,
    }
    with open(os.path.join(args.out, "cones.json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    log(f"wrote {args.out}/cones.v: {len(inputs)} layout nets in, {len(outputs)} endpoints out")


def layout_endpoint_net(layout, key):
    if key[0] == "port":
        return layout.resolve(key[1])
    _, name, pin = key
    return layout.resolve(layout.instances[name][1][pin])


# Step 2: check the mapped cones and give each gate a spare
def evaluate(module, functions, values):
    """Values of a flat gate netlist's nets, from its inputs' patterns."""
    nets = dict(values)
    pending = list(module["cells"]) + [(None, "assign", {"A": right, "Y": left}) for left, right in module["assigns"]]
    while pending:
        waiting = []
        for name, master, pins in pending:
            if master == "assign":
                if pins["A"] in nets:
                    nets[pins["Y"]] = nets[pins["A"]]
                else:
                    waiting.append((name, master, pins))
                continue
            cell = functions[master]
            ins = {p: n for p, n in pins.items() if cell.get(p, (None,))[0] == "input"}
            if not all(n in nets for n in ins.values()):
                waiting.append((name, master, pins))
                continue
            for pin, (direction, function) in cell.items():
                if direction == "output" and pin in pins:
                    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v[{ins[m.group(1)]!r}]", text)
                    nets[pins[pin]] = eval(text, {}, {"v": nets})
        if len(waiting) == len(pending):
            raise SystemExit("metal patch: the mapped cones hold a loop or an undriven net")
        pending = waiting
    return nets


def read_mapped(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", pins))
        cells.append((name, master, connections))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, flags=re.M)
    return {"cells": cells, "assigns": assigns}


def cone_reference(path, functions_unused=None):
    """Evaluate the cone module's assigns in Python, in their written order."""
    statements = re.findall(r"^\s*(?:assign|wire)\s+(\w+)\s*=\s*(.+);", open(path).read(), flags=re.M)
    instances = re.findall(r"^\s*INVx2\S*\s+\w+\s*\(\.A\((\w+)\), \.Y\((\w+)\)\);", open(path).read(), flags=re.M)
    return statements, instances


def map_spares(args):
    functions = read_functions(args.lib)
    with open(os.path.join(args.out, "cones.json")) as handle:
        record = json.load(handle)
    mapped = read_mapped(args.mapped)
    instances, def_nets, ports = read_def(args.def_file)
    kinds = [kind + CELL_SUFFIX for kind in args.kinds]

    # Every mapped gate must be a spare kind; a buffer becomes an inverter pair
    cells = []
    for name, master, pins in mapped["cells"]:
        if master == "BUFx2" + CELL_SUFFIX:
            middle = f"{name}_pair"
            cells.append((f"{name}_first", "INVx2" + CELL_SUFFIX, {"A": pins["A"], "Y": middle}))
            cells.append((f"{name}_second", "INVx2" + CELL_SUFFIX, {"A": middle, "Y": pins["Y"]}))
        elif master in kinds:
            cells.append((name, master, pins))
        else:
            raise SystemExit(f"metal patch: {name} is a {master}, which is not a spare kind")
    module = {"cells": cells, "assigns": mapped["assigns"]}

    # Check the mapped gates against the cones on random and all-one and all-zero patterns
    generator = np.random.default_rng(15)
    patterns = {port: generator.integers(0, 2**63, size=256, dtype=np.uint64) * np.uint64(2)
                + generator.integers(0, 2, size=256, dtype=np.uint64) for port in record["inputs"]}
    for port in patterns:
        patterns[port][0] = np.uint64(0)
        patterns[port][1] = np.uint64(2**64 - 1)
    patterns["1'b0"] = np.zeros(256, dtype=np.uint64)
    patterns["1'b1"] = np.full(256, np.uint64(2**64 - 1))
    statements, inverters = cone_reference(os.path.join(args.out, "cones.v"))
    reference = dict(patterns)
    pending = list(statements)
    while pending:
        waiting = []
        for left, right in pending:
            names = re.findall(r"\b(in_\d+|cone\d+_\d+|out_\d+_n|out_\d+|difference_\d+)\b", right)
            if not all(name in reference for name in names):
                waiting.append((left, right))
                continue
            text = re.sub(r"\b(in_\d+|cone\d+_\d+|out_\d+_n|out_\d+|difference_\d+)\b", lambda m: f"v[{m.group(1)!r}]", right)
            text = text.replace("1'b0", "v[\"1'b0\"]").replace("1'b1", "v[\"1'b1\"]")
            reference[left] = eval(text, {}, {"v": reference})
        if len(waiting) == len(pending):
            raise SystemExit("metal patch: the cones hold a loop or an undriven name")
        pending = waiting
    for source, target in inverters:
        reference[target] = ~reference[source]
    values = evaluate(module, functions, patterns)
    for output in record["outputs"]:
        if not np.array_equal(values[output], reference[output]):
            raise SystemExit(f"metal patch: the mapped {output} differs from its cone")
    log(f"{len(cells)} mapped gates equal the cones on {256 * 64} patterns")

    # Spares by cluster, with the cluster's middle
    clusters = defaultdict(list)
    for name, (master, x, y, _) in instances.items():
        match = SPARE.match(name)
        if match and master in kinds:
            clusters[(int(match.group(1)), int(match.group(2)))].append((name, master, x, y))
    middle = {cluster: (sum(s[2] for s in spares) / len(spares), sum(s[3] for s in spares) / len(spares))
              for cluster, spares in clusters.items()}
    free = {cluster: sorted(spares) for cluster, spares in clusters.items()}

    # Place each gate in the cluster nearest its endpoint: the port's pin or the register
    def endpoint_place(key):
        if key[0] == "port":
            return ports[key[1]]
        _, x, y, _ = instances[def_instance(key[1])]
        return (x, y)

    drives = {}
    for name, master, pins in cells:
        for pin, net in pins.items():
            if functions[master].get(pin, (None,))[0] == "output":
                drives[net] = name
    owner = {}
    for output, key in record["outputs"].items():
        stack = [output]
        while stack:
            net = stack.pop()
            for left, right in module["assigns"]:
                if left == net:
                    stack.append(right)
            name = drives.get(net)
            if name is None or name in owner:
                continue
            owner[name] = key
            master, pins = next((m, p) for n, m, p in cells if n == name)
            stack += [n for p, n in pins.items() if functions[master].get(p, (None,))[0] == "input"]

    # Give the port inverters their spares first, so that each sits in the cluster by its pin,
    # then the ports' logic, then the rest. Where the nearest cluster has no spare of a gate's
    # kind, a spare that makes the same function with inputs joined stands in before a farther
    # cluster is taken. A port inverter must be an inverter.
    substitutes = {
        "INVx2" + CELL_SUFFIX: [("NAND2x1" + CELL_SUFFIX, {"A": ["A", "B"], "Y": ["Y"]}),
                                ("NOR2x1" + CELL_SUFFIX, {"A": ["A", "B"], "Y": ["Y"]})],
        "AOI21x1" + CELL_SUFFIX: [("AOI22x1" + CELL_SUFFIX, {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"], "Y": ["Y"]})],
    }
    assignment = {}
    spare_pins = {}
    order_of_cells = sorted(cells, key=lambda cell: (not cell[0].startswith("port_inverter"), owner[cell[0]][0] != "port",
                                                      owner[cell[0]], cell[0]))
    for name, master, pins in order_of_cells:
        target = endpoint_place(owner[name])
        choices = [(master, {pin: [pin] for pin in pins})]
        if not name.startswith("port_inverter"):
            choices += substitutes.get(master, [])
        order = sorted(middle, key=lambda cluster: (math.dist(middle[cluster], target), cluster))
        for cluster in order:
            found = None
            for kind, pin_map in choices:
                spare = next((s for s in free[cluster] if s[1] == kind), None)
                if spare is not None:
                    found = (spare, pin_map)
                    break
            if found is not None:
                spare, pin_map = found
                free[cluster].remove(spare)
                assignment[name] = spare[0]
                spare_pins[name] = (spare[1], pin_map)
                break
        else:
            raise SystemExit(f"metal patch: no spare {master} left for {name}")

    # Netlist edits: mapped nets become new nets, cone inputs stay the layout's nets
    net_of = {}
    for port, net in record["inputs"].items():
        net_of[port] = def_nets.get(net.replace("\\", ""), net)
    for left, right in module["assigns"]:
        if right in net_of:
            net_of[left] = net_of[right]
    new_nets = []
    edits = []
    for name, master, pins in cells:
        for pin, net in sorted(pins.items()):
            if net in record["outputs"]:
                continue
            if net.startswith("1'b"):
                raise SystemExit(f"metal patch: {name}.{pin} is tied to {net} by the mapping")
            if net not in net_of:
                net_of[net] = f"metal_{net.strip(chr(92)).strip('_')}"
                if net_of[net].replace("\\", "") in def_nets:
                    raise SystemExit(f"metal patch: {net_of[net]} is a net of the layout already")
                new_nets.append(net_of[net])
    for output, key in record["outputs"].items():
        endpoint_net = f"metal_{output}"
        if key[0] == "port":
            net_of[output] = record["endpoint_nets"][output]
        else:
            net_of[output] = endpoint_net
            new_nets.append(endpoint_net)
    for name, master, pins in cells:
        _, pin_map = spare_pins[name]
        for pin, net in sorted(pins.items()):
            for spare_pin in pin_map[pin]:
                edits.append(f"connect {assignment[name]} {spare_pin} {net_of[net]}")

    # The endpoints take their new nets, and a port's old constant driver lets go of it
    for output, key in record["outputs"].items():
        if key[0] == "cell":
            edits.append(f"connect {def_instance(key[1])} {key[2]} {net_of[output]}")
        else:
            # The freed tie cell stays placed, tied to a net of its own with no load
            name, pin = record["port_drivers"][output]
            tie_net = f"metal_tie_{output}"
            new_nets.append(tie_net)
            edits.append(f"connect {def_instance(name)} {pin} {tie_net}")
    lines = ["# Generated by flow/metal_patch.py: netlist edits of the metal-only change"]
    lines += [f"net {net}" for net in sorted(set(new_nets))]
    lines += edits

    with open(os.path.join(args.out, "edits.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Record the spares used and left by kind and cluster
    with open(os.path.join(args.out, "spares.txt"), "w") as handle:
        handle.write("# Generated by flow/metal_patch.py: spare gates used and left by cluster and kind\n")
        handle.write("cluster  x_um  y_um  kind  used  left\n")
        used = defaultdict(int)
        for name, spare in assignment.items():
            match = SPARE.match(spare)
            used[((int(match.group(1)), int(match.group(2))), match.group(3))] += 1
        for cluster in sorted(clusters):
            for kind in args.kinds:
                left = sum(1 for s in free[cluster] if s[1] == kind + CELL_SUFFIX)
                if used[(cluster, kind)]:
                    handle.write(f"spare_{cluster[0]}_{cluster[1]}  {middle[cluster][0]:.1f}  {middle[cluster][1]:.1f}  "
                                 f"{kind}  {used[(cluster, kind)]}  {left}\n")
        total = sum(len(s) for s in clusters.values())
        handle.write(f"total used {len(assignment)} of {total}, left {total - len(assignment)}\n")
        for name, spare in sorted(assignment.items(), key=lambda item: item[1]):
            handle.write(f"gate {spare} {name} {owner[name][1] if owner[name][0] == 'port' else owner[name][1] + '.' + owner[name][2]}\n")
    log(f"{len(assignment)} spares used; wrote {args.out}/edits.txt and spares.txt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    cones = sub.add_parser("cones", help="changed endpoints and their cones")
    cones.add_argument("start", help="synthesized netlist of the start")
    cones.add_argument("new", help="synthesized netlist of the change")
    cones.add_argument("--layout", required=True, help="netlist of the start's layout")
    cones.add_argument("--radius", type=float, default=25.0, help="reach of a tapped net from the endpoint, um")
    cones.add_argument("--inputs", type=int, default=20, help="most cone inputs for an exact difference")
    spares = sub.add_parser("spares", help="check the mapped cones and give each gate a spare")
    spares.add_argument("--mapped", required=True, help="the cones mapped onto the spare kinds")
    spares.add_argument("--kinds", nargs="+", required=True)
    for step in (cones, spares):
        step.add_argument("--def", dest="def_file", required=True, help="DEF of the start's layout")
        step.add_argument("--lib", nargs="+", required=True)
        step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "cones":
        find_cones(args)
    else:
        map_spares(args)


if __name__ == "__main__":
    main()
