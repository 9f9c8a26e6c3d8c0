#!/usr/bin/env python3
"""SPEF with one net's resistance scaled"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # Find the net's index in the name map
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == args.net:
            index = fields[0]
            break
        if line.startswith("*D_NET"):
            break
    names = {args.net} if index is None else {args.net, index}

    # Scale each resistor of the net's section
    inside = False
    section = ""
    resistors = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = len(fields) > 1 and fields[1] in names
            section = ""
        elif not inside:
            continue
        elif line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            section = fields[0]
        elif section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * args.factor:.6g}"
            lines[number] = " ".join(fields)
            resistors += 1

    if not resistors:
        print(f"FAIL: resistive_net: no resistor of net {args.net} in {args.source}")
        return 1
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"resistive_net: {resistors} resistors of {args.net} scaled by {args.factor:g} into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
