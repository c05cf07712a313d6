#!/usr/bin/env python3
# Pin positions for chip integration
import argparse
import os
import re
import sys

COLUMNS = ("pin", "shape", "direction", "layer", "edge", "x_um", "y_um", "width_um")


def fail(message):
    print(f"pin-file: FAIL, {message}")
    sys.exit(1)


def orient(box, orientation):
    """Turn a pin shape about its origin as DEF orientations do."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise ValueError(f"unknown orientation {orientation}")
    points = [turns[orientation](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    declared = int(section.group(1))
    pins = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not name or not direction:
            fail(f"{path}: unparsed pin statement: {statement[:120]}")
        shapes = []
        # Place each port's shapes at its location
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not layers:
                fail(f"{path}: pin {name.group(1)} has no placed shape")
            origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *corners in layers:
                box = orient(tuple(int(value) for value in corners), orientation)
                shapes.append((layer, box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y))
        pins.append((name.group(1), direction.group(1), shapes))
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def rows_of(units, die, pins):
    rows = []
    for name, direction, shapes in pins:
        for index, (layer, x0, y0, x1, y1) in enumerate(shapes):
            touching = {"W": x0 <= die[0], "S": y0 <= die[1], "E": x1 >= die[2], "N": y1 >= die[3]}
            edges = [edge for edge, touches in touching.items() if touches]
            if len(edges) == 1:
                edge = edges[0]
                width = (x1 - x0) if edge in ("N", "S") else (y1 - y0)
            else:
                edge = "area" if not edges else "/".join(edges)
                width = min(x1 - x0, y1 - y0)
            rows.append((name, str(index), direction.lower(), layer, edge,
                         f"{(x0 + x1) / 2 / units:.3f}", f"{(y0 + y1) / 2 / units:.3f}", f"{width / units:.3f}"))
    return rows


def read_pin_file(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "pin":
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        rows[(fields[0], fields[1])] = tuple(fields)
    if not rows:
        fail(f"{path} holds no pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin file from a DEF and compare it with the reference")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", help="committed pin file that the positions must equal")
    args = parser.parse_args()

    # Write the pin file
    if not os.path.isfile(args.def_file):
        fail(f"missing input {args.def_file}")
    units, die, pins = read_def_pins(args.def_file)
    rows = rows_of(units, die, pins)
    with open(args.out, "w") as out:
        out.write(f"# Pin positions, written by scripts/pin_file.py from {os.path.basename(args.def_file)}\n")
        out.write(f"# Die {die[0] / units:.3f} {die[1] / units:.3f} {die[2] / units:.3f} {die[3] / units:.3f} um, "
                  "shape centres and widths in um\n")
        out.write(" ".join(COLUMNS) + "\n")
        for row in rows:
            out.write(" ".join(row) + "\n")
    edges = {}
    for row in rows:
        edges[row[4]] = edges.get(row[4], 0) + 1
    print(f"pin-file: {len(pins)} pins, {len(rows)} shapes written to {args.out}")
    print("pin-file: shapes by edge " + " ".join(f"{edge}:{count}" for edge, count in sorted(edges.items())))

    # Compare with the reference
    if not args.reference:
        print("pin-file: no reference given, positions not compared")
        return
    if not os.path.isfile(args.reference):
        fail(f"missing reference {args.reference}")
    reference = read_pin_file(args.reference)
    written = {(row[0], row[1]): row for row in rows}
    differences = []
    for key in sorted(reference.keys() | written.keys()):
        if key not in written:
            differences.append(f"{key[0]} shape {key[1]} missing")
        elif key not in reference:
            differences.append(f"{key[0]} shape {key[1]} not in the reference")
        elif written[key] != reference[key]:
            changed = [f"{column} {old} -> {new}" for column, old, new in zip(COLUMNS, reference[key], written[key]) if old != new]
            differences.append(f"{key[0]} shape {key[1]}: " + ", ".join(changed))
    for difference in differences[:20]:
        print(f"  differs  {difference}")
    if differences:
        fail(f"{len(differences)} pin shapes differ from {args.reference}")
    print(f"pin-file: PASS, {len(rows)} pin shapes equal {args.reference}")


if __name__ == "__main__":
    main()
