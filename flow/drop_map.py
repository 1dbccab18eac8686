#!/usr/bin/env python3
# Static drop map of one rail

import argparse
import csv
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Blue for no drop through red at the top of the scale
COLOURS = ["#2c3e91", "#2f6fc0", "#3fa3c8", "#5cc4a0", "#a6d86a", "#f0e442", "#f5a43a", "#e8622c", "#c0182a"]
MACRO_COLOUR = "#ffffff"
BACKGROUND = "#000000"


def say(text):
    print(f"drop_map: {text}", flush=True)


def read_drops(voltage_file, supply):
    """Drop in mV at every instance pin of a sign-off voltage file, with the rail's name."""
    drops = []
    rail = None
    with open(voltage_file) as table:
        for row in csv.DictReader(table):
            rail = row["Terminal"]
            volts = float(row["Voltage"])
            # A ground rail rises, a supply rail falls
            drop = volts if volts < supply / 2 else supply - volts
            drops.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), drop * 1000))
    if not drops:
        sys.exit(f"drop_map: no pins in {voltage_file}")
    return rail, drops


def read_macros(def_file, lef_files):
    """Die box and macro boxes of a DEF, in microns."""
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    sizes = {name: size for name, size in sizes.items() if name in blocks}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    scale = die = None
    macros = []
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = component.match(line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
                    macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"drop_map: no die area in {def_file}")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, default=14.0, help="drop at the top of the colour scale")
    parser.add_argument("--tile", type=float, default=1.08, help="tile edge in um; each tile shows its worst pin")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    rail, drops = read_drops(arguments.voltage_file, arguments.supply)
    die, macros = read_macros(arguments.def_file, arguments.lef)
    worst = max(drops, key=lambda pin: pin[3])
    say(f"{rail}: {len(drops)} pins, worst {worst[3]:.2f} mV at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f})")

    # Worst drop of each tile. A macro is one node, so its drop fills the macro.
    tiles = {}
    macro_drops = [0.0] * len(macros)
    for _, x, y, drop in drops:
        inside = [index for index, (mx0, my0, mx1, my1) in enumerate(macros) if mx0 <= x <= mx1 and my0 <= y <= my1]
        for index in inside:
            macro_drops[index] = max(macro_drops[index], drop)
        if inside:
            continue
        key = (int(x // arguments.tile), int(y // arguments.tile))
        tiles[key] = max(tiles.get(key, 0.0), drop)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    step_layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    mark_layer = layout.layer(103, 0)
    step = arguments.scale_mv / len(COLOURS)

    # Draw each tile in the colour of its drop
    for (column, row), drop in tiles.items():
        index = min(int(drop / step), len(COLOURS) - 1)
        box = kdb.DBox(column * arguments.tile, row * arguments.tile, (column + 1) * arguments.tile, (row + 1) * arguments.tile)
        top.shapes(step_layers[index]).insert(box)
    for macro, drop in zip(macros, macro_drops):
        index = min(int(drop / step), len(COLOURS) - 1)
        top.shapes(step_layers[index]).insert(kdb.DBox(*macro))
        mx0, my0, mx1, my1 = macro
        outline = [kdb.DPoint(mx0, my0), kdb.DPoint(mx1, my0), kdb.DPoint(mx1, my1), kdb.DPoint(mx0, my1), kdb.DPoint(mx0, my0)]
        top.shapes(macro_layer).insert(kdb.DPath(outline, 0.5))
    x0, y0, x1, y1 = die
    top.shapes(die_layer).insert(kdb.DBox(x0, y0, x1, y1))

    # Ring the worst pin
    ring = 3.0
    top.shapes(mark_layer).insert(kdb.DPath([kdb.DPoint(worst[1] - ring, worst[2] - ring), kdb.DPoint(worst[1] + ring, worst[2] - ring),
                                             kdb.DPoint(worst[1] + ring, worst[2] + ring), kdb.DPoint(worst[1] - ring, worst[2] + ring),
                                             kdb.DPoint(worst[1] - ring, worst[2] - ring)], 0.6))

    # Add the scale and the worst pin east of the die
    legend_x = x1 + 0.05 * (x1 - x0)
    row_height = (y1 - y0) / (len(COLOURS) + 6)
    swatch = row_height * 0.6
    lines = [arguments.title or f"{rail} static drop", f"worst {worst[3]:.1f} mV ({worst[3] / arguments.supply / 10:.2f}%)", worst[0][:40]]
    for position, text in enumerate(lines):
        top.shapes(text_layer).insert(kdb.DText(text, legend_x, y1 - (position + 0.5) * row_height))
    for index, layer in enumerate(reversed(step_layers)):
        level = len(COLOURS) - 1 - index
        y = y1 - (index + len(lines) + 1) * row_height
        top.shapes(layer).insert(kdb.DBox(legend_x, y, legend_x + swatch, y + swatch))
        upper = f"{(level + 1) * step:.1f}" if level < len(COLOURS) - 1 else "up"
        top.shapes(text_layer).insert(kdb.DText(f"{level * step:.1f} to {upper} mV", legend_x + 1.5 * swatch, y + swatch / 2))

    # Render with solid fills, macros outlined
    view = klay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "0.1")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "drop"

    def show(layer, fill, frame, width=1):
        properties = klay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for layer, colour in zip(step_layers, COLOURS):
        show(layer, colour, colour)
    show(macro_layer, MACRO_COLOUR, MACRO_COLOUR)
    show(die_layer, None, "#c0c0c0")
    show(mark_layer, "#ffffff", "#ffffff")
    show(text_layer, "#ffffff", "#ffffff")
    view.max_hier()
    frame = kdb.DBox(x0 - 2, y0 - 2, legend_x + 0.65 * (x1 - x0), y1 + 2)
    view.zoom_box(frame)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
