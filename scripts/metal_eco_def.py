#!/usr/bin/env python3
# Metal ECO DEF splice and held-wire check

import argparse
import re
import sys


def fail(text):
    print(f"metal-eco-def: FAIL, {text}")
    sys.exit(1)


# Split a DEF into its text and the statements of each section, in order
def read_sections(path, names=("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    current = None
    statement = None
    for number, line in enumerate(lines):
        words = line.split()
        if current is None and words and words[0] in names and len(words) >= 2:
            current = words[0]
            sections[current] = {"start": number, "items": {}, "order": []}
            continue
        if current is None:
            continue
        if words[:2] == ["END", current]:
            sections[current]["end"] = number
            current = None
            continue
        if statement is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                fail(f"{path}:{number + 1}: line outside a statement of {current}: {line[:80]}")
            statement = [line]
        else:
            statement.append(line)
        if line.rstrip().endswith(";"):
            name = statement[0].split()[1].replace("\\", "")
            if name in sections[current]["items"]:
                fail(f"{path}: {current} names {name} twice")
            sections[current]["items"][name] = "\n".join(statement)
            sections[current]["order"].append(name)
            statement = None
    for name in names:
        if name not in sections or "end" not in sections[name]:
            fail(f"{path}: no complete {name} section")
    return lines, sections


def read_nets(path):
    try:
        return [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# List a net statement's connections, which stand before its first option
def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# List the points of a net's wiring on one layer: the ends and inner points of its wires, as
# segments, and the places of the vias that land on it from below
def layer_segments(text, layer):
    level = METALS.index(layer)
    via_below = VIAS[level - 1] if level > 0 else None
    lower = METALS[level - 1] if level > 0 else None
    segments = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text.split("+ ROUTED", 1)[-1] if "+ ROUTED" in text else ""):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if words[0] == layer and "RECT" not in words:
            if len(points) == 1:
                segments.append((points[0], points[0]))
            segments.extend(zip(points, points[1:]))
        elif words[0] == lower and via_below and any(word.startswith(via_below) for word in words) and points:
            segments.append((points[-1], points[-1]))
    return segments


def on_segments(point, segments):
    x, y = point
    for (x1, y1), (x2, y2) in segments:
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2):
            return True
    return False


# Give a rerouted net back its start wiring above the top layer, where every cut up from the top
# layer lands on the new wiring of that layer
def keep_upper(name, start_text, routed_text, top_layer):
    pieces = upper_pieces(start_text, top_layer)
    if not pieces:
        return routed_text
    segments = layer_segments(routed_text, top_layer)
    for piece in pieces:
        words = piece.split()
        if words[0] != top_layer:
            continue
        x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", piece).groups()
        if not on_segments((int(x), int(y)), segments):
            fail(f"{name}: its start wiring above {top_layer} has a cut at ({x}, {y}) off its new {top_layer} wiring")
    body = routed_text.rstrip().rstrip(";").rstrip()
    added = "".join(f"\n      NEW {piece}" for piece in pieces)
    print(f"metal-eco-def: {name} keeps its {len(pieces)} wiring pieces above {top_layer}")
    return f"{body}{added} ;"


def splice(options):
    changed = read_nets(options.nets)
    lines, patched = read_sections(options.patched)
    _, routed = read_sections(options.routed)
    start = read_sections(options.start)[1]["NETS"]["items"] if options.start else {}
    nets = patched["NETS"]["items"]
    for name in changed:
        if name not in nets:
            fail(f"{name} is not in {options.patched}")
        if name not in routed["NETS"]["items"]:
            fail(f"{name} is not a regular net in {options.routed}")
        text = routed["NETS"]["items"][name]
        if connections(text) != connections(nets[name]):
            fail(f"{name} has other pins in {options.routed} than in {options.patched}")
        if "+ ROUTED" not in text and len(connections(text)) > 1:
            fail(f"{name} has no wiring in {options.routed}")
        if name in start:
            text = keep_upper(name, start[name], text, options.top_layer)
        nets[name] = text
    section = patched["NETS"]
    body = [nets[name] for name in section["order"]]
    output = lines[:section["start"] + 1] + body + lines[section["end"]:]
    with open(options.out, "w") as out:
        out.write("\n".join(output))
    print(f"metal-eco-def: {len(changed)} nets spliced from {options.routed} into {options.out}")
    print("metal-eco-def: PASS")


# Layers of the kit's stack, bottom up, and the vias above each metal
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


# List a net's wiring pieces that lie above the ECO's top layer: wires on a higher metal and vias
# up from the top layer or higher, each as its layer, points and via
def upper_pieces(text, top_layer):
    level = METALS.index(top_layer)
    metals = set(METALS[level + 1:])
    vias = tuple(VIAS[level:])
    pieces = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text.split("+ ROUTED", 1)[-1] if "+ ROUTED" in text else ""):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        via = [word for word in words if word.startswith(vias)]
        if layer in metals or via:
            pieces.append(" ".join(words))
    return sorted(pieces)


def held(options):
    changed = set(read_nets(options.nets))
    _, start = read_sections(options.start)
    _, final = read_sections(options.final)
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        before = start[section]["items"]
        after = final[section]["items"]
        kept = 0
        for name, text in before.items():
            if section == "NETS" and name in changed:
                if name not in after:
                    faults.append(f"changed net {name} missing from {options.final}")
                elif upper_pieces(after[name], options.top_layer) != upper_pieces(text, options.top_layer):
                    faults.append(f"changed net {name} differs above {options.top_layer}")
                continue
            if name not in after:
                faults.append(f"{section}: {name} missing from {options.final}")
            elif after[name] != text:
                faults.append(f"{section}: {name} differs")
            else:
                kept += 1
        for name in after:
            if name not in before and not (section == "NETS" and name in changed):
                faults.append(f"{section}: {name} is new and not a changed net")
        print(f"metal-eco-def: {section}: {kept} of {len(before)} statements identical")
    new_nets = sorted(changed - set(start["NETS"]["items"]))
    print(f"metal-eco-def: {len(changed)} changed nets, {len(new_nets)} of them new: {' '.join(sorted(changed))}")
    for fault in faults[:20]:
        print(f"  FAIL  {fault}")
    if faults:
        fail(f"{len(faults)} differences outside the changed nets or above the top layer")
    print("metal-eco-def: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--start")
    splice_parser.add_argument("--top-layer", default="Metal3", choices=METALS)
    held_parser = commands.add_parser("held")
    held_parser.add_argument("--start", required=True)
    held_parser.add_argument("--final", required=True)
    held_parser.add_argument("--nets", required=True)
    held_parser.add_argument("--top-layer", default="Metal3", choices=METALS)
    options = parser.parse_args()
    if options.command == "splice":
        splice(options)
    else:
        held(options)


if __name__ == "__main__":
    main()
