#!/usr/bin/env python3
"""Netlist with one clock buffer removed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Drop the instance, which leaves its output net undriven
    pattern = re.compile(rf"\n\s*\w+\s+{re.escape(args.instance)}\s*\([^;]*;")
    text, count = pattern.subn("\n", text)
    if count != 1:
        print(f"FAIL: remove_buffer: {count} instances named {args.instance} in {args.source}, not one")
        return 1
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"remove_buffer: {args.instance} removed from {args.source} into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
