#!/usr/bin/env python3
"""Tile view with one kind of timing arc shifted"""

import argparse
import re
import sys


def shift_values(line, shift):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                  lambda number: f"{float(number.group(0)) + shift:.4f}", line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift-ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # Collect each timing group and shift the tables of the chosen type
    output = []
    group = None
    depth = 0
    shifted = 0
    for line in lines:
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group is None:
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        text = "\n".join(group)
        if re.search(rf"timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", text):
            in_values = False
            for index, member in enumerate(group):
                if "values" in member:
                    head, tail = member.split("values", 1)
                    group[index] = head + "values" + shift_values(tail, args.shift_ps)
                    in_values = not member.rstrip().endswith(";")
                elif in_values:
                    group[index] = shift_values(member, args.shift_ps)
                    in_values = not member.rstrip().endswith(";")
            shifted += 1
        output.extend(group)
        group = None

    if not shifted:
        print(f"FAIL: shift_view: no timing group of type {args.timing_type} in {args.source}")
        return 1
    with open(args.target, "w") as handle:
        handle.write("\n".join(output))
    print(f"shift_view: {shifted} {args.timing_type} groups of {args.source} shifted by {args.shift_ps:+g} ps "
          f"into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
