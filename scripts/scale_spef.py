#!/usr/bin/env python3
# Corner scaling of a SPEF file
import argparse
import sys


def fail(message):
    print(f"scale-spef: FAIL, {message}")
    sys.exit(1)


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by one factor")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    section = None
    nets = 0
    caps = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()

            # Track the section of the net being read
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                    fail(f"{args.source}:{number}: capacitance unit {' '.join(fields[1:])}, expected 1 PF")
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        fail(f"{args.source}:{number}: unparsed net header: {line.strip()}")
                    line = f"*D_NET {fields[1]} {scaled(fields[2], args.factor)}\n"
                    nets += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END", "*NAME_MAP", "*PORTS") else section
                if keyword == "*D_NET":
                    section = "*D_NET"
                target.write(line)
                continue

            # Scale ground and coupling capacitances
            if section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    fail(f"{args.source}:{number}: unparsed capacitance: {line.strip()}")
                fields[-1] = scaled(fields[-1], args.factor)
                line = " ".join(fields) + "\n"
                caps += 1
            target.write(line)

    if nets == 0 or caps == 0:
        fail(f"{args.source} holds {nets} nets and {caps} capacitances")
    print(f"scale-spef: {nets} nets, {caps} capacitances scaled by {args.factor} into {args.target}")


if __name__ == "__main__":
    main()
