#!/usr/bin/env python3
# Supply grid current density
import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

BUCKET_UM = 20.0
VIA_REACH_UM = 6.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"grid-em: FAIL, {message}")
    sys.exit(1)


def read_limits(tech_lef):
    """Return the layer order, each layer's type and its DC current density limit."""
    order, types, limits = [], {}, {}
    layer = None
    for number, line in enumerate(open(tech_lef), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            types[layer] = words[1].rstrip(";")
            if types[layer] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", " ".join(words))
            if not match:
                fail(f"{tech_lef}:{number}: unparsed current density rule: {line.strip()}")
            limits[layer] = float(match.group(1))
    return order, types, limits


def read_shapes(path):
    units = None
    rects = defaultdict(list)
    pins = defaultdict(list)
    cell_pins = defaultdict(list)
    vias = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "wire" and len(words) == 7:
            rects[(words[1], words[2])].append(tuple(int(value) for value in words[3:7]))
        elif words[0] == "pin" and len(words) == 8:
            bounds = tuple(int(value) for value in words[4:8])
            rects[(words[1], words[2])].append(bounds)
            pins[(words[1], words[2])].append(bounds + (words[3],))
        elif words[0] == "cellpin" and len(words) == 8:
            cell_pins[(words[1], words[2])].append(tuple(int(value) for value in words[4:8]))
        elif words[0] == "via" and len(words) == 12:
            net, bottom, top, cut_layer = words[1:5]
            count, cut_width, cut_height = (int(value) for value in words[5:8])
            bounds = tuple(int(value) for value in words[8:12])
            vias[(net, bottom, top)].append((bounds, cut_layer, count, cut_width, cut_height))
            rects[(net, bottom)].append(bounds)
            rects[(net, top)].append(bounds)
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if units is None:
        fail(f"{path} gives no database units")
    return units, rects, pins, cell_pins, vias


def bucketed(shapes, size, key=lambda shape: shape):
    index = defaultdict(list)
    for shape in shapes:
        x0, y0, x1, y1 = key(shape)
        for bx in range(int(x0 // size), int(x1 // size) + 1):
            for by in range(int(y0 // size), int(y1 // size) + 1):
                index[(bx, by)].append(shape)
    return index


def point_bucket(point, size):
    return (int(point[0] // size), int(point[1] // size))


def box_distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description="Hold supply grid currents to the technology LEF's DC current density")
    parser.add_argument("--ir-dir", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--shapes", required=True, help="supply shapes written by grid_shapes.tcl")
    parser.add_argument("--tech-lef", required=True)
    # Read a cut layer's limit per square micron of cut by default, as LEF defines the figure.
    # Read per cut instead, the limit is looser by the inverse of the cut area (28 times for Via1).
    parser.add_argument("--cut-rule", choices=("area", "cut"), default="area",
                        help="read a cut layer's limit per square micron of cut (LEF) or per cut")
    parser.add_argument("--rail-y", type=float, action="append", default=[],
                        help="also give the worst rail via of the rail at this height (um)")
    args = parser.parse_args()

    # Read limits, shapes and currents
    for path in (args.tech_lef, args.shapes):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    order, types, limits = read_limits(args.tech_lef)
    units, rects, pins, cell_pins, vias = read_shapes(args.shapes)
    files = sorted(glob.glob(os.path.join(args.ir_dir, "*.current.csv")))
    if not files:
        fail(f"no current file in {args.ir_dir}")
    size = BUCKET_UM * units
    print(f"grid-em: limits from {args.tech_lef}, cut layers read per {'square micron' if args.cut_rule == 'area' else 'cut'}")

    worst = {}
    # Worst density of each rail via, the cuts from Metal1 up, by net and place to the micron
    rail_vias = {}
    unmatched = 0
    inside_macros = 0
    inside_cells = 0
    unmatched_example = None
    over = []
    total_rows = 0
    for path in files:
        net = os.path.basename(path)[: -len(".current.csv")]
        rect_index = {layer: bucketed(shapes, size) for (name, layer), shapes in rects.items() if name == net}
        pin_index = {layer: bucketed(shapes, size, key=lambda shape: shape[:4]) for (name, layer), shapes in pins.items() if name == net}
        cell_index = {layer: bucketed(shapes, size) for (name, layer), shapes in cell_pins.items() if name == net}
        via_index = {tuple(pair): bucketed(entries, size, key=lambda entry: entry[0])
                     for (name, *pair), entries in vias.items() if name == net}
        if not rect_index:
            fail(f"the shapes have no net {net}")
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = [field.strip() for field in next(reader, [])]
            if header != HEADER:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                if len(row) != 7:
                    fail(f"{path}:{number}: unparsed row {row}")
                try:
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    point0 = (round(float(row[1]) * units), round(float(row[2]) * units))
                    point1 = (round(float(row[4]) * units), round(float(row[5]) * units))
                    milliamps = abs(float(row[6])) * 1e3
                except ValueError:
                    fail(f"{path}:{number}: unparsed row {row}")
                rows += 1
                bucket = (int((point0[0] + point1[0]) / 2 // size), int((point0[1] + point1[1]) / 2 // size))

                # Divide a wire segment's current by the width of the widest shape holding both ends
                if layer0 == layer1:
                    horizontal = point0[1] == point1[1]
                    candidates = [box for box in rect_index.get(layer0, {}).get(bucket, [])
                                  if inside(point0, box) and inside(point1, box)]
                    if not candidates:
                        # Leave a link between two shapes of one macro pin to the macro, whose own grid carries it
                        owners = [{shape[4] for shape in pin_index.get(layer0, {}).get(key, []) if inside(point, shape)}
                                  for point, key in ((point0, point_bucket(point0, size)), (point1, point_bucket(point1, size)))]
                        if owners[0] & owners[1]:
                            inside_macros += 1
                            continue

                        # Leave a stub from a rail into a cell's own supply pin to the cell
                        ends = [any(inside(point, box) for box in cell_index.get(layer0, {}).get(point_bucket(point, size), []))
                                for point in (point0, point1)]
                        on_grid = [any(inside(point, box) for box in rect_index.get(layer0, {}).get(point_bucket(point, size), []))
                                   for point in (point0, point1)]
                        if any(ends) and all(end or grid for end, grid in zip(ends, on_grid)):
                            inside_cells += 1
                            continue
                        unmatched += 1
                        unmatched_example = unmatched_example or f"{net} {row}"
                        continue
                    if point0 == point1:
                        width = max(min(box[2] - box[0], box[3] - box[1]) for box in candidates)
                    elif horizontal:
                        width = max(box[3] - box[1] for box in candidates)
                    else:
                        width = max(box[2] - box[0] for box in candidates)
                    layer = layer0
                    density = milliamps / (width / units)
                    unit = "mA/um"
                else:
                    # Share a via's current among its cuts
                    if layer0 not in order or layer1 not in order:
                        fail(f"{path}:{number}: unknown layer in {row}")
                    pair = tuple(sorted((layer0, layer1), key=order.index))
                    # The analysis may place a via's two nodes apart, so take a via that holds either end
                    candidates = [entry for entry in via_index.get(pair, {}).get(bucket, [])
                                  if inside(point0, entry[0]) or inside(point1, entry[0])]
                    if not candidates:
                        # Else take the nearest via of that pair within reach of the segment's middle
                        middle = ((point0[0] + point1[0]) / 2, (point0[1] + point1[1]) / 2)
                        reach = VIA_REACH_UM * units
                        around = [(bucket[0] + dx, bucket[1] + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
                        nearby = [(box_distance(middle, entry[0]), entry)
                                  for key in around for entry in via_index.get(pair, {}).get(key, [])]
                        nearby = [item for item in nearby if item[0] <= reach]
                        if nearby:
                            candidates = [min(nearby, key=lambda item: item[0])[1]]
                    if not candidates:
                        unmatched += 1
                        unmatched_example = unmatched_example or f"{net} {row}"
                        continue
                    _, layer, count, cut_width, cut_height = max(candidates, key=lambda entry: entry[2])
                    per_cut = milliamps / count
                    if args.cut_rule == "area":
                        density = per_cut / (cut_width * cut_height / units ** 2)
                        unit = "mA/um2"
                    else:
                        density = per_cut
                        unit = "mA/cut"
                if layer not in limits:
                    fail(f"the technology LEF gives no current density for {layer}")
                ratio = density / limits[layer]
                where = f"{net} ({point0[0] / units:.2f}, {point0[1] / units:.2f})"
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, unit, where)
                if layer == "Via1":
                    place = (net, round(point0[0] / units), round(point0[1] / units, 2))
                    rail_vias[place] = max(ratio, rail_vias.get(place, 0.0))
                if ratio > 1.0:
                    over.append((ratio, layer, density, unit, where))
        if rows == 0:
            fail(f"{path} has no rows")
        total_rows += rows
        print(f"grid-em: {path}: {rows} segments")

    # Report the worst density of each layer
    for layer in order:
        if layer not in worst:
            continue
        ratio, density, unit, where = worst[layer]
        status = "pass" if ratio <= 1.0 else "FAIL"
        print(f"  {status}  {layer:<10} worst {density:.4g} {unit}  limit {limits[layer]:g}  {100 * ratio:.1f}% at {where}")
    # Give the spread of the rail vias, the worst ten, and the worst of each rail asked for
    if rail_vias:
        ranked = sorted(rail_vias.items(), key=lambda item: -item[1])
        ratios = sorted(rail_vias.values())
        median = ratios[len(ratios) // 2]
        high = ratios[min(len(ratios) - 1, int(0.99 * len(ratios)))]
        print(f"  info  Via1 rail vias: {len(ratios)}, median {100 * median:.1f}%, 99th percentile {100 * high:.1f}%")
        for (net, x, y), ratio in ranked[:10]:
            print(f"  info  Via1 rail via {100 * ratio:.1f}% at {net} ({x}, {y:.2f})")
        for rail_y in args.rail_y:
            on_rail = [(ratio, net, x) for (net, x, y), ratio in rail_vias.items() if abs(y - rail_y) < 0.01]
            if not on_rail:
                fail(f"no rail via at y = {rail_y:.2f} um")
            ratio, net, x = max(on_rail)
            rank = 1 + sum(1 for value in ratios if value > ratio)
            print(f"  info  rail y = {rail_y:.2f} um: worst Via1 rail via {100 * ratio:.1f}% at {net} x = {x}, "
                  f"rank {rank} of {len(ratios)}")
    if inside_macros:
        print(f"  note  {inside_macros} links between shapes of one macro pin are left to the macro and not judged")
    if inside_cells:
        print(f"  note  {inside_cells} stubs from a rail into a cell's own supply pin are left to the cell and not judged")
    if unmatched:
        fail(f"{unmatched} of {total_rows} segments lie on no supply shape, first {unmatched_example}")
    if over:
        over.sort(reverse=True)
        for ratio, layer, density, unit, where in over[:10]:
            print(f"  over  {layer} {density:.4g} {unit} ({100 * ratio:.1f}% of the limit) at {where}")
        fail(f"{len(over)} segments over their current density limit")
    print(f"grid-em: PASS, {total_rows - inside_macros - inside_cells} segments within the technology LEF's DC current density")


if __name__ == "__main__":
    main()
