#!/usr/bin/env python3
# Damaged copies of the hand-off views
import re
import sys


def fail(message):
    sys.exit(f"damage_view: {message}")


def pin_block(text, name):
    """Find the span of one pin group of a Liberty cell."""
    start = text.find(f'pin("{name}")')
    if start < 0:
        fail(f"no pin {name} in the model")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    fail(f"pin {name} is not closed")


def timing_group(text, start, end, timing_type):
    """Find the span of the timing group of one type inside a pin group."""
    marker = text.find(f"timing_type : {timing_type};", start, end)
    if marker < 0:
        fail(f"no {timing_type} arc in the pin group")
    group = text.rfind("timing()", start, marker)
    depth = 0
    for index in range(text.index("{", group), end):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return group, index + 1
    fail("timing group is not closed")


def slow_arc(source, target, pin, added_ns):
    text = open(source).read()
    start, end = pin_block(text, pin)
    group_start, group_end = timing_group(text, start, end, "rising_edge")
    group = text[group_start:group_end]
    table = re.search(r"cell_rise\([^)]*\)\s*\{\s*values\(([^;]*)\);", group, re.S)
    if not table:
        fail(f"no cell_rise table on {pin}")
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) + added_ns:.5f}", table.group(1))
    group = group[:table.start(1)] + values + group[table.end(1):]
    open(target, "w").write(text[:group_start] + group + text[group_end:])
    print(f"damage_view: clock-to-output rise of {pin} raised by {added_ns} ns, written to {target}")


def drop_arc(source, target, pin, timing_type):
    text = open(source).read()
    start, end = pin_block(text, pin)
    group_start, group_end = timing_group(text, start, end, timing_type)
    open(target, "w").write(text[:group_start] + text[group_end:])
    print(f"damage_view: {timing_type} arc of {pin} removed, written to {target}")


def drop_pin(source, target, pin):
    text = open(source).read()
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        fail(f"no pin {pin} in the abstract")
    open(target, "w").write(text[:match.start()] + text[match.end():])
    print(f"damage_view: pin {pin} removed, written to {target}")


def move_pin(source, target, pin, step_um):
    text = open(source).read()
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        fail(f"no pin {pin} in the abstract")
    block = match.group()
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
    if not rect:
        fail(f"pin {pin} has no rectangle")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT  {x0:.3f} {y0 + step_um:.3f} {x1:.3f} {y1 + step_um:.3f} ;"
    block = block[:rect.start()] + moved + block[rect.end():]
    open(target, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"damage_view: pin {pin} moved by {step_um} um, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        fail("usage: damage_view.py slow-arc|drop-arc|drop-pin|move-pin SOURCE TARGET ARGS...")
    kind, source, target, *rest = sys.argv[1:]
    if kind == "slow-arc":
        slow_arc(source, target, rest[0], float(rest[1]))
    elif kind == "drop-arc":
        drop_arc(source, target, rest[0], rest[1])
    elif kind == "drop-pin":
        drop_pin(source, target, rest[0])
    elif kind == "move-pin":
        move_pin(source, target, rest[0], float(rest[1]))
    else:
        fail(f"unknown damage {kind}")
