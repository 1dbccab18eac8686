#!/usr/bin/env python3
# Placement picture by unit

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

UNIT_COLOURS = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f",
                "#edc948", "#b07aa1", "#ff9da7", "#9c755f", "#c8ff00"]
OTHER_COLOUR = "#8c8c8c"
MACRO_COLOUR = "#ffffff"
MARK_COLOUR = "#ff2020"
BACKGROUND = "#000000"


def say(text):
    print(f"picture_units: {text}", flush=True)


def label_of(prefix):
    """Readable name of a unit from its instance name, such as u_syndrome_array."""
    name = prefix.removeprefix("u_")
    name = {"regs": "registers"}.get(name, name)
    return name.replace("_array", " slices").replace("_", " ")


def read_masters(lef_files):
    """Size and class of every cell in the LEF files, in microns."""
    masters = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_components(def_file):
    """Die box and placed components of a DEF, in database units."""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    scale = None
    die = None
    components = []
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if scale is None or die is None or not components:
        sys.exit(f"picture_units: cannot read units, die area or components from {def_file}")
    return scale, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", nargs="+", required=True, metavar="PREFIX[=LABEL]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="file of instance names to frame, one a line")
    parser.add_argument("--mark-label", default="marked cells")
    arguments = parser.parse_args()

    units = [entry.split("=", 1) if "=" in entry else (entry, label_of(entry)) for entry in arguments.unit]
    if len(units) > len(UNIT_COLOURS):
        sys.exit(f"picture_units: {len(units)} units, but colours for {len(UNIT_COLOURS)} only")
    masters = read_masters(arguments.lef)
    scale, die, components = read_components(arguments.def_file)
    say(f"{len(components)} components in {arguments.def_file}")

    layout = kdb.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
    other_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    mark_layer = layout.layer(104, 0)
    marked = set()
    if arguments.mark:
        with open(arguments.mark) as handle:
            marked = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    # Draw each cell on its unit's layer, and frame the marked ones
    marked_found = set()
    counts = [0] * len(units)
    others = 0
    for name, master, x, y, orient in components:
        if master not in masters:
            sys.exit(f"picture_units: no LEF for {master} ({name})")
        cell_class = masters[master]["class"]
        if cell_class in ("CORE SPACER", "CORE WELLTAP"):
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + round(width * scale), y + round(height * scale))
        if name in marked:
            top.shapes(mark_layer).insert(box.enlarged(round(1.5 * scale)))
            marked_found.add(name)
        if cell_class == "BLOCK":
            top.shapes(macro_layer).insert(box)
            continue
        for index, (prefix, label) in enumerate(units):
            # A prefix that ends in an underscore, such as spare_, takes flat names
            if name.startswith(prefix if prefix.endswith("_") else prefix + "."):
                top.shapes(unit_layers[index]).insert(box)
                counts[index] += 1
                break
        else:
            top.shapes(other_layer).insert(box)
            others += 1
    if marked - marked_found:
        sys.exit(f"picture_units: marked cells not in the DEF: {sorted(marked - marked_found)[:5]}")
    missing = [label for (prefix, label), count in zip(units, counts) if count == 0]
    if missing:
        sys.exit(f"picture_units: no cells found for {', '.join(missing)}")
    x0, y0, x1, y1 = die
    top.shapes(die_layer).insert(kdb.Box(x0, y0, x1, y1))

    # Add the legend east of the die
    row = (y1 - y0) / (len(units) + 3)
    swatch = round(row * 0.55)
    legend_x = x1 + round(0.05 * (x1 - x0))
    entries = [(label, unit_layers[index], counts[index]) for index, (prefix, label) in enumerate(units)]
    entries.append(("tree and repair buffers", other_layer, others))
    if marked:
        entries.append((arguments.mark_label, mark_layer, len(marked_found)))
    for position, (label, layer, count) in enumerate(entries):
        y = round(y1 - (position + 1) * row)
        top.shapes(layer).insert(kdb.Box(legend_x, y, legend_x + swatch, y + swatch))
        top.shapes(text_layer).insert(kdb.Text(f"{label} ({count:,})", legend_x + round(1.4 * swatch), y + swatch // 2))
        say(f"{label}: {count} cells")

    # Render with solid fills, macros outlined
    view = klay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "0.1")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "units"

    def show(layer, fill, frame, dither=0, width=1):
        properties = klay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(other_layer, OTHER_COLOUR, OTHER_COLOUR)
    for layer, colour in zip(unit_layers, UNIT_COLOURS):
        show(layer, colour, colour)
    show(macro_layer, None, MACRO_COLOUR, width=2)
    show(die_layer, None, "#c0c0c0")
    show(mark_layer, None, MARK_COLOUR, width=2)
    show(text_layer, "#ffffff", "#ffffff")
    view.max_hier()
    margin = 2 * scale
    frame = kdb.Box(x0 - margin, y0 - margin, legend_x + round(0.65 * (x1 - x0)), y1 + margin)
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
