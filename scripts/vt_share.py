#!/usr/bin/env python3
# Threshold flavours of a partition's cells

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module"}


def main():
    parser = argparse.ArgumentParser(description="Count the threshold flavours of a level's cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="the partition's module")
    parser.add_argument("--blackbox", action="append", default=[], help="a hardened block, counted apart")
    parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells")
    parser.add_argument("--report", help="file for the counts")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    modules = {match.group(1): match.group(2) for match in MODULE.finditer(text)}
    if options.top not in modules:
        print("vt_share: ERROR: no module %s in %s" % (options.top, options.netlist))
        return 1
    print("vt_share: %s in %s, %d modules" % (options.top, options.netlist, len(modules)))

    # Count cells through the hierarchy of the file
    counts = {flavour: 0 for flavour in FLAVOURS}
    blocks = {}
    physical = 0
    unknown = {}

    def count(module, depth):
        nonlocal physical
        if depth > 50:
            raise RecursionError("hierarchy deeper than 50 at %s" % module)
        for match in INSTANCE.finditer(modules[module]):
            kind = match.group(1)
            if kind in KEYWORDS:
                continue
            if kind in options.blackbox:
                blocks[kind] = blocks.get(kind, 0) + 1
            elif kind in modules:
                count(kind, depth + 1)
            elif PHYSICAL_ONLY.match(kind):
                physical += 1
            elif CELL.match(kind):
                counts[CELL.match(kind).group(1)] += 1
            else:
                unknown[kind] = unknown.get(kind, 0) + 1

    count(options.top, 0)
    cells = sum(counts.values())
    lines = ["flavour\tcells\tshare"]
    for flavour, name in FLAVOURS.items():
        share = counts[flavour] / cells if cells else 0.0
        lines.append("%s\t%d\t%.4f" % (name, counts[flavour], share))
    lines.append("all\t%d\t1.0000" % cells)
    print("\n".join("vt_share: " + line for line in lines))
    if physical:
        print("vt_share: %d physical-only cells (taps, fill, decap) left out" % physical)
    for kind, number in sorted(blocks.items()):
        print("vt_share: %d instances of the block %s counted in its own partition" % (number, kind))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    failed = False
    if unknown:
        print("vt_share: FAIL cells of no known flavour: %s" % ", ".join("%s (%d)" % item for item in sorted(unknown.items())))
        failed = True
    if cells == 0:
        print("vt_share: FAIL no cells counted")
        failed = True
    elif counts["SL"] / cells > options.limit:
        print("vt_share: FAIL SLVT share %.1f%% is above the limit of %.1f%%" % (100.0 * counts["SL"] / cells,
                                                                                   100.0 * options.limit))
        failed = True
    if failed:
        return 1
    print("vt_share: PASS SLVT share %.1f%% of %d cells, limit %.1f%%" % (100.0 * counts["SL"] / cells, cells,
                                                                          100.0 * options.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
