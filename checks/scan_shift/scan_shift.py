#!/usr/bin/env python3
# Scan chain shift simulation

import argparse
import os
import re
import sys

CHECKS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, CHECKS)
import netlist  # noqa: E402
import simulation  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICGx")


def say(text):
    print(f"scan_shift: {text}")
    sys.stdout.flush()


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


class Nets:
    """Drivers and loads of every net of a flat top module."""

    def __init__(self, top, outputs):
        self.parent = {}
        for left, right in top.assigns:
            if len(left) != len(right):
                raise netlist.ParseError(f"assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(target, source)

        self.ports = {}
        for name, (direction, span) in top.directions.items():
            if span is None:
                self.ports[name] = direction
            else:
                for index in range(min(span), max(span) + 1):
                    self.ports[f"{name}[{index}]"] = direction

        self.port_nets = {}
        for port, direction in self.ports.items():
            self.port_nets.setdefault(self.find(port), []).append((port, direction))

        self.drivers, self.loads, self.instances = {}, {}, {}
        for master, name, pins in top.instances:
            if master not in outputs:
                raise netlist.ParseError(f"{name}: no model of {master}")
            self.instances[name] = (master, pins)
            for pin, connection in pins.items():
                if connection is None:
                    continue
                for bit in netlist.split_bits(connection):
                    if re.match(r"\d+'[bh]", bit):
                        continue
                    net = self.find(bit)
                    if pin in outputs[master]:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        connection = self.instances[instance][1].get(pin)
        return self.find(connection) if connection else None

    def port_net(self, port):
        return self.find(port)


def enable_tree(nets, port):
    """Nets that carry the scan enable, in its own polarity, through buffers and inverter pairs."""
    tree, seen, frontier = set(), set(), [(nets.port_net(port), 0)]
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if not inverted:
            tree.add(net)
        for instance, _ in nets.loads.get(net, []):
            master = nets.instances[instance][0]
            if BUFFER.match(master):
                frontier.append((nets.pin_net(instance, "Y"), inverted))
            elif INVERTER.match(master):
                frontier.append((nets.pin_net(instance, "Y"), 1 - inverted))
    return tree


def next_stops(nets, start, enable_nets, scan_out):
    """Follow a net through buffers, inverters and the scan-out gates to the scan inputs and output ports it reaches."""
    stops, seen, frontier = [], set(), [(start, 0)]
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, direction in nets.port_nets.get(net, []):
            if direction == "output" and port.startswith(f"{scan_out}["):
                stops.append(("port", port, inversions))
        for instance, pin in nets.loads.get(net, []):
            master = nets.instances[instance][0]
            if pin == "SI":
                stops.append(("flop", instance, inversions))
            elif BUFFER.match(master) and pin == "A":
                frontier.append((nets.pin_net(instance, "Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((nets.pin_net(instance, "Y"), inversions + 1))
            elif AND_GATE.match(master) and pin in ("A", "B"):
                other = nets.pin_net(instance, "B" if pin == "A" else "A")
                if other in enable_nets:
                    frontier.append((nets.pin_net(instance, "Y"), inversions))
    return stops


def clock_source(nets, instance):
    """Trace a flop's clock back through buffers, inverters and clock gates to a port."""
    net = nets.pin_net(instance, "CLK")
    for _ in range(200):
        if net is None:
            return None
        for port, direction in nets.port_nets.get(net, []):
            if direction == "input":
                return port
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, pin = drivers[0]
        master = nets.instances[driver][0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = nets.pin_net(driver, "A")
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = nets.pin_net(driver, "CLK")
        else:
            return None
    return None


def trace_chains(nets, scan_in, scan_out, scan_en, chains):
    enable_nets = enable_tree(nets, scan_en)
    scan_flops = {name for name, (master, pins) in nets.instances.items() if "SI" in pins and "SE" in pins}
    say(f"{len(scan_flops)} scan flops, scan enable reaches {len(enable_nets)} nets through buffers")

    traced, problems, on_chain = [], [], set()
    for chain in range(chains):
        port = f"{scan_in}[{chain}]"
        if port not in nets.ports:
            problems.append(f"chain {chain}: no port {port}")
            continue
        flops, inversions, net = [], 0, nets.port_net(port)
        end = None
        while True:
            stops = next_stops(nets, net, enable_nets, scan_out)
            if len(stops) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                problems.append(f"chain {chain}: after {where} (position {len(flops)}) the chain reaches {found}")
                break
            kind, name, added = stops[0]
            inversions += added
            if kind == "port":
                end = name
                break
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is reached a second time")
                break
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = nets.pin_net(name, "QN") or nets.pin_net(name, "Q")
            if net is None or "QN" not in nets.instances[name][1]:
                problems.append(f"chain {chain}: {name} has no connected QN")
                break
        if end is None:
            continue
        if end != f"{scan_out}[{chain}]":
            problems.append(f"chain {chain}: ends at {end}, not {scan_out}[{chain}]")
            continue
        if not flops:
            problems.append(f"chain {chain}: holds no flop")
            continue
        sources = {}
        for flop in flops:
            source = clock_source(nets, flop)
            sources[source] = sources.get(source, 0) + 1
        if len(sources) != 1 or None in sources:
            problems.append(f"chain {chain}: flops clocked from {sources}")
        traced.append({"chain": chain, "flops": flops, "inverted": inversions % 2, "clock": next(iter(sources))})
        say(f"chain {chain:>2}: {len(flops):>6} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
            f"clock {next(iter(sources))}, first {flops[0]}, last {flops[-1]}")

    left_out = sorted(scan_flops - on_chain)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, for example {left_out[:5]}")
    return traced, problems


def write_bench_inputs(build_dir, top, traced, chains, clocks, scan_in, scan_out, scan_en):
    lengths = {entry["chain"]: len(entry["flops"]) for entry in traced}
    inverted = {entry["chain"]: entry["inverted"] for entry in traced}
    with open(os.path.join(build_dir, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LONGEST = {max(lengths.values())};\n\n")
        handle.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain in range(chains):
            handle.write(f"    {chain}: chain_length = {lengths[chain]};\n")
        handle.write("    default: chain_length = 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
        for chain in range(chains):
            handle.write(f"    {chain}: chain_inverts = 1'b{inverted[chain]};\n")
        handle.write("    default: chain_inverts = 1'b0;\n  endcase\nendfunction\n")

    # Wrap the netlist, holding every other input at 0
    connections = []
    for port, (direction, span) in top.directions.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_en:
            connections.append(f".{port}(scan_enable)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(build_dir, "scan_netlist.sv"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("module scan_netlist (\n  input logic clock,\n  input logic scan_enable,\n")
        handle.write(f"  input logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {top.name} u_netlist (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", help="stitched structural Verilog netlist")
    parser.add_argument("--chains", type=int, default=16, help="number of chains expected")
    parser.add_argument("--models", nargs="*", default=[], help="macro models, such as the SRAMs'")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ctrl_clk"], help="clock ports, all driven by one 10 ns clock")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--top", help="top module, when the netlist has several")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    parser.add_argument("--out", default="build/checks/scan_shift", help="work folder")
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    build_dir = os.path.abspath(args.out)
    os.makedirs(build_dir, exist_ok=True)

    # Write the cell models, then read the netlist
    say(f"writing cell models into {build_dir}")
    models = simulation.kit_cell_models(build_dir)
    outputs = simulation.output_pins(models + args.models)
    say(f"reading {args.netlist}")
    try:
        modules = netlist.read_verilog(args.netlist)
        top = netlist.top_module(modules, args.top)
        nets = Nets(top, outputs)
    except (netlist.ParseError, OSError) as error:
        fail(str(error))
    say(f"top {top.name}: {len(nets.instances)} instances")
    for port in args.clocks + [args.scan_en]:
        if port not in nets.ports:
            fail(f"no port {port}")

    # Trace every chain
    traced, problems = trace_chains(nets, args.scan_in, args.scan_out, args.scan_en, args.chains)
    for problem in problems:
        say(problem)
    if problems or len(traced) != args.chains:
        fail(f"{len(traced)} of {args.chains} chains traced, {len(problems)} problems")
    say(f"{args.chains} chains, {sum(len(entry['flops']) for entry in traced)} flops, "
        f"lengths {min(len(entry['flops']) for entry in traced)} to {max(len(entry['flops']) for entry in traced)}")
    if args.trace_only:
        say("PASS")
        return

    # Shift through the netlist
    write_bench_inputs(build_dir, top, traced, args.chains, args.clocks, args.scan_in, args.scan_out, args.scan_en)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    files = [f"+incdir+{build_dir}"] + models + args.models + [args.netlist, os.path.join(build_dir, "scan_netlist.sv"), bench]
    log_path = os.path.join(build_dir, "scan_shift.log")
    status, output = simulation.run(files, "scan_shift_tb", build_dir, log_path, "scan_shift")
    say(f"simulation log in {log_path}")
    if status != 0:
        fail(f"the simulator ended with status {status}")
    if "scan_shift: bench PASS" not in output:
        fail("the bench gave no pass")
    say("PASS")


if __name__ == "__main__":
    main()
