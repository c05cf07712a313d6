#!/usr/bin/env python3
# Bad inputs for the project's checks
import re
import sys


def statements(text):
    """Split a netlist module body into statements, keeping their offsets."""
    start = 0
    for match in re.finditer(";", text):
        yield start, match.end(), text[start:match.end()]
        start = match.end()


def cut_scan_input(source, target, position=1000):
    text = open(source).read()
    matches = list(re.finditer(r"\.SCD\(\s*([^()]+?)\s*\)", text))
    if len(matches) <= position:
        sys.exit(f"make_bad_input: only {len(matches)} scan inputs in {source}")
    match = matches[position]
    open(target, "w").write(text[:match.start()] + ".SCD()" + text[match.end():])
    print(f"make_bad_input: scan input on net {match.group(1)} cut, written to {target}")


def cut_output_reset(source, target, port):
    text = open(source).read()
    net = port
    for _ in range(6):
        driver = None
        for start, end, statement in statements(text):
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement))
            if pins.get("Q") == net or pins.get("X") == net:
                driver = (start, end, statement, pins)
                break
        if driver is None:
            sys.exit(f"make_bad_input: no driver of {net} in {source}")
        start, end, statement, pins = driver
        if "RESET_B" in pins:
            changed = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B()", statement)
            open(target, "w").write(text[:start] + changed + text[end:])
            print(f"make_bad_input: reset of the flop driving {port} cut, written to {target}")
            return
        if "A" not in pins:
            sys.exit(f"make_bad_input: {net} is driven by a cell that is neither a flop with reset nor a buffer")
        net = pins["A"]
    sys.exit(f"make_bad_input: no flop found behind {port}")


def move_pin(source, target, pin, offset):
    text = open(source).read()
    pattern = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"make_bad_input: no placed pin {pin} in {source}")
    moved = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + offset}{match.group(4)}"
    open(target, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"make_bad_input: pin {pin} moved by {offset} database units, written to {target}")


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def resist_pin(source, target, pin, ohms):
    instance, _, terminal = pin.rpartition("/")
    wanted = spef_name(instance)
    node = None
    section = None
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]
                if section[1:].isdigit() and len(fields) == 2 and fields[1] == wanted:
                    node = f"{fields[0]}:{terminal}"
            elif section == "*RES" and node is not None and len(fields) == 4 and node in fields[1:3]:
                line = f"{fields[0]} {fields[1]} {fields[2]} {ohms}\n"
                changed += 1
            writer.write(line)
    if changed == 0:
        sys.exit(f"make_bad_input: no resistor reaches {pin} in {source}")
    print(f"make_bad_input: {changed} resistors at {pin} set to {ohms} ohm, written to {target}")


def spef_unit(source, target, unit):
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*C_UNIT"):
                line = f"*C_UNIT {unit}\n"
                changed += 1
            writer.write(line)
    if changed != 1:
        sys.exit(f"make_bad_input: {changed} capacitance unit lines in {source}")
    print(f"make_bad_input: capacitance unit set to {unit}, written to {target}")


def drop_spef_nets(source, target):
    with open(source) as reader:
        lines = reader.readlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        sys.exit(f"make_bad_input: {len(starts)} nets in {source}")
    cut = starts[len(starts) // 2]
    with open(target, "w") as writer:
        writer.writelines(lines[:cut])
    print(f"make_bad_input: {len(starts) - len(starts) // 2} of {len(starts)} nets dropped, written to {target}")


if __name__ == "__main__":
    kind, arguments = sys.argv[1], sys.argv[2:]
    if kind == "cut-scan-input":
        cut_scan_input(*arguments)
    elif kind == "cut-output-reset":
        cut_output_reset(*arguments)
    elif kind == "move-pin":
        move_pin(arguments[0], arguments[1], arguments[2], int(arguments[3]))
    elif kind == "resist-pin":
        resist_pin(*arguments)
    elif kind == "spef-unit":
        spef_unit(*arguments)
    elif kind == "drop-spef-nets":
        drop_spef_nets(*arguments)
    else:
        sys.exit(f"make_bad_input: unknown kind {kind}")
