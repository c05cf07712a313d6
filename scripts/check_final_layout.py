#!/usr/bin/env python3
"""Final revision layout against the base floorplan."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the base's grid database as DEF")
parser.add_argument("--final", required=True, nargs="+", help="final revision DEFs to hold to it")
parser.add_argument("--cells", help="final revision DEF at placement start, for utilization")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the site, cell and macro sizes")
parser.add_argument("--utilization-max", type=float)
args = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"  {'pass' if passed else 'FAIL'}  {name:<14} {detail}")
    if not passed:
        failures += 1


def give_up(message):
    print(f"check_final_layout: FAIL, {message}")
    sys.exit(1)


# Split a DEF into statements by section
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    layout = {"path": path, "die": None, "rows": [], "tracks": [], "vias": {}, "components": [],
              "pins": [], "specialnets": []}
    section = None
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                layout["die"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] in ("ROW", "TRACKS"):
                layout["rows" if words[0] == "ROW" else "tracks"].append(" ".join(words))
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0].lower()
            continue
        if words[0] == "END" and len(words) > 1 and words[1].lower() == section:
            if statement:
                give_up(f"unterminated statement in {section} of {path}")
            section = None
            continue
        statement.extend(words)
        if statement[-1].endswith(";"):
            if statement[0] != "-":
                give_up(f"unparsed line in {section} of {path}: {' '.join(statement)[:80]}")
            if section == "vias":
                layout["vias"][statement[1]] = " ".join(statement[2:])
            else:
                layout[section].append(statement)
            statement = []
    if section is not None:
        give_up(f"section {section} of {path} has no end")
    for key in ("die", "rows", "pins", "components", "specialnets"):
        if not layout[key]:
            give_up(f"no {key} in {path}")
    return layout


# Read site, cell and macro sizes from the LEFs
masters = {}
sites = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        if size and kind:
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    for match in re.finditer(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
if not masters or not sites:
    give_up("no cell or site sizes read from the LEFs")


# Pins by name: direction, use and every shape with its place
def pin_table(layout):
    pins = {}
    for statement in layout["pins"]:
        text = " ".join(statement)
        name = statement[1]
        kept = re.sub(r"\+ NET \S+ ", "", text)
        pins[name] = kept
    return pins


# Placed macros by name: master, place and orientation
def macro_table(layout):
    macros = {}
    for statement in layout["components"]:
        name, master = statement[1], statement[2]
        if masters.get(master, ("", 0))[0] != "BLOCK":
            continue
        text = " ".join(statement)
        place = re.search(r"\+ (FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        macros[name] = (master, place.groups() if place else None)
    return macros


# Special wiring by net, as a count of its segments with every point written out
def grid_table(layout):
    grid = {}
    for statement in layout["specialnets"]:
        name = statement[1]
        segments = Counter()
        current = None
        previous = None
        index = 0
        words = statement[2:]
        while index < len(words):
            word = words[index]
            if (word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")) \
                    or word == "NEW":
                if current:
                    segments[" ".join(current)] += 1
                index += 2 if word == "+" else 1
                current = []
                previous = None
                continue
            if current is None:
                index += 1
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
                segments[" ".join(current)] += 1
                current = None
                continue
            if word == "(" and index + 3 < len(words):
                point = words[index + 1:index + 3]
                if previous:
                    point = [previous[axis] if value == "*" else value for axis, value in enumerate(point)]
                previous = point
                current.append(f"({point[0]},{point[1]})")
                index += 4 if words[index + 3] == ")" else 5
                continue
            current.append(word.rstrip(";"))
            index += 1
        if current:
            segments[" ".join(current)] += 1
        grid[name] = segments
    return grid


def rows_text(layout):
    return Counter(layout["rows"])


def core_box(layout):
    boxes = []
    for row in layout["rows"]:
        words = row.split()
        site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
        if site not in sites:
            give_up(f"no size for site {site}")
        width, height = (round(size * 1000) for size in sites[site])
        boxes.append((x, y, x + count * (step or width), y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def difference(name, base_items, final_items, describe):
    missing = sorted(set(base_items) - set(final_items))
    added = sorted(set(final_items) - set(base_items))
    changed = sorted(key for key in set(base_items) & set(final_items) if base_items[key] != final_items[key])
    faults = [f"{key} missing" for key in missing] + [f"{key} added" for key in added] + \
             [f"{key} {describe(base_items[key], final_items[key])}" for key in changed]
    return faults


base = read_def(args.base)
base_pins = pin_table(base)
base_macros = macro_table(base)
base_grid = grid_table(base)
base_grid_size = sum(sum(segments.values()) for segments in base_grid.values())
if not base_macros or base_grid_size == 0:
    give_up(f"no macros or no grid found in {args.base}")
print(f"check_final_layout: base {args.base}: {len(base_pins)} pins, {len(base_macros)} macros, "
      f"{len(base['rows'])} rows, {base_grid_size} grid shapes")

# Compare each final layout with the base
for path in args.final:
    final = read_def(path)
    print(f"check_final_layout: {path}")
    result("die", final["die"] == base["die"], f"{final['die']} (base {base['die']})")
    result("core", core_box(final) == core_box(base), f"{core_box(final)} (base {core_box(base)})")
    row_faults = rows_text(base) - rows_text(final) + (rows_text(final) - rows_text(base))
    result("rows", not row_faults, f"{len(final['rows'])} rows" + (f", differ: {list(row_faults)[:3]}" if row_faults else ""))
    track_same = Counter(final["tracks"]) == Counter(base["tracks"])
    result("tracks", track_same, f"{len(final['tracks'])} track grids")

    faults = difference("pins", base_pins, pin_table(final), lambda old, new: f"was '{old}', is '{new}'")
    result("pins", not faults, f"{len(base_pins)} pins with shapes, layers and places" if not faults else "; ".join(faults[:4]))

    faults = difference("macros", base_macros, macro_table(final), lambda old, new: f"was {old}, is {new}")
    result("macros", not faults, f"{len(base_macros)} macros in place and orientation" if not faults else "; ".join(faults[:4]))

    final_grid = grid_table(final)
    faults = []
    for net in sorted(set(base_grid) | set(final_grid)):
        old = base_grid.get(net, Counter())
        new = final_grid.get(net, Counter())
        lost = old - new
        gained = new - old
        if lost or gained:
            faults.append(f"{net}: {sum(lost.values())} shapes lost, {sum(gained.values())} added"
                          + (f", first lost {next(iter(lost))}" if lost else ""))
        for segment in set(old) & set(new):
            for word in segment.split():
                if word in base["vias"] and final["vias"].get(word) != base["vias"][word]:
                    faults.append(f"via {word} defined otherwise")
    faults = sorted(set(faults))
    result("grid", not faults, f"{base_grid_size} shapes on {', '.join(sorted(base_grid))}" if not faults else "; ".join(faults[:4]))

# Measure utilization at placement start
if args.cells:
    if args.utilization_max is None:
        give_up("--cells needs --utilization-max")
    layout = read_def(args.cells)
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for statement in layout["components"]:
        master = statement[2]
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    if unknown:
        give_up(f"no size for {sorted(unknown)[:5]}")
    x0, y0, x1, y1 = core_box(layout)
    core_area = (x1 - x0) * (y1 - y0) / 1e6
    utilization = cell_area / (core_area - macro_area)
    result("utilization", utilization <= args.utilization_max,
           f"{100 * utilization:.1f}% ({len(layout['components'])} components, {cell_area:.0f} um2 of cells over "
           f"{core_area - macro_area:.0f} um2 beside the macros; want {100 * args.utilization_max:.0f}% or less)")

if failures:
    print(f"check_final_layout: FAIL, {failures} checks failed")
    sys.exit(1)
print("check_final_layout: PASS")
