#!/usr/bin/env python3
# Scan shift simulation
import argparse
import os
import random
import re
import subprocess
import sys

from kit_models import kit_models

SHIFT_PERIOD_NS = 40
EXTRA_CYCLES = 256


def fail(message):
    print(f"scan-sim: FAIL, {message}")
    sys.exit(1)


def read_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    body = match.group(1)
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([\w$]+)\s*;", body, re.M):
        ports.append((direction, width, name))
    if not ports:
        fail(f"no ports found in module {top}")
    return ports, body


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        chains.setdefault(int(fields[0]), []).append(fields[1])
    return chains


def write_testbench(path, top, ports, cycles, chain_count, pattern_file, scan_clocks):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines.append(f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    half = SHIFT_PERIOD_NS // 2
    clock_lines = "\n".join(f"  always #{half} {clock} = ~{clock};" for clock in scan_clocks)
    held = []
    for direction, width, name in ports:
        if direction != "input" or name in scan_clocks or name == "scan_in":
            continue
        value = "1'b1" if name in ("scan_en", "scan_mode", "rst_n", "presetn") else "0"
        held.append(f"    {name} = {value};")
    clock_init = "\n".join(f"    {clock} = 1'b0;" for clock in scan_clocks)
    lines.append(clock_lines)
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    lines.append(clock_init)
    lines.extend(held)
    lines.append("    scan_in = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(negedge {scan_clocks[0]});")
    lines.append('      $display("shift %0d %b", cycle, scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing: chain number and flop name, in shift order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="mangaba_dfe")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--scan-cell", default=r"sg13g2_sdf\w+")
    parser.add_argument("--simulate", default="tools/netlist_sim.sh")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Read the chains and the netlist
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.chain_count)):
        fail(f"chain listing has chains {sorted(chains)}, expected 0 to {args.chain_count - 1}")
    lengths = [len(chains[chain]) for chain in range(args.chain_count)]
    ports, body = read_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk", "pclk"):
        if needed not in names:
            fail(f"netlist has no port {needed}")
    scan_flops = len(re.findall(r"^\s*" + args.scan_cell + r"\s+\S+\s*\(", body, re.M))
    print(f"scan-sim: netlist {args.netlist}, {scan_flops} scan flops")
    print("scan-sim: chain lengths " + " ".join(f"{chain}:{length}" for chain, length in enumerate(lengths)))
    if scan_flops != sum(lengths):
        fail(f"the netlist has {scan_flops} scan flops and the chain listing {sum(lengths)}")

    # Write the pattern and the testbench
    os.makedirs(args.work, exist_ok=True)
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chain_count)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    with open(pattern_file, "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    write_testbench(testbench, args.top, ports, cycles, args.chain_count, pattern_file, ["clk", "pclk"])
    print(f"scan-sim: shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns on clk and pclk")

    # Simulate with the kit's cell and memory models
    try:
        models = kit_models(body)
    except FileNotFoundError as error:
        fail(str(error))
    log_path = os.path.join(args.work, "simulation.log")
    command = [args.simulate, "scan_shift_tb", testbench, args.netlist] + models
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(open(log_path).read()[-3000:])
        fail(f"simulation exited with {status}, log {log_path}")

    # Read the scan outputs
    samples = {}
    finished = False
    for line in open(log_path):
        match = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)
        elif line.strip() == "shift done":
            finished = True
    if not finished or len(samples) != cycles:
        fail(f"simulation gave {len(samples)} of {cycles} samples, log {log_path}")

    # Compare every chain with its pattern delayed by its length
    misses = 0
    for chain, length in enumerate(lengths):
        seen = [samples[cycle][args.chain_count - 1 - chain] for cycle in range(cycles)]
        expected = [str(pattern[cycle - length][chain]) for cycle in range(length, cycles)]
        got = seen[length:]
        wrong = sum(1 for a, b in zip(got, expected) if a != b)
        unknown = sum(1 for bit in got if bit not in "01")
        status = "pass" if wrong == 0 else "FAIL"
        detail = ""
        if wrong:
            misses += 1
            for delay in range(1, cycles - EXTRA_CYCLES // 2):
                shifted = seen[delay:]
                if all(shifted[index] == str(pattern[index][chain]) for index in range(len(shifted))):
                    detail = f", output matches a chain of {delay} flops"
                    break
        print(f"  {status}  chain {chain}  {length} flops  {len(got)} bits checked  {wrong} wrong  {unknown} unknown{detail}")
    if misses:
        fail(f"{misses} of {args.chain_count} chains do not shift their pattern")
    print(f"scan-sim: PASS, {args.chain_count} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
