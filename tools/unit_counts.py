#!/usr/bin/env python3
# Cells, registers, clock gates and area of each unit

import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dllr|dlhq|dlhr|dlhrq|dllrq)")
CLOCK_GATE = re.compile(r"^sg13g2_(lgcp|slgcp)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_modules(path):
    modules = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|assign|supply0|supply1|tri)\b", statement):
                continue
            head = INSTANCE.match(statement)
            if head:
                instances.append((head.group(1).lstrip("\\"), head.group(2).lstrip("\\")))
        modules[name] = instances
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--by-name", action="store_true",
                        help="group the top's own cells by the first part of their instance names")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_counts: no module {args.top} in {args.netlist}")

    # Sum leaf cells below each module
    memo = {}

    def totals(module):
        if module in memo:
            return memo[module]
        counts = defaultdict(float)
        for cell, _ in modules[module]:
            if cell in modules:
                for key, value in totals(cell).items():
                    counts[key] += value
            elif cell in areas:
                if cell.startswith("RM_"):
                    counts["macros"] += 1
                    continue
                counts["cells"] += 1
                counts["area"] += areas[cell]
                if REGISTER.match(cell):
                    counts["registers"] += 1
                if CLOCK_GATE.match(cell):
                    counts["gates"] += 1
            else:
                sys.exit(f"unit_counts: {cell} in {module} is neither a module nor a library cell")
        memo[module] = counts
        return counts

    # Report each instance below the top, and the top's own cells as glue
    print(f"{'unit':16} {'cells':>8} {'registers':>10} {'gates':>6} {'macros':>7} {'area_um2':>12}")
    rows = []
    glue = defaultdict(float)
    for cell, instance in modules[args.top]:
        if cell in modules:
            rows.append((instance, totals(cell)))
        elif cell.startswith("RM_"):
            glue["macros"] += 1
        elif cell in areas:
            glue["cells"] += 1
            glue["area"] += areas[cell]
            glue["registers"] += 1 if REGISTER.match(cell) else 0
            glue["gates"] += 1 if CLOCK_GATE.match(cell) else 0
    rows.append(("(top)", glue))

    # Split a flat netlist by instance name, where only kept registers and gates carry a unit's name
    if args.by_name:
        groups = defaultdict(lambda: defaultdict(float))
        for cell, instance in modules[args.top]:
            if cell in modules or cell not in areas:
                continue
            unit = instance.split(".")[0] if "." in instance else "(unnamed)"
            counts = groups[unit]
            if cell.startswith("RM_"):
                counts["macros"] += 1
                continue
            counts["cells"] += 1
            counts["area"] += areas[cell]
            counts["registers"] += 1 if REGISTER.match(cell) else 0
            counts["gates"] += 1 if CLOCK_GATE.match(cell) else 0
        rows = [row for row in rows if row[0] != "(top)"] + sorted(groups.items())
    whole = defaultdict(float)
    for name, counts in rows:
        for key, value in counts.items():
            whole[key] += value
        print(f"{name:16} {int(counts['cells']):8d} {int(counts['registers']):10d} {int(counts['gates']):6d} "
              f"{int(counts['macros']):7d} {counts['area']:12.1f}")
    print(f"{'total':16} {int(whole['cells']):8d} {int(whole['registers']):10d} {int(whole['gates']):6d} "
          f"{int(whole['macros']):7d} {whole['area']:12.1f}")


if __name__ == "__main__":
    main()
