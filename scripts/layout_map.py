"""Congestion and unit maps of a layout"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLORS = [
    ("u_trainer.u_half_low", 0xE6194B, "trainer feedforward half"),
    ("u_trainer.u_half_high", 0xF58231, "trainer feedback half"),
    ("u_trainer", 0xFFE119, "trainer control and pass"),
    ("u_interp", 0x3CB44B, "interpolator"),
    ("u_equalizer", 0x4363D8, "equalizer"),
    ("u_buffer", 0x911EB4, "buffer"),
    ("u_banks", 0x42D4F4, "tap banks"),
    ("u_framer", 0xF032E6, "framer"),
    ("u_test", 0x000000, "test port"),
    ("u_registers", 0x808000, "registers"),
    ("u_table", 0x9A6324, "table"),
]
CONGESTION_BINS = [(1.00, 0xFFE119, "100 to 115%"), (1.15, 0xF58231, "115 to 130%"), (1.30, 0xE6194B, "over 130%")]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None or not components:
        sys.exit(f"layout_map: FAIL, no die area or no placed components in {path}")
    return die, components


def read_congestion(path):
    boxes = []
    capacity = usage = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity is not None:
                boxes.append(([float(value) for value in match.groups()], usage / max(capacity, 1)))
                capacity = None
    return boxes


def add_layer(styles, layout, index, color, name):
    styles.append((index, color, name))
    return layout.layer(index, 0, name)


def show(view, layout, styles):
    view.show_layout(layout, False)
    view.clear_layers()
    for index, color, name in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--mode", choices=["congestion", "units"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    styles = []
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Draw the die and the macros
    outline = add_layer(styles, layout, 1, 0x606060, "die")
    macros = add_layer(styles, layout, 2, 0xB0B0B0, "macros")
    top.shapes(outline).insert(db.DBox(*die))
    missing = set()
    placed = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, master, db.DBox(x, y, x + width, y + height)))
        if width > 100 and height > 100:
            top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
    if missing:
        sys.exit(f"layout_map: FAIL, no LEF size for {sorted(missing)[:5]}")

    # Draw the congestion or the registers by unit
    if arguments.mode == "congestion":
        if not arguments.congestion:
            sys.exit("layout_map: FAIL, --congestion is needed for the congestion map")
        boxes = read_congestion(arguments.congestion)
        layers = [add_layer(styles, layout, 10 + index, color, label) for index, (_, color, label) in enumerate(CONGESTION_BINS)]
        for box, ratio in boxes:
            level = max(index for index, (floor, _, _) in enumerate(CONGESTION_BINS) if ratio >= floor or index == 0)
            top.shapes(layers[level]).insert(db.DBox(*box))
        print(f"layout_map: {len(boxes)} gcell edges over capacity drawn")
    else:
        layers = [add_layer(styles, layout, 10 + index, color, label) for index, (_, color, label) in enumerate(UNIT_COLORS)]
        other = add_layer(styles, layout, 9, 0xDDDDDD, "other cells")
        counts = [0] * len(UNIT_COLORS)
        for name, master, box in placed:
            if box.width() > 100:
                continue
            for index, (prefix, _, _) in enumerate(UNIT_COLORS):
                if name.startswith(prefix + "."):
                    top.shapes(layers[index]).insert(box)
                    counts[index] += 1
                    break
            else:
                top.shapes(other).insert(box)
        for (prefix, _, label), count in zip(UNIT_COLORS, counts):
            print(f"layout_map: {count:6d} named cells of {label}")

    show(view, layout, styles)
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"layout_map: wrote {arguments.out}")


if __name__ == "__main__":
    main()
