#!/usr/bin/env python3
# Power by unit and by class from sign-off's instance table

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict

CLASSES = ["clock network and gates", "registers", "logic", "repair cells", "port buffers", "spare cells", "SRAMs"]
UNITS = ["u_ingest", "u_stripe_buffer", "u_matrix_builder", "u_elimination", "u_sequencer", "u_syndrome_array",
         "u_reconstruction_array", "u_drain", "u_regs"]
REPAIR = re.compile(r"^(hold|rebuffer|load_slew|max_cap|max_length|split|wire|fanout|remap|change_)\d*")
CLOCK = re.compile(r"^(clkbuf_|clkload|core_clk|ctrl_clk|sram_clk)")
REGISTER_CELLS = ("SDF", "DFF", "ASYNC_DFF")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}


def say(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def class_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("ICG", "CKINV")) or CLOCK.match(name):
        return "clock network and gates"
    if cell.startswith(REGISTER_CELLS):
        return "registers"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if REPAIR.match(name):
        return "repair cells"
    return "logic"


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top (tree, repair, ports, spares)"


def register_of(name):
    """RTL register of a flop instance, without the bit index and the synthesis suffix."""
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def read_adders(pairs):
    adders = {}
    for pair in pairs:
        cell, value = pair.split("=")
        adders[cell] = float(value)
    return adders


def read_activity(activity_file):
    """Transitions per second and the high fraction of every annotated pin."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\.([A-Za-z_]\w*(?:\[\d+\])?)\)" \{(\S+) ([^}\s]+)')
    with open(activity_file) as table:
        for line in table:
            found = pattern.match(line)
            if found:
                pin = (found.group(1).replace("\\", ""), found.group(2))
                activity[pin] = (float(found.group(3)), float(found.group(4)))
    say(f"{len(activity)} pins in {activity_file}")
    return activity


def read_netlist(netlist_file):
    """Cell and pin nets of every instance of a flat netlist."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    with open(netlist_file) as source:
        text = source.read()
    cells = {}
    for found in instance.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(body)}
        cells[name.lstrip("\\").strip()] = (cell, pins)
    say(f"{len(cells)} instances in {netlist_file}")
    return cells


def clock_sources(cells):
    """For every register, the cell that drives its clock pin and whether a clock gate lies above it."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    sources = {}
    for name, (cell, pins) in cells.items():
        if not cell.startswith(REGISTER_CELLS):
            continue
        net = pins.get("CLK")
        leaf = driver.get(net)
        gated = False
        while net in driver:
            above, (above_cell, above_pins) = driver[net], cells[driver[net]]
            if above_cell.startswith("ICG"):
                gated = True
                break
            net = above_pins.get("A")
        sources[name] = (leaf, gated)
    return sources


def read_groups(groups_file):
    """Register groups: name, unit, load probe name and register pattern."""
    groups = []
    with open(groups_file) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            name, probe, pattern = line.split(None, 2)
            groups.append((name, probe, re.compile(pattern.strip())))
    return groups


def read_loads(log_file):
    loads = {}
    with open(log_file) as log:
        for line in log:
            found = re.match(r"^LOAD (\S+) (\d+) of (\d+) cycles", line)
            if found:
                loads[found.group(1)] = int(found.group(2)) / int(found.group(3))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for clock pins, chip enables and outputs")
    parser.add_argument("--clock-rate", type=float, default=2.89855e9, help="clock transitions per second")
    parser.add_argument("--netlist", help="the netlist of the layout, to trace each register's clock")
    parser.add_argument("--groups", help="register groups to price a clock gate for")
    parser.add_argument("--loads", help="log of the load probe on the workload")
    parser.add_argument("--gate-sinks", type=int, default=12, help="registers on each copy of a clock gate")
    parser.add_argument("--sram-edge-pj", type=float, default=1.345, help="SRAM model energy of a clock edge")
    parser.add_argument("--dynamic-scale", type=float, default=1.0,
                        help="factor on internal and switching power, such as the ratio of two clock periods")
    arguments = parser.parse_args()
    if arguments.dynamic_scale <= 0:
        sys.exit("power_breakdown: --dynamic-scale must be above 0")
    if arguments.dynamic_scale != 1.0:
        say(f"internal and switching power scaled by {arguments.dynamic_scale:.4f}, leakage and macro adders as given")

    adders = read_adders(arguments.macro_mw)
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    leakage_by_threshold = defaultdict(float)
    cells_by_threshold = defaultdict(int)
    added = 0.0
    power_of = {}
    cell_of = {}
    internal_of = {}
    with open(arguments.instances) as table:
        header = table.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected columns in {arguments.instances}")
        for line in table:
            name, cell, internal, switching, leak, _ = line.rstrip("\n").split("\t")
            if cell.startswith(("FILLER", "DECAP", "TAPCELL", "TIE")):
                continue
            kind = class_of(name, cell)
            extra = adders.get(cell, 0.0) / 1000
            added += extra
            internal = float(internal) * arguments.dynamic_scale
            switching = float(switching) * arguments.dynamic_scale
            power = internal + switching + extra
            dynamic[kind] += power
            leakage[kind] += float(leak)
            counts[kind] += 1
            threshold = "SRAM" if cell.startswith("fakeram") else "SLVT" if cell.endswith("_SL") else "LVT" if cell.endswith("_L") else "other"
            leakage_by_threshold[threshold] += float(leak)
            cells_by_threshold[threshold] += 1
            power_of[name] = power + float(leak)
            cell_of[name] = cell
            internal_of[name] = float(internal)
            unit = unit_of(name)
            by_unit[unit][kind] += power + float(leak)
            by_unit[unit]["total"] += power + float(leak)

    total = sum(dynamic.values()) + sum(leakage.values())
    say(f"{sum(counts.values())} instances, {total * 1000:.2f} mW, of which {added * 1000:.2f} mW added to macros")

    print("Class                        Cells   Dynamic mW  Leakage mW")
    for kind in CLASSES:
        print(f"{kind:26s} {counts[kind]:7d} {dynamic[kind] * 1000:11.2f} {leakage[kind] * 1000:11.3f}")
    print(f"{'total':26s} {sum(counts.values()):7d} {sum(dynamic.values()) * 1000:11.2f} {sum(leakage.values()) * 1000:11.3f}")
    print(f"SRAM power added by sign-off: {added * 1000:.2f} mW; SRAM model power {(dynamic['SRAMs'] + leakage['SRAMs'] - added) * 1000:.2f} mW")
    print()
    print("Threshold     Cells  Leakage mW")
    for threshold in ["LVT", "SLVT", "SRAM", "other"]:
        if cells_by_threshold[threshold]:
            print(f"{threshold:8s} {cells_by_threshold[threshold]:10d} {leakage_by_threshold[threshold] * 1000:11.3f}")
    print()
    print("Unit                                 " + " ".join(f"{kind.split()[0][:8]:>8s}" for kind in CLASSES) + "    total")
    for unit in UNITS + ["top (tree, repair, ports, spares)"]:
        row = by_unit[unit]
        print(f"{unit:36s} " + " ".join(f"{row[kind] * 1000:8.2f}" for kind in CLASSES) + f" {row['total'] * 1000:8.2f}")

    if not arguments.activity:
        return
    activity = read_activity(arguments.activity)
    cycles_per_second = arguments.clock_rate / 2

    # Chip enable and clock pin of each SRAM, and its model clock power once gated by the enable
    print()
    print("SRAM                                              ce_in toggles/s  ce_in high  clk transitions/s  "
          "enabled edges/s  model mW  clock now mW  clock gated mW")
    gated_clock = 0.0
    model_now = 0.0
    for name in sorted(n for n, c in cell_of.items() if c.startswith("fakeram")):
        if (name, "ce_in") not in activity or (name, "clk") not in activity:
            sys.exit(f"power_breakdown: no activity for the chip enable or clock of {name}")
        toggles, high = activity[(name, "ce_in")]
        clock_rate, _ = activity[(name, "clk")]
        model = power_of[name] - adders.get(cell_of[name], 0.0) / 1000
        clock_now = arguments.sram_edge_pj * 1e-12 * clock_rate
        enabled_edges = 2 * high * cycles_per_second
        clock_gated = arguments.sram_edge_pj * 1e-12 * enabled_edges
        model_now += model
        gated_clock += model - clock_now + clock_gated
        print(f"{name:50s} {toggles:15.4g} {high * 100:9.2f}% {clock_rate:18.4g} {enabled_edges:16.4g} "
              f"{model * 1000:9.2f} {clock_now * 1000:13.2f} {clock_gated * 1000:15.2f}")
    print(f"SRAM models: {model_now * 1000:.2f} mW now, {gated_clock * 1000:.2f} mW with each clock gated by its enable")

    if not arguments.netlist:
        return
    cells = read_netlist(arguments.netlist)
    sources = clock_sources(cells)

    # Share each leaf driver's power among its sinks
    sinks = defaultdict(int)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("CLK", "clk"):
                sinks[net] += 1
    leaf_share = {}
    for name, (leaf, gated) in sources.items():
        if leaf and not gated and not cell_of.get(leaf, "").startswith(REGISTER_CELLS):
            leaf_share[name] = power_of.get(leaf, 0.0) / sinks[cells[leaf][1]["Y"]]

    # Clock pin power of a register cell, from free-running registers whose D and Q never move
    quiet = defaultdict(list)
    for name, (leaf, gated) in sources.items():
        if gated or name not in internal_of:
            continue
        d_rate = activity.get((name, "D"), (0.0, 0.0))[0]
        q_rate = activity.get((name, "QN"), activity.get((name, "Q"), (0.0, 0.0)))[0]
        if d_rate == 0 and q_rate == 0:
            quiet[cell_of[name]].append(internal_of[name])
    clock_pin = {cell: statistics.median(values) for cell, values in quiet.items()}
    for cell, values in sorted(quiet.items()):
        print(f"clock pin of {cell}: {clock_pin[cell] * 1e6:.3f} uW from {len(values)} quiet registers")

    # Clock gate copies: internal power against the fraction of cycles that they open, fitted to the layout's copies
    gate_points = [(activity.get((n, "GCLK"), (0.0, 0.0))[0] / arguments.clock_rate, internal_of[n])
                   for n, c in cell_of.items() if c.startswith("ICG")]
    mean_open = statistics.mean(point[0] for point in gate_points)
    mean_internal = statistics.mean(point[1] for point in gate_points)
    gate_slope = sum((x - mean_open) * (y - mean_internal) for x, y in gate_points) \
        / sum((x - mean_open) ** 2 for x, _ in gate_points)
    gate_shut = mean_internal - gate_slope * mean_open
    print(f"clock gate copy: {gate_shut * 1e6:.3f} uW + {gate_slope * 1e6:.3f} uW x open fraction, "
          f"from {len(gate_points)} copies open up to {max(p[0] for p in gate_points) * 100:.1f}% of cycles")

    # Free-running registers by unit
    print()
    print("Unit                                 free-running  of all  clock pins mW  leaf share mW")
    for unit in UNITS:
        names = [n for n in sources if unit_of(n) == unit]
        free = [n for n in names if not sources[n][1]]
        pins_mw = sum(clock_pin.get(cell_of.get(n), 0.0) for n in free) * 1000
        leaf_mw = sum(leaf_share.get(n, 0.0) for n in free) * 1000
        print(f"{unit:36s} {len(free):12d} {len(names):7d} {pins_mw:14.2f} {leaf_mw:14.2f}")

    if not arguments.groups:
        return
    groups = read_groups(arguments.groups)
    loads = read_loads(arguments.loads) if arguments.loads else {}
    members = defaultdict(list)
    for name, (leaf, gated) in sources.items():
        if gated:
            continue
        register = register_of(name)
        for group, probe, pattern in groups:
            if pattern.fullmatch(register):
                members[group].append(name)

    # Price a gate for each group: saved = (clock pins + leaf) x cycles that do not load - the gate copies
    print()
    print("Group                          registers  Q per 1k cycles  Q bits moving  power mW  clock pins mW  "
          "leaf mW  loads  copies  gate mW  saved mW")
    for group, probe, pattern in groups:
        names = members[group]
        if not names:
            print(f"{group:30s} no free-running registers")
            continue
        rates = [activity.get((n, "QN"), activity.get((n, "Q"), (0.0, 0.0)))[0] / arguments.clock_rate for n in names]
        moving = sum(1 for rate in rates if rate > 0)
        power = sum(power_of.get(n, 0.0) for n in names)
        pins = sum(clock_pin.get(cell_of.get(n), 0.0) for n in names)
        leaf = sum(leaf_share.get(n, 0.0) for n in names)
        if probe not in loads:
            sys.exit(f"power_breakdown: no load count {probe} for group {group}")
        load = loads[probe]
        copies = math.ceil(len(names) / arguments.gate_sinks)
        average_leaf = statistics.mean(leaf_share[n] for n in names if n in leaf_share)
        gate = copies * (gate_shut + load * gate_slope + average_leaf)
        saved = (pins + leaf) * (1 - load) - gate
        print(f"{group:30s} {len(names):9d} {statistics.mean(rates) * 2000:16.3f} {moving:9d}/{len(names):<4d} "
              f"{power * 1000:8.2f} {pins * 1000:14.2f} {leaf * 1000:8.2f} {load * 100:5.1f}% {copies:7d} "
              f"{gate * 1000:8.3f} {saved * 1000:9.2f}")
    grouped = {name for names in members.values() for name in names}
    rest = defaultdict(int)
    for name, (leaf, gated) in sources.items():
        if not gated and name not in grouped:
            rest[unit_of(name)] += 1
    print("free-running registers in no group: " + ", ".join(f"{unit} {count}" for unit, count in sorted(rest.items())))


if __name__ == "__main__":
    main()
