#!/usr/bin/env python3
# Bad case of the timed scan shift: one flop's clock wire made late in an SDF file
#
# The flop is taken from the scan order file by chain and position. Its clock pin's INTERCONNECT row
# gets the given delay at every value, so that the flop's clock edge comes after its neighbour in the
# chain has already changed the flop's scan input. The file is rewritten in place, and the script
# fails unless exactly one row was changed.

import argparse
import re
import sys


def order_flop(path, chain, position):
    current = None
    flops = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                flops[current] = []
            elif current is None:
                raise ValueError("%s: a flop before the first chain line" % path)
            else:
                flops[current].append(words[0])
    if chain not in flops or position >= len(flops[chain]):
        raise ValueError("%s has no flop %d in chain %d" % (path, position, chain))
    return flops[chain][position]


def sdf_name(name):
    # The order file escapes brackets only; the SDF file escapes every character but letters, digits and _
    plain = name.replace("\\", "")
    return "".join(c if c.isalnum() or c == "_" else "\\" + c for c in plain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--delay-ps", type=float, required=True)
    options = parser.parse_args()

    flop = order_flop(options.order, options.chain, options.position)
    target = sdf_name(flop) + ".CLK"
    row = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+)(\S+)(\s+.*)$")
    value = "(%.2f::%.2f)" % (options.delay_ps, options.delay_ps)
    changed = 0
    lines = []
    with open(options.sdf) as handle:
        for line in handle:
            match = row.match(line.rstrip("\n"))
            if match and match.group(2) == target:
                line = "%s%s %s %s)\n" % (match.group(1), match.group(2), value, value)
                changed += 1
            lines.append(line)
    if changed != 1:
        print("late_clock: %d INTERCONNECT rows end at %s in %s, not one" % (changed, target, options.sdf))
        return 1
    with open(options.sdf, "w") as handle:
        handle.writelines(lines)
    print("late_clock: the clock wire of %s (chain %d, flop %d) now takes %.0f ps"
          % (flop.replace("\\", ""), options.chain, options.position, options.delay_ps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
