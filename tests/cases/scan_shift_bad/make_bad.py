#!/usr/bin/env python3
# Bad scan netlists from a good one

import re
import sys

SWAP_CHAIN, SWAP_FIRST, SWAP_SECOND = 1, 10, 21
BREAK_CHAIN, BREAK_POSITION = 2, 100


def read_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append("\\%s " % line.strip().replace("\\", ""))
    return chains


def instance_span(text, name):
    start = text.find(" %s " % name)
    if start < 0 or text.find(" %s " % name, start + 1) >= 0:
        sys.exit("make_bad: %s is not in the netlist exactly once" % name)
    return start, text.index(");", start) + 2


def main():
    netlist, order, output_dir = sys.argv[1:4]
    with open(netlist) as handle:
        text = handle.read()
    chains = read_order(order)

    # Swap two flops of one chain
    first, second = chains[SWAP_CHAIN][SWAP_FIRST], chains[SWAP_CHAIN][SWAP_SECOND]
    instance_span(text, first)
    instance_span(text, second)
    swapped = text.replace(" %s " % first, " \x00 ").replace(" %s " % second, " %s " % first)
    swapped = swapped.replace(" \x00 ", " %s " % second)
    with open("%s/swapped.v" % output_dir, "w") as handle:
        handle.write(swapped)
    print("make_bad: swapped.v: chain %d flops %d and %d (%s, %s) trade places"
          % (SWAP_CHAIN, SWAP_FIRST, SWAP_SECOND, first.strip(), second.strip()))

    # Feed one flop from the input of the flop before it
    skipped, fed = chains[BREAK_CHAIN][BREAK_POSITION - 1], chains[BREAK_CHAIN][BREAK_POSITION]
    start, end = instance_span(text, skipped)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, fed)
    block = re.sub(r"\.SI\(([^()]*)\)", lambda match: ".SI(%s)" % source, text[start:end])
    with open("%s/broken.v" % output_dir, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print("make_bad: broken.v: chain %d flop %d (%s) skips flop %d, its SI now on %s"
          % (BREAK_CHAIN, BREAK_POSITION, fed.strip(), BREAK_POSITION - 1, source))


if __name__ == "__main__":
    main()
