#!/usr/bin/env python3
"""Bad copy of the hand-off views"""

import argparse
import os
import re
import sys


def link_views(views, out):
    os.makedirs(out)
    os.symlink(os.path.abspath(os.path.join(views, 'SHA256SUMS')), os.path.join(out, 'SHA256SUMS'))
    for level in ('tc_tile', 'siegenite_tc'):
        os.makedirs(os.path.join(out, level))
        for name in os.listdir(os.path.join(views, level)):
            path = os.path.join(views, level, name)
            if os.path.isfile(path):
                os.symlink(os.path.abspath(path), os.path.join(out, level, name))


def replace(out, view, text):
    path = os.path.join(out, view)
    os.remove(path)
    with open(path, 'w') as handle:
        handle.write(text)


def drop_timing(text, pin):
    """The text without the timing groups of one pin"""
    start = text.index(f'pin("{pin}") {{')
    depth = 0
    groups = []
    cut = None
    for index in range(start, len(text)):
        if text.startswith('timing() {', index) and cut is None:
            cut = (index, depth)
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if cut and depth == cut[1]:
                groups.append((cut[0], index + 1))
                cut = None
            if depth == 0:
                break
    for begin, end in reversed(groups):
        text = text[:begin] + text[end:]
    return text, len(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--views', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    link_views(args.views, args.out)

    # Cut the top's TT Liberty in half
    view = 'siegenite_tc/siegenite_tc_tt.lib'
    with open(os.path.join(args.views, view)) as handle:
        text = handle.read()
    replace(args.out, view, text[:len(text) // 2])
    print(f'make_bad: {view} cut to {len(text) // 2} of {len(text)} characters')

    # Rename the tile's macro in its LEF
    view = 'tc_tile/tc_tile.lef'
    with open(os.path.join(args.views, view)) as handle:
        text = handle.read()
    renamed, count = re.subn(r'^(MACRO|END|  FOREIGN) tc_tile\b', r'\1 tc_tile_renamed', text, flags=re.M)
    if count != 3:
        print(f'make_bad: renamed {count} lines of {view}, not 3')
        return 1
    replace(args.out, view, renamed)
    print(f'make_bad: macro tc_tile renamed to tc_tile_renamed in {view}')

    # Take the wires of the tile's first net with a load out of its SPEF
    view = 'tc_tile/tc_tile.spef'
    with open(os.path.join(args.views, view)) as handle:
        text = handle.read()
    for match in re.finditer(r'^\*D_NET (\S+) .*?^\*END\n', text, flags=re.M | re.S):
        if re.search(r'^\*I \S+ I ', match.group(0), flags=re.M):
            break
    else:
        print(f'make_bad: no net with a load in {view}')
        return 1
    name = re.search(rf'^\{match.group(1)} (\S+)$', text, flags=re.M)
    replace(args.out, view, text[:match.start()] + text[match.end():])
    print(f'make_bad: wires of net {name.group(1) if name else match.group(1)} taken out of {view}')

    # Take the arcs of scan_in[3] out of the tile's SS shift view, as when its flop loses its clock
    view = 'tc_tile/tc_tile_ss_shift.lib'
    with open(os.path.join(args.views, view)) as handle:
        text = handle.read()
    text, count = drop_timing(text, 'scan_in[3]')
    if count != 2:
        print(f'make_bad: took {count} timing groups of scan_in[3] out of {view}, not 2')
        return 1
    replace(args.out, view, text)
    print(f'make_bad: setup and hold arcs of scan_in[3] taken out of {view}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
