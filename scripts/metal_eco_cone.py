#!/usr/bin/env python3
# Metal ECO cone and spare mapping

import argparse
import itertools
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(text):
    print(f"metal-eco-cone: FAIL, {text}")
    sys.exit(1)


# Read cell pins, directions and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("bus (")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Turn a Liberty function into Python on bit vectors
def compile_function(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(inputs)
    code = f"lambda {', '.join(names)}: ({expression}) & MASK"
    return names, eval(code, {"MASK": MASK})


# Split a netlist into ports, assigns and instances
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    head = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not head:
        fail(f"no module {top} in {path}")
    body = text[head.end():text.index("endmodule", head.end())]
    inputs = []
    assigns = []
    instances = []
    token = r"(\\\S+\s|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.append(f"{name}[{bit}]")
                    else:
                        inputs.append(name.strip("\\ "))
            continue
        assign = re.match(r"assign\s+" + token + r"\s*=\s*" + token + r"\s*$", statement + " ", re.S)
        if assign:
            assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement.startswith("("):
                continue
            fail(f"statement not understood in {path}: {statement[:120]}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", instance.group(3), re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = re.findall(token, value[1:-1] + " ")
                for bit, part in enumerate(reversed(parts)):
                    connections[f"{pin.group(1)}[{bit}]"] = clean(part)
            else:
                connections[pin.group(1)] = clean(value)
        instances.append((instance.group(1), clean(instance.group(2)), connections))
    return inputs, assigns, instances


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Simulate a netlist from random sources that are named alike in both netlists
class Netlist:
    def __init__(self, path, top, cells, held):
        self.path = path
        inputs, assigns, instances = read_netlist(path, top)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.compiled = {}
        for name in inputs:
            self.sources[name] = ("port", name)
        for cell, name, connections in instances:
            info = cells.get(cell)
            if info is None:
                fail(f"{path}: cell {cell} of {name} is in no Liberty file")
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction, function = info["pins"].get(pin, info["pins"].get(base, ("input", None)))
                if direction == "output":
                    if net in self.driver or net in self.sources:
                        fail(f"{path}: net {net} has several drivers")
                    if info["sequential"] or function is None:
                        self.sources[net] = ("pin", f"{name}/{pin}")
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        self.held = held
        self.values = {}

    def source_value(self, key):
        kind, name = key
        if kind == "port" and name in self.held:
            return MASK if self.held[name] else 0
        return random.Random(f"{kind}:{name}").getrandbits(WIDTH)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'b[01]", current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.sources:
                self.values[current] = self.source_value(self.sources[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                inputs = [pin]
            else:
                cell, connections = self.instances[name]
                function = self.cells[cell]["pins"][pin][1]
                key = (cell, pin)
                if key not in self.compiled:
                    used = set(re.findall(r"[A-Za-z_]\w*", function))
                    self.compiled[key] = compile_function(function, used)
                names, _ = self.compiled[key]
                inputs = [connections.get(input_pin, "1'b0") for input_pin in names]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"{self.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            if name == "assign":
                self.values[current] = self.values[pin]
            else:
                names, function = self.compiled[key]
                self.values[current] = function(*[self.values[item] for item in inputs])
            stack.pop()
        return self.values[net]

    def registers(self):
        return {name: connections for name, (cell, connections) in self.instances.items()
                if self.cells[cell]["sequential"] and "D" in connections}

    def fanin_nets(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                name, pin = self.driver[net]
                if name == "assign":
                    stack.append(pin)
                else:
                    cell, connections = self.instances[name]
                    stack.extend(net_in for pin_in, net_in in connections.items()
                                 if self.cells[cell]["pins"].get(pin_in, ("input",))[0] == "input")
        return seen


# Read the spare kinds of the spare plan
def read_spare_plan(path):
    text = open(path).read()
    match = re.search(r"set spare_kinds\s*\{([^}]*)\}", text)
    if not match:
        fail(f"no spare_kinds in {path}")
    words = match.group(1).split()
    return {words[index]: (words[index + 1], int(words[index + 2])) for index in range(0, len(words), 4)}


# Find the fewest spare gates that give the target truth table
GATES = {
    "inv": (("A",), lambda a: ~a, "Y"),
    "nand2": (("A", "B"), lambda a, b: ~(a & b), "Y"),
    "nor2": (("A", "B"), lambda a, b: ~(a | b), "Y"),
    "xor2": (("A", "B"), lambda a, b: a ^ b, "X"),
    "mux2": (("A0", "A1", "S"), lambda a0, a1, s: (a0 & ~s) | (a1 & s), "X"),
}


def map_to_spares(variable_count, target, counts, most_gates=5):
    rows = 1 << variable_count
    full = (1 << rows) - 1
    variables = []
    for index in range(variable_count):
        table = 0
        for row in range(rows):
            if row >> index & 1:
                table |= 1 << row
        variables.append(table)

    def search(kinds, signals, gates, used, depth):
        if gates and signals[-1] == target:
            return list(gates)
        if depth == 0:
            return None
        for kind in kinds:
            if used.get(kind, 0) >= counts[kind]:
                continue
            pins, function, _ = GATES[kind]
            for chosen in itertools.product(range(len(signals)), repeat=len(pins)):
                if kind in ("nand2", "nor2", "xor2") and chosen[0] >= chosen[1]:
                    continue
                # Give each input of a gate its own net, since two pins of one small cell on one
                # net left the router no way into them between held wires.
                if len(set(chosen)) < len(chosen):
                    continue
                value = function(*[signals[index] for index in chosen]) & full
                if value in signals:
                    continue
                gates.append((kind, chosen))
                used[kind] = used.get(kind, 0) + 1
                found = search(kinds, signals + [value], gates, used, depth - 1)
                used[kind] -= 1
                gates.pop()
                if found:
                    return found
        return None

    # Try the small gates alone first, whose pins are the easiest to reach
    available = [kind for kind in GATES if counts.get(kind, 0) > 0]
    simple = [kind for kind in ("inv", "nand2", "nor2") if kind in available]
    for kinds in (simple, available):
        for depth in range(1, most_gates + 1):
            found = search(kinds, variables, [], {}, depth)
            if found:
                return found
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-plan", required=True)
    parser.add_argument("--top", default="mangaba_dfe")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"])
    parser.add_argument("--most-literals", type=int, default=3)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in options.hold)
    cells = read_liberty(options.liberty)
    print(f"metal-eco-cone: {len(cells)} cells read from Liberty")
    routed = Netlist(options.routed, options.top, cells, held)
    patched = Netlist(options.patched, options.top, cells, held)
    print(f"metal-eco-cone: routed {options.routed}, {len(routed.instances)} instances; "
          f"patched {options.patched}, {len(patched.instances)} instances")

    # Compare the next state of every register that both netlists hold
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    common = sorted(set(routed_registers) & set(patched_registers))
    only = sorted(set(routed_registers) ^ set(patched_registers))
    print(f"metal-eco-cone: {len(common)} registers in both, {len(only)} in one only")
    for name in only[:10]:
        print(f"  in one netlist only: {name}")
    if only:
        fail("the netlists do not hold the same registers")
    changed = [name for name in common
               if routed.value(routed_registers[name]["D"]) != patched.value(patched_registers[name]["D"])]
    print(f"metal-eco-cone: {len(changed)} registers with a changed next state")
    for name in changed:
        print(f"  changed: {name}")
    if len(changed) != 1:
        fail("the stage handles one changed register")
    register = changed[0]
    old_net = routed_registers[register]["D"]
    old = routed.value(old_net)
    new = patched.value(patched_registers[register]["D"])
    if new & ~old & MASK:
        fail(f"{register}: the new next state is not a further condition on the old one")
    killed = old & ~new & MASK
    print(f"metal-eco-cone: {register}/D on {old_net}, the new function drops {bin(killed).count('1')} "
          f"of {bin(old).count('1')} ones in {WIDTH} random states")

    # Look for the guard among the nets that feed the module's own registers
    module = register.rsplit(".", 1)[0] + "."
    roots = [connections["D"] for name, connections in routed_registers.items() if name.startswith(module)]
    candidates = sorted(net for net in routed.fanin_nets(roots) if net != old_net and not net.startswith("1'b"))
    literals = []
    for net in candidates:
        value = routed.value(net)
        for polarity, literal in ((1, value), (0, ~value & MASK)):
            if new & ~literal & MASK == 0 and killed & ~literal & MASK != killed:
                literals.append((net, polarity, literal))
    print(f"metal-eco-cone: {len(candidates)} nets feed {module}*, {len(literals)} hold wherever the new function does")

    # Take the fewest literals whose product with the old function gives the new one
    ranked = sorted(literals, key=lambda item: (-bin(killed & ~item[2] & MASK).count("1"), item[0], -item[1]))
    solution = None
    for size in range(1, options.most_literals + 1):
        pool = ranked if size < 3 else ranked[:80]
        for combination in itertools.combinations(pool, size):
            if len({item[0] for item in combination}) < size:
                continue
            product = old
            for item in combination:
                product &= item[2]
            if product == new:
                solution = combination
                break
        if solution:
            break
    if not solution:
        fail(f"no product of up to {options.most_literals} existing nets with {old_net} gives the new function")
    for net, polarity, _ in solution:
        driver = routed.driver.get(net, routed.sources.get(net))
        print(f"metal-eco-cone: term {'' if polarity else 'not '}{net}, driven by {driver}")

    # Map the product onto the spare kinds of one cluster
    plan = read_spare_plan(options.spare_plan)
    counts = {kind: count for kind, (cell, count) in plan.items()}
    variable_count = 1 + len(solution)
    target = 0
    for row in range(1 << variable_count):
        bits = [row >> index & 1 for index in range(variable_count)]
        term = bits[0]
        for index, (net, polarity, _) in enumerate(solution, start=1):
            term &= bits[index] if polarity else 1 - bits[index]
        target |= term << row
    gates = map_to_spares(variable_count, target, counts)
    if not gates:
        fail("no circuit of up to five gates from one spare cluster gives the function")

    # Write the plan
    names = [old_net] + [net for net, _, _ in solution]
    with open(options.out, "w") as out:
        out.write(f"register {register} D\n")
        for index, net in enumerate(names):
            out.write(f"input {index} {net}\n")
        for number, (kind, chosen) in enumerate(gates):
            pins, _, output = GATES[kind]
            signal = len(names) + number
            wiring = " ".join(f"{pin}={index}" for pin, index in zip(pins, chosen))
            out.write(f"gate {signal} {kind} {plan[kind][0]} {output} {wiring}\n")
    print(f"metal-eco-cone: {len(gates)} spare gates: " + ", ".join(kind for kind, _ in gates))
    print(f"metal-eco-cone: plan written to {options.out}")
    print("metal-eco-cone: PASS")


if __name__ == "__main__":
    main()
