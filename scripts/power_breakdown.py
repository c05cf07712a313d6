"""Power breakdown of one sign-off run folder, as reStructuredText tables

Reads what the sign-off's power check wrote in the run folder: report.json (its figures),
power/instances.tsv (OpenSTA's power of each leaf instance), power/clocks.log (the groups that the
check sums as clock, sequential and combinational), power/power.tcl (the Liberty files it read),
activity/activity.tcl (the workload's toggles per second and static probability per pin) and
layout/final.v (the netlist, for the clock tree and for the fanout of unnamed logic). Writes the
tables to stdout or to --output.

It stops with a message and exit status 1 on a missing file, a line that it cannot parse, or
totals that do not come to report.json's power_mw within 0.5%.

    python3 scripts/power_breakdown.py build/signoff/mangaba_dfe_final_release [--output FILE]
"""

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

CLK_TOGGLES = 2e8  # toggles per second of a 100 MHz clock
TOLERANCE = 0.005

# (row, test on the instance name); the first match wins. Unnamed and remapped logic is given to
# the units that take its outputs (see attribute_logic).
UNITS = [
    ("framer", lambda n: n.startswith("u_framer.")),
    ("group buffer", lambda n: n.startswith("u_buffer.")),
    ("tap banks", lambda n: n.startswith(("u_banks.", "u_banks_"))),
    ("known-symbol table", lambda n: n.startswith("u_table.")),
    ("trainer control", lambda n: n.startswith("u_trainer.u_control.")),
    ("trainer pass", lambda n: n.startswith("u_trainer.u_pass.")),
    ("trainer half low", lambda n: n.startswith("u_trainer.u_half_low.")),
    ("trainer half high", lambda n: n.startswith("u_trainer.u_half_high.")),
    ("trainer, other", lambda n: n.startswith("u_trainer.")),
    ("interpolator", lambda n: n.startswith("u_interp.")),
    ("DFE feedforward lanes ff[*]", lambda n: n.startswith("u_equalizer.ff[")),
    ("DFE feedback lanes fb[*]", lambda n: n.startswith("u_equalizer.fb[")),
    ("DFE adder tree", lambda n: n.startswith("u_equalizer.u_tree.")),
    ("DFE slicer", lambda n: n.startswith("u_equalizer.u_slicer.")),
    ("DFE tracking", lambda n: n.startswith("u_equalizer.u_tracking.")),
    ("DFE, other", lambda n: n.startswith("u_equalizer.")),
    ("registers", lambda n: n.startswith("u_registers.")),
    ("test port", lambda n: n.startswith(("u_test.", "scan_in_", "scan_out_", "scan_enable_"))),
    ("resets", lambda n: n.startswith(("u_core_reset.", "u_apb_reset."))),
    ("clock network", lambda n: n.startswith("clkbuf_")),
    ("repair buffers", lambda n: re.match(r"(rebuffer|hold|load|fanout|max|pin|port|wire|split)", n) is not None),
    ("spare cells", lambda n: n.startswith("spare_")),
    ("fill, taps, antennas", lambda n: n.startswith(("FILLER", "ANTENNA", "TAP", "tap", "PHY", "WELLTAP"))),
]
TRACED = "logic shared by several units"
PORTS = "top-level ports"
CLASSES = ("clock", "sequential", "combinational", "macro")
CLASS_TITLES = {"clock": "clock network", "sequential": "sequential", "combinational": "combinational", "macro": "macro"}
REPAIR_KINDS = ("rebuffer", "hold", "load_slew", "fanout", "max_cap", "pin_buffer", "port_buffer", "wire", "split")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        totals = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figures or power check ({error})")
    found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", totals[0]) if totals else None
    if not found:
        raise Failure(f"{path}: the power check names no workload run, mode and corner")
    figures = dict(figures, workload=found[1], mode=found[2], corner=found[3])
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(run):
    """{name: (cell, internal, switching, leakage, total)} in watts"""
    path = need(os.path.join(run, "power", "instances.tsv"))
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: the header is not {header!r}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields, not 6")
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("a value is not finite")
        except ValueError as error:
            raise Failure(f"{path}:{number}: cannot parse {line[:80]!r}: {error}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
            raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_groups(run):
    """{instance: 'clock' or 'sequential'}, as the power check groups them (the later line wins)"""
    path = need(os.path.join(run, "power", "clocks.log"))
    groups, clocks, finished = {}, {}, False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks[match[1]] = float(match[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not finished or not groups:
        raise Failure(f"{path}: the clock session did not finish or grouped no instance")
    return groups, clocks


def read_activity(run):
    """{'INST.PIN' or port: (toggles per second, static probability)}"""
    path = need(os.path.join(run, "activity", "activity.tcl"))
    lines = open(path).read().splitlines()
    # The file ends with the loop that applies the array; it is taken as it stands, nothing else.
    trailer = [
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
        "    foreach object $objects {",
        "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "    }",
        "}",
    ]
    activity = {}
    pattern = re.compile(r'set "::so::activity\(((?:[^\\"]|\\.)+)\)" \{(\S+) (\S+)\}')
    body = len(lines)
    if lines[-len(trailer):] == trailer:
        body -= len(trailer)
    for number, line in enumerate(lines[:body], 1):
        match = pattern.fullmatch(line)
        try:
            if not match:
                raise ValueError("not a set of ::so::activity")
            toggles, probability = float(match[2]), float(match[3])
            if toggles < 0 or not 0 <= probability <= 1:
                raise ValueError("out of range")
        except ValueError as error:
            raise Failure(f"{path}:{number}: cannot parse {line[:80]!r}: {error}")
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (toggles, probability)
    if "clk" not in activity:
        raise Failure(f"{path}: no activity of the port clk")
    return activity


def read_libraries(run):
    """{cell: {pin: direction}} from the Liberty files that power.tcl read"""
    path = need(os.path.join(run, "power", "power.tcl"))
    match = re.search(r"^set ::so::libs \[list (.*)\]$", open(path).read(), re.M)
    if not match:
        raise Failure(f"{path}: no 'set ::so::libs [list ...]'")
    cells = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|direction\s*:\s*"?(\w+)"?|([{}])')
    for library in re.findall(r'"([^"]+)"', match[1]):
        stack, cell = [], None
        for found in token.finditer(open(need(library)).read()):
            if found[1]:
                stack.append((found[1], found[2]))
                if found[1] == "cell":
                    cell = cells.setdefault(found[2], {})
            elif found[3]:
                if stack and stack[-1][0] in ("pin", "bus") and cell is not None:
                    cell[re.sub(r"\[.*", "", stack[-1][1])] = found[3]
            elif found[4] == "{":
                stack.append(("", ""))
            elif stack:
                stack.pop()
    if not cells:
        raise Failure(f"{path}: its Liberty files define no cell")
    return cells


def read_netlist(run, cells):
    """(instances {name: (cell, {pin: [nets]})}, drivers {net: (inst, pin)}, loads {net: [(inst, pin)]}, ports)"""
    path = need(os.path.join(run, "layout", "final.v"))
    text = open(path).read()
    name = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"

    def plain(net):
        net = net.strip()
        return net[1:].strip() if net.startswith("\\") else net

    ports = {}
    for direction, bits, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(?:\d+)\]\s+)?(\S+);", text, re.M):
        if bits:
            for bit in range(int(bits) + 1):
                ports[f"{port}[{bit}]"] = direction
        else:
            ports[port] = direction
    alias = {}
    for left, right in re.findall(rf"^\s*assign\s+({name})\s*=\s*({name})\s*;", text, re.M):
        alias[plain(left)] = plain(right)
    instances, drivers, loads = {}, {}, collections.defaultdict(list)
    statement = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*)\s*\)")
    for found in statement.finditer(text):
        cell, inst = found[1], plain(found[2])
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if cell not in cells:
            raise Failure(f"{path}: {inst} is a {cell}, which no Liberty file of power.tcl defines")
        pins = {}
        for pin, nets in connection.findall(found[3]):
            nets = nets.strip()
            parts = re.findall(name, nets[1:-1] + " ") if nets.startswith("{") else ([nets + " "] if nets else [])
            pins[pin] = [alias.get(plain(part), plain(part)) for part in parts]
            direction = cells[cell].get(pin)
            if direction is None:
                raise Failure(f"{path}: {inst} ({cell}) has a pin {pin} that its Liberty does not define")
            for net in pins[pin]:
                if direction == "output":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
        instances[inst] = (cell, pins)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[alias.get(port, port)].append((None, port))
    return instances, drivers, dict(loads), ports


def unit_of(name):
    for unit, test in UNITS:
        if test(name):
            return unit
    return None


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


def is_gate(cell):
    return "lgcp" in cell


def is_macro(cell):
    return not cell.startswith("sg13g2_")


class Design:
    def __init__(self, run):
        self.run = run
        self.figures = read_report(run)
        self.rows = read_instances(run)
        self.check_totals()
        self.groups, self.clocks = read_groups(run)
        self.activity = read_activity(run)
        self.cells = read_libraries(run)
        self.instances, self.drivers, self.loads, self.ports = read_netlist(run, self.cells)
        # The netlist leaves out cells with no signal pin (fill and decap); every other instance must match.
        only = sorted(name for name in set(self.instances) ^ set(self.rows)
                      if name in self.instances or not re.match(r"sg13g2_(fill|decap)", self.rows[name][0]))
        if only:
            raise Failure(f"layout/final.v and power/instances.tsv name the instances differently, e.g. {only[:3]}")
        for name in set(self.rows) - set(self.instances):
            self.instances[name] = (self.rows[name][0], {})
        self.classify()
        self.trace_clocks()
        self.attribute_logic()

    def check_totals(self):
        total = sum(row[4] for row in self.rows.values()) * 1e3
        stated = self.figures["power_mw"]
        if stated <= 0 or abs(total - stated) > TOLERANCE * stated:
            raise Failure(f"{os.path.join(self.run, 'power', 'instances.tsv')} adds up to {total:.4f} mW, report.json says power_mw {stated:.4f} mW "
                          f"(more than {TOLERANCE:.1%} apart)")
        for column, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
            part = sum(row[column] for row in self.rows.values()) * 1e3
            if abs(part - self.figures[key]) > TOLERANCE * stated:
                raise Failure(f"{os.path.join(self.run, 'power', 'instances.tsv')}: {key} adds up to {part:.4f} mW, report.json says {self.figures[key]:.4f}")

    def classify(self):
        """The power check's classes: macros by master, then its clock and sequential groups"""
        self.kind = {}
        for name, row in self.rows.items():
            if is_macro(row[0]):
                self.kind[name] = "macro"
            else:
                self.kind[name] = self.groups.get(name, "combinational")
        for name, group in self.groups.items():
            if name not in self.rows:
                raise Failure(f"power/clocks.log groups {name}, which power/instances.tsv does not list")

    def toggles(self, pin):
        if pin not in self.activity:
            raise Failure(f"activity/activity.tcl has no activity for {pin}")
        return self.activity[pin][0]

    def trace_clocks(self):
        """Each clock-network instance's parent, nearest gate above and root port; each flop's gate"""
        network = {name for name, kind in self.kind.items() if kind == "clock"}
        self.parent = {}
        for name in network:
            cell, pins = self.instances[name]
            input_pin = "CLK" if is_gate(cell) else "A"
            if input_pin not in pins or len(pins[input_pin]) != 1:
                raise Failure(f"the clock-network instance {name} ({cell}) has no single {input_pin} net")
            driver = self.drivers.get(pins[input_pin][0])
            if driver is None:
                raise Failure(f"nothing drives the clock net {pins[input_pin][0]} of {name}")
            self.parent[name] = driver[0] if driver[0] is not None else ("port", driver[1])
        self.gate_above, self.root = {}, {}

        def climb(name):
            if name in self.root:
                return
            chain = []
            while isinstance(name, str) and name not in self.root:
                chain.append(name)
                if len(chain) > 1000:
                    raise Failure(f"the clock network loops at {name}")
                name = self.parent.get(name)
                if name is None:
                    raise Failure(f"the clock network above {chain[-1]} leaves the clock group")
            if isinstance(name, tuple):
                root, gate = name[1], None
            else:
                root, gate = self.root[name], (name if is_gate(self.rows[name][0]) else self.gate_above[name])
            for item in reversed(chain):
                self.root[item], self.gate_above[item] = root, gate
                if is_gate(self.rows[item][0]):
                    gate = item

        for name in network:
            climb(name)
        # The flops and macros at the end of each branch
        self.flop_gate, self.flop_root = {}, {}
        self.sinks = collections.defaultdict(lambda: {"flops": 0, "macros": 0, "gates": 0, "buffers": 0})
        for name, (cell, pins) in self.instances.items():
            clock_pins = [pin for pin in pins if pin == "CLK" or pin.endswith("_CLK")] if (is_flop(cell) or is_macro(cell) or is_gate(cell)) else []
            if name in network and not is_gate(cell):
                clock_pins = ["A"]
            for pin in clock_pins:
                for net in pins[pin]:
                    driver = self.drivers.get(net)
                    if driver is None:
                        continue
                    source = driver[0]
                    if source is None:
                        root, gate, source = driver[1], None, None
                    elif source in network:
                        root = self.root[source]
                        gate = source if is_gate(self.rows[source][0]) else self.gate_above[source]
                    else:
                        continue
                    if source is not None:
                        sort = "flops" if is_flop(cell) else "macros" if is_macro(cell) else "gates" if is_gate(cell) else "buffers"
                        self.sinks[source][sort] += 1
                    if is_flop(cell):
                        self.flop_gate[name], self.flop_root[name] = gate, root
        flops = [name for name, row in self.rows.items() if is_flop(row[0])]
        if missing := [name for name in flops if name not in self.flop_root]:
            raise Failure(f"{len(missing)} flops have no clock from the clock network, e.g. {missing[0]}")
        # What lies below each clock-network instance
        self.below = {name: {"flops": 0, "macros": 0} for name in network}
        for name in network:
            item = name
            while isinstance(item, str):
                for sort in ("flops", "macros"):
                    self.below[item][sort] += self.sinks[name][sort]
                item = self.parent[item]

    def attribute_logic(self):
        """Unit of each instance; unnamed and remapped logic goes to the units that take its outputs.

        Also the capture duty of each logic cell: the largest clock-pin activity, relative to 100 MHz,
        of the flops that its outputs reach through logic (1 for macros and ports)."""
        self.unit = {}
        traced = []
        for name in self.rows:
            unit = unit_of(name)
            if unit is None:
                traced.append(name)
            self.unit[name] = unit
        index = {unit: bit for bit, (unit, _) in enumerate(UNITS)}
        index[PORTS] = len(UNITS)
        transparent = set(traced) | {name for name in self.rows if self.unit[name] == "repair buffers"}
        reach = {name: 0 for name in transparent}
        duty = {name: 0.0 for name in self.rows if self.kind[name] == "combinational" or name in transparent}
        fanout = {}
        for name in set(reach) | set(duty):
            cell, pins = self.instances[name]
            outs = []
            for pin, nets in pins.items():
                if self.cells[cell].get(pin) == "output":
                    for net in nets:
                        outs.extend(self.loads.get(net, []))
            fanout[name] = outs
        for name, outs in fanout.items():
            for inst, pin in outs:
                if inst is None:
                    if name in reach:
                        reach[name] |= 1 << index[PORTS]
                    duty[name] = 1.0
                else:
                    if name in reach and inst not in reach:
                        reach[name] |= 1 << index[self.unit[inst]]
                    if inst in duty:
                        continue
                    cell = self.rows[inst][0]
                    if is_flop(cell):
                        duty[name] = max(duty[name], self.toggles(f"{inst}.CLK") / CLK_TOGGLES)
                    else:
                        duty[name] = 1.0
        users = collections.defaultdict(list)
        for name, outs in fanout.items():
            for inst, _ in outs:
                if inst in fanout:
                    users[inst].append(name)
        pending = list(fanout)
        while pending:
            name = pending.pop()
            for inst, _ in fanout[name]:
                if inst in fanout:
                    changed = False
                    if name in reach and inst in reach and reach[inst] & ~reach[name]:
                        reach[name] |= reach[inst]
                        changed = True
                    if duty[inst] > duty[name]:
                        duty[name] = duty[inst]
                        changed = True
                    if changed:
                        pending.extend(users[name])
        self.duty = duty
        names = [unit for unit, _ in UNITS] + [PORTS]
        for name in traced:
            units = [names[bit] for bit in range(len(names)) if reach[name] >> bit & 1]
            if not units:
                units = ["logic with no load"]
            self.unit[name] = units[0] if len(units) == 1 else TRACED

    def shares(self, name):
        return [(self.unit[name], 1.0)]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows, widths=None, note=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + (str(value) if str(value) != "" else "-"))
    lines.append("")
    if note:
        lines += [note, ""]
    return lines


def unit_table(design):
    units = [unit for unit, _ in UNITS] + [TRACED, PORTS, "logic with no load"]
    power = {unit: collections.defaultdict(float) for unit in units}
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in design.rows.items():
        kind = design.kind[name]
        for unit, fraction in design.shares(name):
            power[unit][f"{kind} internal"] += internal * fraction
            power[unit][f"{kind} switching"] += switching * fraction
            power[unit]["leakage"] += leakage * fraction
            power[unit]["total"] += total * fraction
        counts[design.unit[name]] += 1
    grand = sum(row[4] for row in design.rows.values())
    header = ["Unit", "Cells"] + [f"{CLASS_TITLES[kind]} {part}" for kind in CLASSES for part in ("int.", "sw.")] + ["Leakage", "Total", "Share"]
    rows = []
    sums = collections.defaultdict(float)
    for unit in units:
        if not counts[unit] and power[unit]["total"] == 0:
            continue
        values = [power[unit][f"{kind} {part}"] for kind in CLASSES for part in ("internal", "switching")]
        rows.append([unit, f"{counts[unit]:,}"] + [mw(value) for value in values] + [mw(power[unit]["leakage"]), mw(power[unit]["total"]),
                     f"{100 * power[unit]['total'] / grand:.1f}%"])
        for key, value in power[unit].items():
            sums[key] += value
    rows.append(["all", f"{len(design.rows):,}"] + [mw(sums[f"{kind} {part}"]) for kind in CLASSES for part in ("internal", "switching")]
                + [mw(sums["leakage"]), mw(sums["total"]), "100%"])
    shared = sum(1 for unit in design.unit.values() if unit == TRACED)
    note = (f"In mW. Unnamed synthesized cells and remapped cells (``_N_``, ``remap*``) count in the unit whose registers, "
            f"macros or ports their outputs reach through logic and repair buffers; the {shared:,} that reach several units "
            f"are the row '{TRACED}'. "
            "Clock gates count in their unit under clock network; the row clock network holds the clock tree's buffers "
            "(``clkbuf_*``). Leakage is every class's leakage.")
    return power, table("Power by unit and class (mW)", header, rows, note=note)


def reconcile(design):
    rows = []
    sums = {kind: 0.0 for kind in CLASSES}
    for name, row in design.rows.items():
        sums[design.kind[name]] += row[4]
    figures = design.figures
    for kind in CLASSES:
        stated = figures[f"{kind}_power_mw"]
        rows.append([CLASS_TITLES[kind], mw(sums[kind]), f"{stated:.3f}", f"{sums[kind] * 1e3 - stated:+.4f}"])
    total = sum(sums.values())
    rows.append(["all", mw(total), f"{figures['power_mw']:.3f}", f"{total * 1e3 - figures['power_mw']:+.4f}"])
    for part, column in (("internal", 1), ("switching", 2), ("leakage", 3)):
        value = sum(row[column] for row in design.rows.values())
        stated = figures[f"{part}_power_mw"]
        rows.append([f"{part} (all classes)", mw(value), f"{stated:.3f}", f"{value * 1e3 - stated:+.4f}"])
    counts = collections.Counter(design.kind.values())
    note = (f"Classes as the power check forms them: clock network is every instance that an output pin carrying a clock "
            f"leaves ({counts['clock']:,}: the tree's buffers and the clock gates), sequential is OpenSTA's ``all_registers`` "
            f"({counts['sequential']:,} flops), macro is every macro master ({counts['macro']}), combinational is the rest, "
            "fill and spare cells included. Each class sums internal, switching and leakage power.")
    return table("Classes against report.json (mW)", ["Class", "Summed here", "report.json", "Difference"], rows, note=note)


def flop_stats(design):
    stats = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, row in design.rows.items():
        if not is_flop(row[0]):
            continue
        gated = design.flop_gate.get(name) is not None
        clock = design.toggles(f"{name}.CLK") / CLK_TOGGLES
        changes = design.toggles(f"{name}.Q") / (CLK_TOGGLES / 2)
        for unit, fraction in design.shares(name):
            stats[unit]["gated" if gated else "free"].append((name, clock, changes, row[1], row[2], row[4], design.flop_root[name]))
    return stats


def duty_table(design, stats):
    rows = []
    units = [unit for unit, _ in UNITS]
    for unit in units:
        if unit not in stats:
            continue
        free, gated = stats[unit]["free"], stats[unit]["gated"]
        flops = free + gated
        roots = sorted({item[6] for item in flops})
        mean = lambda items, column: f"{statistics.fmean(item[column] for item in items):.4f}" if items else ""
        rows.append([unit, len(flops), len(gated), mean(gated, 1), mean(free, 1), mean(free, 2), mean(gated, 2), mean(flops, 2),
                     f"{sum(item[5] for item in flops) * 1e3:.3f}", ", ".join(roots)])
    header = ["Unit", "Flops", "Gated", "Clock pin, gated", "Clock pin, free-running", "Q changes, free-running",
              "Q changes, gated", "Q changes, all", "Flop mW", "Clock"]
    note = ("Clock pin: the mean toggles per second at the flops' CLK pins over 2e8 (two edges per 100 MHz cycle), so a "
            "free-running flop on clk reads 1 and one on pclk (50 MHz) 0.5; a gated flop reads the fraction of cycles its gate "
            "opens. Q changes: the mean toggles per second at Q over 1e8, the fraction of 100 MHz cycles on which a flop's "
            "output changes.")
    return table("Duty on the workload by unit", header, rows, note=note)


def clock_table(design):
    network = [name for name, kind in design.kind.items() if kind == "clock"]
    branches = collections.defaultdict(lambda: {"gates": 0, "buffers": collections.Counter(), "buffer_w": 0.0, "gate_w": 0.0,
                                                "flops": 0, "macros": 0, "clock": 0.0})
    for name in network:
        cell = design.rows[name][0]
        root = design.root[name]
        if is_gate(cell):
            key = ("gate", re.sub(r"\[\d+\]", "[*]", re.sub(r"(u_cell)_.*$", r"\1", name)))
            branch = branches[key]
            branch["gates"] += 1
            branch["gate_w"] += design.rows[name][4]
            branch["flops"] += design.sinks[name]["flops"]
            branch["macros"] += design.sinks[name]["macros"]
            branch["clock"] += design.toggles(f"{name}.GCLK") / CLK_TOGGLES
            continue
        gate = design.gate_above[name]
        below = design.below[name]
        if gate is not None:
            key = ("gate", re.sub(r"\[\d+\]", "[*]", re.sub(r"(u_cell)_.*$", r"\1", gate)))
        elif below["macros"] and not below["flops"]:
            key = ("macro", root)
        elif design.sinks[name]["flops"]:
            key = ("leaf", root)
        else:
            key = ("trunk", root)
        branch = branches[key]
        branch["buffers"][cell.replace("sg13g2_", "")] += 1
        branch["buffer_w"] += design.rows[name][4]
        branch["flops"] += design.sinks[name]["flops"]
        branch["macros"] += design.sinks[name]["macros"]
    order = {"trunk": 0, "leaf": 1, "macro": 2, "gate": 3}
    titles = {"trunk": "root and trunk buffers, {}", "leaf": "leaf buffers of free-running flops, {}", "macro": "ungated macro branches, {}"}
    rows = []
    total = collections.defaultdict(float)
    keys = sorted(branches, key=lambda key: (order[key[0]], -branches[key]["buffer_w"] - branches[key]["gate_w"]))
    for key in keys:
        branch = branches[key]
        if key[0] == "gate":
            title = f"after ``{key[1]}``" + (" (macro clocks)" if branch["macros"] and not branch["flops"] else "")
            opens = f"{branch['clock'] / branch['gates']:.3f}"
        else:
            title, opens = titles[key[0]].format(key[1]), ""
        sizes = ", ".join(f"{count} {size}" for size, count in sorted(branch["buffers"].items(), key=lambda item: (len(item[0]), item[0])))
        rows.append([title, branch["gates"] or "", sum(branch["buffers"].values()), sizes, opens,
                     f"{branch['flops']}" + (f" + {branch['macros']} macro pins" if branch["macros"] else ""),
                     mw(branch["buffer_w"]), mw(branch["gate_w"]) if branch["gates"] else "", mw(branch["buffer_w"] + branch["gate_w"])])
        for column in ("buffer_w", "gate_w"):
            total[column] += branch[column]
        total["gates"] += branch["gates"]
        total["buffers"] += sum(branch["buffers"].values())
    rows.append(["all", int(total["gates"]), int(total["buffers"]), "", "", "", mw(total["buffer_w"]), mw(total["gate_w"]),
                 mw(total["buffer_w"] + total["gate_w"])])
    header = ["Branch", "Gates", "Buffers", "Buffer sizes", "Gate opens", "Clock pins fed", "Buffers mW", "Gates mW", "mW"]
    note = ("Branches from the netlist: a buffer below a clock gate belongs to that gate's row (gates with array indices "
            "and their macro copies, ``u_cell_*``, are one row); above any gate, a buffer whose loads include flops is a "
            "leaf, one that leads only to macro clock pins is a macro branch, and the rest are root and trunk. "
            "Gate opens: the mean GCLK toggles over 2e8. Clock pins fed counts the flops (and macro pins) that the "
            "row's buffers or gates drive directly.")
    return branches, table("Clock network by branch", header, rows, note=note)


def clock_pin_energy(design, stats):
    """Watts of a flop's clock pin at 100 MHz, per master: the median internal power of free-running flops
    whose D, Q and scan pins stay still, over their clock-pin duty"""
    samples = collections.defaultdict(list)
    for name, row in design.rows.items():
        if not is_flop(row[0]) or design.flop_gate.get(name) is not None:
            continue
        still = all(design.activity.get(f"{name}.{pin}", (0, 0))[0] < 1e5 for pin in ("D", "Q", "SCD", "SCE"))
        clock = design.toggles(f"{name}.CLK") / CLK_TOGGLES
        if still and clock > 0:
            samples[row[0]].append(row[1] / clock)
    if not samples:
        raise Failure("no free-running flop holds still, so the clock-pin power of a flop cannot be estimated")
    return {cell: statistics.median(values) for cell, values in samples.items()}, {cell: len(values) for cell, values in samples.items()}


def waste_items(design, stats, branches, unit_power):
    items = []
    per_cell, samples = clock_pin_energy(design, stats)
    fallback = statistics.median(per_cell.values())
    leaf_w = {root: branch["buffer_w"] for (kind, root), branch in branches.items() if kind == "leaf"}
    leaf_flops = {root: branch["flops"] for (kind, root), branch in branches.items() if kind == "leaf"}
    gates = [row[4] for name, row in design.rows.items() if is_gate(row[0])]
    gate_w = statistics.median(gates) if gates else 0.0
    for unit, _ in UNITS:
        free = stats.get(unit, {}).get("free", [])
        if not free:
            continue
        pins = sum(per_cell.get(design.rows[item[0]][0], fallback) * item[1] * (1 - min(item[2], 1)) for item in free)
        leaf = sum(leaf_w[item[6]] / leaf_flops[item[6]] * (1 - min(item[2], 1)) for item in free if leaf_flops.get(item[6]))
        changes = statistics.fmean(item[2] for item in free)
        gate_count = math.ceil(len(free) / 32)
        items.append((pins + leaf - gate_count * gate_w, f"clock pins of {len(free)} free-running flops in {unit} "
                      f"(Q changes on {changes:.2%} of cycles)",
                      f"flop clock-pin power {mw(pins)} mW + their share of the leaf buffers {mw(leaf)} mW, each times "
                      f"(1 - Q changes per cycle), less {gate_count} gates of {gate_w * 1e6:.1f} uW"))
    # Logic whose registers do not capture
    unused = collections.defaultdict(float)
    dangling = collections.defaultdict(float)
    for name, duty in design.duty.items():
        if design.kind[name] != "combinational" or design.unit[name] == "repair buffers":
            continue
        for unit, fraction in design.shares(name):
            unused[unit] += design.rows[name][4] * (1 - duty) * fraction
            if duty == 0:
                dangling[unit] += design.rows[name][4] * fraction
    for unit, watts in unused.items():
        if watts * 1e3 >= 0.005:
            items.append((watts, f"{unit if unit == TRACED else 'logic of ' + unit} toggling while the registers it feeds hold",
                          f"each cell's power times (1 - the highest clock-pin duty of the flops its outputs reach; "
                          f"1 for macros, ports and free-running flops); {mw(dangling[unit])} mW of it reaches no load"))
    # Repair buffers
    repair = collections.defaultdict(lambda: [0, 0.0])
    for name, row in design.rows.items():
        if design.unit[name] == "repair buffers":
            kind = next((kind for kind in REPAIR_KINDS if name.startswith(kind)), "other")
            repair[kind][0] += 1
            repair[kind][1] += row[4]
    for kind, (count, watts) in repair.items():
        items.append((watts, f"repair buffers ``{kind}*`` ({count:,})", "their power as reported"))
    # Large clock buffers, one size down
    energy = collections.defaultdict(list)
    for name, kind in design.kind.items():
        cell = design.rows[name][0]
        if kind == "clock" and not is_gate(cell):
            toggles = design.toggles(f"{name}.X")
            if toggles > 0:
                energy[cell].append(design.rows[name][1] / toggles)
    ratio = {}
    for big, small in (("sg13g2_buf_16", "sg13g2_buf_8"), ("sg13g2_buf_8", "sg13g2_buf_4")):
        if energy.get(big) and energy.get(small):
            ratio[big] = (small, statistics.median(energy[small]) / statistics.median(energy[big]))
    for big, (small, share) in ratio.items():
        count = sum(1 for name, kind in design.kind.items() if kind == "clock" and design.rows[name][0] == big)
        internal = sum(design.rows[name][1] for name, kind in design.kind.items() if kind == "clock" and design.rows[name][0] == big)
        items.append((internal * (1 - share), f"{count} clock buffers {big.replace('sg13g2_', '')} as {small.replace('sg13g2_', '')}",
                      f"their internal power {mw(internal)} mW times (1 - {share:.2f}), the ratio of the median internal energy per "
                      f"output toggle of the two sizes in this tree; switching power and timing not estimated"))
    for (kind, root), branch in branches.items():
        if kind == "macro":
            items.append((branch["buffer_w"], f"{sum(branch['buffers'].values())} ungated buffers on macro clock branches of {root} "
                          f"({branch['macros']} macro clock pins)", "their power as reported; an upper bound, since the macros "
                          "still need a clock on the cycles they are used"))
    spare = [row for name, row in design.rows.items() if design.unit[name] == "spare cells"]
    items.append((sum(row[4] for row in spare), f"spare cells ({len(spare)})", "their power as reported (leakage, inputs tied)"))
    items.sort(key=lambda item: -item[0])
    rows = [[rank, text, mw(watts), how] for rank, (watts, text, how) in enumerate(items, 1)]
    note = (f"Estimates, ranked; they overlap: the clock-pin items hold leaf-buffer power that the buffer-size items also count. A flop's clock "
            f"pin at 100 MHz draws about " + ", ".join(f"{per_cell[cell] * 1e6:.2f} uW ({cell}, median of {samples[cell]} still flops)"
                                                       for cell in sorted(per_cell)) +
            ". Q changes per cycle stand for the enable of an ideal gate, so the clock-pin savings are upper bounds; "
            "a gate per 32 flops is charged at the median gate's power. The logic estimate is also an upper bound: "
            "logic that toggles only on the cycles its registers capture wastes nothing.")
    return items, table("Power that the function does not need (estimates)", ["Rank", "Item", "mW", "How estimated"], rows,
                        widths=[5, 40, 8, 47], note=note)


def render(design, label):
    lines = [f"Generated by ``scripts/power_breakdown.py`` from the sign-off run ``{design.run}``; do not edit.", ""]
    figures = design.figures
    lines += [f"{label}: {figures['power_mw']:.3f} mW (report.json's power_mw) on the workload ``{figures['workload']}``, "
              f"mode {figures['mode']}, corner {figures['corner']}, "
              f"{figures['workload_ns'] / 1e6:.3f} ms simulated, "
              f"{len(design.rows):,} instances, {sum(1 for row in design.rows.values() if is_flop(row[0])):,} flops.", ""]
    unit_power, lines_a = unit_table(design)
    lines += lines_a
    lines += reconcile(design)
    stats = flop_stats(design)
    lines += duty_table(design, stats)
    branches, lines_c = clock_table(design)
    lines += lines_c
    items, lines_d = waste_items(design, stats, branches, unit_power)
    lines += lines_d
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run folder, e.g. build/signoff/mangaba_dfe_final_release")
    parser.add_argument("--output", "-o", help="write the tables here instead of to stdout")
    parser.add_argument("--label", help="the name of the run in the first line (default: the folder's name)")
    args = parser.parse_args()
    try:
        if not os.path.isdir(args.run):
            raise Failure(f"{args.run} is not a folder")
        design = Design(args.run)
        text = render(design, args.label or os.path.basename(os.path.normpath(args.run)))
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
