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


if __name__ == "__main__":
    kind, arguments = sys.argv[1], sys.argv[2:]
    if kind == "cut-scan-input":
        cut_scan_input(*arguments)
    elif kind == "cut-output-reset":
        cut_output_reset(*arguments)
    elif kind == "move-pin":
        move_pin(arguments[0], arguments[1], arguments[2], int(arguments[3]))
    else:
        sys.exit(f"make_bad_input: unknown kind {kind}")
