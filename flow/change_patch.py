#!/usr/bin/env python3
# Functional change patch

"""Find the endpoints whose logic differs between two synthesized netlists and write the new
netlist's fan-in cones of those endpoints as a patch for the routed layout."""

import argparse
import gzip
import hashlib
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import read_verilog, split_bits, top_module  # noqa: E402

WORDS = 64
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def plain(name):
    """Drop a Verilog escape, as the layout database does."""
    return name[1:] if name and name.startswith("\\") else name


def log(message):
    print(f"change patch: {message}", flush=True)


# Cell functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, flags=re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            functions.setdefault(name, pins)
    return functions


def compile_function(expression):
    """Turn a Liberty function into a Python expression over a dict of uint64 arrays."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v['{m.group(1)}']", text)
    return compile(text.strip(), expression, "eval")


class Design:
    def __init__(self, path, functions):
        log(f"reading {path}")
        modules = read_verilog(path)
        top = top_module(modules)
        self.functions = functions
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        for port, (direction, span) in top.directions.items():
            bits = [port] if span is None else [f"{port}[{i}]" for i in range(min(span), max(span) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for left, right in top.assigns:
            for target, source in zip(left, right):
                self.alias[plain(target)] = plain(source)
        for master, name, bus_pins in top.instances:
            # Split bus pins, as on the macros, into one pin a bit
            name = plain(name)
            pins = {}
            for pin, net in bus_pins.items():
                bits = split_bits(net) if net else [net]
                if len(bits) == 1:
                    pins[pin] = plain(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit.strip())
            self.instances[name] = (master, pins)
            cell = functions.get(master, {})
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                direction = cell.get(pin, (None, None))[0]
                if master.startswith("fakeram"):
                    direction = "output" if pin.startswith("rd_out") else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net

    def is_leaf_cell(self, master):
        return SEQUENTIAL.match(master) is not None

    def leaf_key(self, net):
        """Name a cone input by what drives it: a register or macro pin, a port or a constant."""
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if self.is_leaf_cell(master):
            return ("cell", name, pin)
        if TIE.match(master):
            return ("const", "1" if "HI" in master else "0")
        return None

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf_cell(master):
                continue
            cell = self.functions.get(master, {})
            for pin, net in pins.items():
                output = pin.startswith("rd_out") if master.startswith("fakeram") else cell.get(pin, ("input",))[0] == "output"
                if net is not None and not output:
                    points[("cell", name, pin)] = self.resolve(net)
        for port in self.outputs:
            points[("port", port)] = self.resolve(port)
        return points

    def cone(self, net, cells, stop=()):
        """Collect the combinational cells behind a net, up to registers, macros, ports, ties and
        the nets in stop."""
        stack = [net]
        first = True
        while stack:
            net = stack.pop()
            if self.leaf_key(net) is not None or (net in stop and not first):
                first = False
                continue
            first = False
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            cell = self.functions[master]
            for pin, input_net in pins.items():
                if input_net is not None and cell.get(pin, (None,))[0] == "input":
                    stack.append(self.resolve(input_net))
        return cells


def logic_depth(design):
    """Count the gates on the longest path from a cone input to each net."""
    depth = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            if design.leaf_key(current) is not None:
                depth[current] = 0
                stack.pop()
                continue
            name, _ = design.driver[current]
            master, pins = design.instances[name]
            cell = design.functions[master]
            inputs = [design.resolve(n) for p, n in pins.items() if n is not None and cell.get(p, (None,))[0] == "input"]
            missing = [n for n in inputs if n not in depth]
            if missing:
                stack.extend(missing)
                continue
            level = 1 + max((depth[n] for n in inputs), default=0)
            for pin, (direction, _) in cell.items():
                if direction == "output" and pins.get(pin) is not None:
                    depth[design.resolve(pins[pin])] = level
            depth.setdefault(current, level)
            stack.pop()
        return depth[net]

    return value


def leaf_values(key, seed):
    digest = hashlib.sha256(("/".join(key) + seed).encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    words = generator.integers(0, 2**63, size=(3, WORDS), dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=(3, WORDS), dtype=np.uint64)
    uniform = words[0]
    # Patterns biased to ones and to zeros reach the corners of counters and decoders
    ones = words[0] | words[1] | words[2]
    zeros = words[0] & words[1] & words[2]
    return np.concatenate([uniform, ones, zeros])


def simulate(design, seed):
    """Give every net a value from the same leaf patterns in both designs."""
    values = {}
    evaluators = {}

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
                    values[current] = np.full(3 * WORDS, np.uint64(0 if key[1] == "0" else 2**64 - 1))
                else:
                    values[current] = leaf_values(key, seed)
                stack.pop()
                continue
            name, out_pin = design.driver[current]
            master, pins = design.instances[name]
            cell = design.functions[master]
            pending = [design.resolve(n) for p, n in pins.items() if n is not None and cell.get(p, (None,))[0] == "input"]
            missing = [n for n in pending if n not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[design.resolve(n)] for p, n in pins.items() if n is not None and cell.get(p, (None,))[0] == "input"}
            for pin, (direction, function) in cell.items():
                if direction != "output" or pins.get(pin) is None:
                    continue
                if function is None:
                    raise SystemExit(f"change patch: {master}.{pin} has no function")
                code = evaluators.setdefault((master, pin), compile_function(function))
                values[design.resolve(pins[pin])] = eval(code, {}, {"v": inputs})
            values.setdefault(current, None)
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="synthesized netlist of the starting layout")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the starting layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch for the layout script, in Tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    start = Design(args.start, functions)
    new = Design(args.new, functions)

    # Compare every endpoint of the new netlist with its twin in the start
    start_points = start.endpoints()
    new_points = new.endpoints()
    start_value = simulate(start, "change")
    new_value = simulate(new, "change")
    changed, added = [], []
    for key, net in sorted(new_points.items()):
        if key not in start_points:
            added.append(key)
            continue
        if not np.array_equal(start_value(start_points[key]), new_value(net)):
            changed.append(key)
    removed = sorted(set(start_points) - set(new_points))
    log(f"{len(new_points)} endpoints: {len(changed)} changed, {len(added)} new, {len(removed)} gone")

    # New registers: every cell of the new netlist that the start lacks and that holds state
    new_registers = sorted({key[1] for key in added if key[0] == "cell"})
    for name in new_registers:
        if name in start.instances:
            raise SystemExit(f"change patch: {name} is in both netlists with other pins")
    gone_registers = sorted({key[1] for key in removed if key[0] == "cell"})
    if gone_registers:
        raise SystemExit(f"change patch: registers of the start are gone: {gone_registers[:10]}")
    if any(key[0] == "port" for key in added + removed):
        raise SystemExit("change patch: the ports differ")

    # Index the layout's nets by their values, so that the new cones can stop at logic that the
    # layout already holds. The layout's own netlist is simulated, since repair may have remapped
    # or rewired a gate that kept its name. A match rests on the patterns alone, which the
    # equivalence proof of the final netlist backs.
    def signature(values):
        return hashlib.sha1(values.tobytes()).digest()

    layout = Design(args.layout, functions)
    layout_value = simulate(layout, "change")
    start_nets = {}
    for net, (name, pin) in sorted(layout.driver.items()):
        master = layout.instances[name][0]
        if layout.is_leaf_cell(master) or TIE.match(master) or not re.match(r"^(u_[a-z_]+\.)?_", net):
            continue
        values = layout_value(net)
        if values is None or not values.any() or not (~values).any():
            continue
        start_nets.setdefault(signature(values), net)

    # Take a start net only where it is no deeper in gates than the new logic that it replaces,
    # so that the change lengthens no path
    start_depth = logic_depth(layout)
    new_depth = logic_depth(new)
    reused = {}
    deeper = 0
    for net in new.driver:
        if new.leaf_key(net) is None:
            match = start_nets.get(signature(new_value(net)))
            if match is None:
                continue
            if start_depth(match) > new_depth(net):
                deeper += 1
                continue
            reused[net] = match
    log(f"{len(reused)} nets of the new netlist found in the start, {deeper} more left out as deeper there")

    # Cones of every changed or new endpoint in the new netlist
    targets = [key for key in changed + added]
    cells = set()
    for key in targets:
        new.cone(new_points[key], cells, stop=reused)
    log(f"{len(cells)} cells in the cones of the changed and new endpoints, "
        f"{len({n for n in reused if any(n == new.resolve(p) for c in cells for p in new.instances[c][1].values() if p)})} start nets taken as inputs")

    def reference(net):
        net = new.resolve(net)
        if net in reused:
            return f"{{start {{{reused[net]}}}}}"
        key = new.leaf_key(net)
        if key is None:
            return f"{{net {{{net}}}}}"
        if key[0] == "cell" and key[1] in new_registers:
            return f"{{net {{{net}}}}}"
        if key[0] == "undriven":
            raise SystemExit(f"change patch: {net} has no driver")
        return "{" + " ".join(f"{{{part}}}" for part in key) + "}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/change_patch.py from the start's and the new synthesized netlists\n")
        handle.write("set patch_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()) if net is not None)
            handle.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_registers {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            clock = new.resolve(pins["CLK"])
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()) if net is not None and pin != "CLK")
            handle.write(f"  {{{{{name}}} {master} {{{clock}}} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_endpoints {\n")
        for key in changed:
            net = new_points[key]
            handle.write("  {" + " ".join(f"{{{part}}}" for part in key) + f" {reference(net)}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"# Generated by flow/change_patch.py\n")
        handle.write(f"endpoints {len(new_points)} changed {len(changed)} new {len(added)} gone {len(removed)}\n")
        handle.write(f"cells {len(cells)}\n")
        for key in changed:
            handle.write("changed " + " ".join(key) + "\n")
        for key in added:
            handle.write("new " + " ".join(key) + "\n")
    log(f"wrote {args.out} and {args.report}")


if __name__ == "__main__":
    main()
