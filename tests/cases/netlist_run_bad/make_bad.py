#!/usr/bin/env python3
# Array netlist with two operand bits swapped in one tile

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Swap two operand input bits of one tile of the top's netlist")
    parser.add_argument("--top", required=True, help="top netlist, with the tiles as instances")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--instance", required=True, help="tile instance that gets the swapped copy")
    parser.add_argument("--port", default="op_a")
    parser.add_argument("--bits", type=int, nargs=2, required=True)
    parser.add_argument("--module", default="tc_tile")
    parser.add_argument("--out-top", required=True)
    parser.add_argument("--out-tile", required=True)
    options = parser.parse_args()
    renamed = options.module + "_swapped"
    first, second = options.bits

    with open(options.tile) as handle:
        tile = handle.read()

    # Rename the tile copy
    tile, count = re.subn(r"^module\s+%s\b" % options.module, "module " + renamed, tile, flags=re.M)
    if count != 1:
        sys.exit("make_bad: %d modules %s in %s, not one" % (count, options.module, options.tile))

    # Swap every use of the two bits inside the copy
    bit = re.compile(r"\b%s\s*\[\s*(%d|%d)\s*\]" % (options.port, first, second))
    uses = {first: 0, second: 0}

    def swap(match):
        index = int(match.group(1))
        uses[index] += 1
        return "%s[%d]" % (options.port, second if index == first else first)

    tile = bit.sub(swap, tile)
    if not all(uses.values()):
        sys.exit("make_bad: %s[%d] used %d times and %s[%d] %d times in %s" % (
            options.port, first, uses[first], options.port, second, uses[second], options.tile))
    with open(options.out_tile, "w") as handle:
        handle.write(tile)
    print("make_bad: %s is %s with %s[%d] and %s[%d] swapped (%d and %d uses)" % (
        options.out_tile, renamed, options.port, first, options.port, second, uses[first], uses[second]))

    # Point one instance of the top at the copy
    with open(options.top) as handle:
        top = handle.read()
    place = re.compile(r"^(\s*)%s(\s+\\?%s\s*\()" % (options.module, re.escape(options.instance)), re.M)
    top, count = place.subn(lambda match: match.group(1) + renamed + match.group(2), top)
    if count != 1:
        sys.exit("make_bad: %d instances %s of %s in %s, not one" % (count, options.instance, options.module, options.top))
    with open(options.out_top, "w") as handle:
        handle.write(top)
    print("make_bad: %s places %s at %s and %s in the other places" % (
        options.out_top, renamed, options.instance, options.module))


if __name__ == "__main__":
    main()
