#!/usr/bin/env python3
# Power by unit and by class from sign-off's instance table

import argparse
import re
import sys
from collections import defaultdict

CLASSES = ["clock network and gates", "registers", "logic", "repair cells", "port buffers", "spare cells", "SRAMs"]
UNITS = ["u_ingest", "u_stripe_buffer", "u_matrix_builder", "u_elimination", "u_sequencer", "u_syndrome_array",
         "u_reconstruction_array", "u_drain", "u_regs"]
REPAIR = re.compile(r"^(hold|rebuffer|load_slew|max_cap|max_length|split|wire|fanout|remap|change_)\d*")
CLOCK = re.compile(r"^(clkbuf_|clkload|core_clk|ctrl_clk|sram_clk)")


def say(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def class_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("ICG", "CKINV")) or CLOCK.match(name):
        return "clock network and gates"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF")):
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


def read_adders(pairs):
    adders = {}
    for pair in pairs:
        cell, value = pair.split("=")
        adders[cell] = float(value)
    return adders


def read_clock_activity(activity_file, clock_rate):
    """Register and SRAM clock pins that toggle on every clock edge."""
    free = set()
    pattern = re.compile(r'^set "::so::activity\((.+)\.(CLK|clk)\)" \{(\S+) ')
    with open(activity_file) as table:
        for line in table:
            found = pattern.match(line)
            if found and float(found.group(3)) >= 0.99 * clock_rate:
                free.add(found.group(1).replace("\\", ""))
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, to count free-running clock pins")
    parser.add_argument("--clock-rate", type=float, default=2.89855e9, help="clock transitions per second")
    arguments = parser.parse_args()

    adders = read_adders(arguments.macro_mw)
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    added = 0.0
    register_power = {}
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
            power = float(internal) + float(switching) + extra
            dynamic[kind] += power
            leakage[kind] += float(leak)
            counts[kind] += 1
            if kind in ("registers", "SRAMs"):
                register_power[name] = power + float(leak)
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
    print("Unit                                 " + " ".join(f"{kind.split()[0][:8]:>8s}" for kind in CLASSES) + "    total")
    for unit in UNITS + ["top (tree, repair, ports, spares)"]:
        row = by_unit[unit]
        print(f"{unit:36s} " + " ".join(f"{row[kind] * 1000:8.2f}" for kind in CLASSES) + f" {row['total'] * 1000:8.2f}")

    if arguments.activity:
        free = read_clock_activity(arguments.activity, arguments.clock_rate)
        print()
        print("Registers and SRAMs whose clock pin toggles on every edge")
        print("Unit                                 free-running  of all   their power mW")
        free_count = defaultdict(int)
        all_count = defaultdict(int)
        free_power = defaultdict(float)
        for name, power in register_power.items():
            unit = unit_of(name)
            all_count[unit] += 1
            if name in free:
                free_count[unit] += 1
                free_power[unit] += power
        for unit in UNITS:
            print(f"{unit:36s} {free_count[unit]:12d} {all_count[unit]:7d} {free_power[unit] * 1000:12.2f}")
        for name in sorted(free):
            if name.endswith("u_macro"):
                print(f"  free-running SRAM clock: {name}")

if __name__ == "__main__":
    main()
