#!/usr/bin/env python3
# SRAM clock groups by corner

import argparse
import re
import statistics
import sys


def say(text):
    print(f"clock_groups: {text}", flush=True)


def read_clock_nets(def_path):
    nets = {}
    in_nets = False
    name = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            if name is None:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                nets[(inst.replace("\\", ""), pin)] = name
            if stripped.endswith(";"):
                name = None
    return nets


def read_arrivals(path):
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                say(f"cannot read the line '{line.rstrip()}' of {path}")
                sys.exit(2)
            arrival, clocks, kind, pin = fields
            rows.append((float(arrival), clocks, kind, pin.replace("\\", "")))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Arrivals of each SRAM clock group from the clock tree check's tables")
    parser.add_argument("def_path", help="final DEF, for the clock net of each pin")
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE", help="arrival table of the clock tree check per corner")
    parser.add_argument("--groups", type=int, default=3)
    parser.add_argument("--spread-aim", type=float, default=50.0, help="spread that the lead is sized against, ps")
    args = parser.parse_args()

    nets = read_clock_nets(args.def_path)
    say(f"{len(nets)} pin connections read from {args.def_path}")
    group_of_net = re.compile(r"core_clk_sram(\d+)_(pins|registers)$")
    failed = False
    for item in args.tables:
        corner, path = item.split("=", 1)
        rows = read_arrivals(path)
        groups = {index: {"gates": [], "srams": [], "registers": []} for index in range(args.groups)}
        gate_of_sram = {}
        latest = max(arrival for arrival, clocks, kind, pin in rows if kind != "sram" and "core_clk" in clocks.split(","))
        earliest = min(arrival for arrival, clocks, kind, pin in rows if "core_clk" in clocks.split(","))
        gate_arrivals = {}
        for arrival, clocks, kind, pin in rows:
            inst, _, port = pin.rpartition("/")
            net = nets.get((inst, port), "")
            match = group_of_net.search(net)
            if kind == "gate" and match and match.group(2) == "pins":
                groups[int(match.group(1))]["gates"].append(arrival)
                gate_arrivals[inst.split(".g_clock_gate.")[0]] = (int(match.group(1)), arrival)
            elif kind == "register" and match and match.group(2) == "registers":
                groups[int(match.group(1))]["registers"].append(arrival)
        for arrival, clocks, kind, pin in rows:
            if kind != "sram":
                continue
            wrapper = pin.rpartition("/")[0].rsplit(".u_macro", 1)[0]
            if wrapper not in gate_arrivals:
                say(f"{corner}: SRAM pin {pin} has no gate in an SRAM group")
                failed = True
                continue
            index, gate_arrival = gate_arrivals[wrapper]
            groups[index]["srams"].append(arrival)
            gate_of_sram[pin] = arrival - gate_arrival
        say(f"{corner}: earliest core clock pin {earliest:.1f} ps, latest register {latest:.1f} ps, spread {latest - earliest:.1f} ps")
        for index, group in groups.items():
            if not group["gates"] or not group["srams"] or not group["registers"]:
                say(f"{corner}: SRAM group {index} has {len(group['gates'])} gates, {len(group['srams'])} SRAM pins "
                    f"and {len(group['registers'])} registers")
                failed = True
                continue
            gates = statistics.mean(group["gates"])
            srams = statistics.mean(group["srams"])
            registers = statistics.mean(group["registers"])
            allowed = args.spread_aim - (srams - gates) - (latest - registers)
            say(f"{corner}: SRAM group {index}: {len(group['gates'])} gates at {min(group['gates']):.1f} to "
                f"{max(group['gates']):.1f} ps, SRAM pins {srams:.1f} ps (gate delay {srams - gates:.1f} ps), "
                f"{len(group['registers'])} registers {registers:.1f} ps (latest {max(group['registers']):.1f}), "
                f"lead {registers - srams:.1f} ps, allowed by a {args.spread_aim:.0f} ps spread {allowed:.1f} ps")
    if failed:
        say("FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
