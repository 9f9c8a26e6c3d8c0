#!/usr/bin/env python3
# Netlist with the reset of res_valid's flop taken out

import re
import sys

FLOP = re.compile(r" \\u_result_drain\.head_valid_q\$\S* \s*\((.*?)\);", re.S)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    matches = list(FLOP.finditer(text))
    if len(matches) != 1:
        sys.exit("netlist_edit: %d flops of head_valid_q in %s, not one" % (len(matches), source))
    match = matches[0]
    pins = match.group(1)
    output = re.search(r"\.QN\(([^()]*)\)", pins).group(1)
    data = re.search(r"\.D\(([^()]*)\)", pins).group(1)

    # Feed the flop its own output, so that it holds whatever it starts with
    edited = re.sub(r"\.D\(([^()]*)\)", lambda found: ".D(%s)" % output, pins)
    with open(target, "w") as handle:
        handle.write(text[:match.start(1)] + edited + text[match.end(1):])
    print("netlist_edit: head_valid_q takes D from its own QN %s instead of %s" % (output.strip(), data.strip()))


if __name__ == "__main__":
    main()
