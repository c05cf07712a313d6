#!/usr/bin/env python3
# Unknown control outputs after reset
import argparse
import os
import re
import subprocess
import sys

from kit_models import kit_models

CONTROL_OUTPUTS = ("out_valid", "out_seg_sync", "out_group_start", "out_training", "pready", "pslverr")


def fail(message):
    print(f"xprop: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state netlist simulation from reset, holding control outputs known")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.v"))
    parser.add_argument("--simulate", default="tools/netlist_sim.sh")
    args = parser.parse_args()

    # Find the netlist and its models
    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        fail(f"missing netlist {args.netlist}")
    text = open(args.netlist).read()
    try:
        models = kit_models(text)
    except FileNotFoundError as error:
        fail(str(error))
    print(f"xprop: netlist {args.netlist}")

    # Simulate from reset
    os.makedirs(args.work, exist_ok=True)
    log_path = os.path.join(args.work, "simulation.log")
    command = [args.simulate, "xprop_tb", args.testbench, args.netlist] + models
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = open(log_path).read()
    for line in log_text.splitlines():
        if line.startswith("xprop ") and not line.startswith("xprop output"):
            print("  " + line[len("xprop "):])
    if status != 0:
        print(log_text[-3000:])
        fail(f"simulation exited with {status}, log {log_path}")
    if "xprop done" not in log_text:
        fail(f"simulation ended early, log {log_path}")

    # Make sure that the datapath ran, so that the outputs were driven from the running core
    loaded = re.search(r"^xprop table loaded .*, (\d+) access errors$", log_text, re.M)
    symbols = re.search(r"^xprop checked .*, (\d+) output symbols", log_text, re.M)
    if not loaded or not symbols:
        fail(f"no record of the table load or the output, log {log_path}")
    if int(loaded.group(1)) > 0 or int(symbols.group(1)) == 0:
        fail(f"the datapath did not run: {loaded.group(1)} table access errors, {symbols.group(1)} output symbols")

    # Read the unknown count of each control output
    misses = 0
    for name in CONTROL_OUTPUTS:
        match = re.search(rf"^xprop output {name} unknown (\d+)$", log_text, re.M)
        if not match:
            fail(f"no result for {name}, log {log_path}")
        count = int(match.group(1))
        print(f"  {'pass' if count == 0 else 'FAIL'}  {name}  {count} unknown samples")
        misses += count > 0
    if misses:
        fail(f"{misses} control outputs unknown after reset")
    print(f"xprop: PASS, {len(CONTROL_OUTPUTS)} control outputs known after reset")


if __name__ == "__main__":
    main()
