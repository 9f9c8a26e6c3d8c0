#!/usr/bin/env python3
# DRC windows checked by sign-off runs

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def window_files(folder):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    return sorted(files, key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))


# Find the window that a clip belongs to
# A clip holds the window's shapes with a halo, and the long shapes that cross it: layers whose
# shapes span less than two windows give its centre.
def window_of(path, pitch_x, pitch_y):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x = []
    centres_y = []
    for layer in layout.layer_indexes():
        box = kdb.Box()
        for shape in top.shapes(layer).each():
            box += shape.bbox()
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if box.width() < 2 * pitch_x:
            centres_x.append(box.center().x)
        if box.height() < 2 * pitch_y:
            centres_y.append(box.center().y)
    if not centres_x or not centres_y:
        raise ValueError(f"{path}: no layer gives the window's centre")
    return int(statistics.median(centres_x) // pitch_x), int(statistics.median(centres_y) // pitch_y)


# Name the part of the die that a window lies in
def region_of(column, row, pitch_x, pitch_y, tiles, spine):
    x0, y0 = column * pitch_x, row * pitch_y
    x1, y1 = x0 + pitch_x, y0 + pitch_y
    for tx0, ty0, tx1, ty1 in tiles:
        if x0 >= tx0 and x1 <= tx1 and y0 >= ty0 and y1 <= ty1:
            return "over a tile"
    if spine and y0 < spine[1] and y1 > spine[0]:
        return "spine"
    array = (min(t[0] for t in tiles), min(t[1] for t in tiles), max(t[2] for t in tiles), max(t[3] for t in tiles))
    if x0 < array[0] or x1 > array[2] or y0 < array[1] or y1 > array[3]:
        return "margin"
    return "channel"


# Read a map of checked windows: lines that start with "drc_windows:" are notes, the others are
# the rows, north first, one character a window; any other shape of file is refused.
def read_map(path, columns, rows):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("drc_windows:")]
    if len(lines) != rows:
        raise ValueError(f"{path}: {len(lines)} rows of windows, the die has {rows}")
    checked = set()
    for index, line in enumerate(lines):
        if len(line) != columns or set(line) - set("#."):
            raise ValueError(f"{path}: row {index + 1} is not {columns} windows of '#' or '.': {line}")
        row = rows - 1 - index
        checked |= {(column, row) for column, mark in enumerate(line) if mark == "#"}
    return checked


def read_tiles(def_path, macro, size):
    tiles = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(macro) + r"\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = pattern.match(line)
            if found:
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                tiles.append((x, y, x + size, y + size))
    return tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to name the parts of the die")
    parser.add_argument("--macro", default="tc_tile")
    parser.add_argument("--macro-size", type=float, default=0.0)
    parser.add_argument("--spine", type=float, nargs=2, metavar=("BOTTOM", "TOP"))
    parser.add_argument("--earlier-map", help="map of the windows that earlier runs checked, as --write-map writes it")
    parser.add_argument("--write-map", help="write the union's map to this file")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM - 1e-9)
    rows = math.ceil(args.height / WINDOW_UM - 1e-9)
    pitch_x = args.width / columns
    pitch_y = args.height / rows
    print(f"drc_windows: die {args.width} x {args.height} um, {columns} x {rows} = {columns * rows} windows")

    union = set()
    if args.earlier_map:
        try:
            union = read_map(args.earlier_map, columns, rows)
        except ValueError as error:
            print(f"FAIL: drc_windows: {error}")
            return 1
        print(f"drc_windows: {args.earlier_map}: {len(union)} windows checked by earlier runs, union {len(union)}")
    for folder in args.folders:
        files = window_files(folder)
        if not files:
            print(f"FAIL: drc_windows: {folder} holds no window clips")
            return 1
        windows = {window_of(path, pitch_x, pitch_y) for path in files}
        if len(windows) != len(files):
            print(f"FAIL: drc_windows: {folder}: {len(files)} clips map to {len(windows)} windows")
            return 1
        new = windows - union
        union |= windows
        print(f"drc_windows: {folder}: {len(windows)} windows, {len(new)} not in an earlier run, union {len(union)}")

    print(f"drc_windows: union {len(union)} of {columns * rows} windows")
    if args.def_path:
        tiles = read_tiles(args.def_path, args.macro, args.macro_size)
        if not tiles:
            print(f"FAIL: drc_windows: no {args.macro} in {args.def_path}")
            return 1
        counts = {}
        for column in range(columns):
            for row in range(rows):
                region = region_of(column, row, pitch_x, pitch_y, tiles, args.spine)
                total, checked = counts.get(region, (0, 0))
                counts[region] = (total + 1, checked + ((column, row) in union))
        for region, (total, checked) in sorted(counts.items()):
            print(f"drc_windows: {region}: {checked} of {total} windows checked")

    lines = ["".join("#" if (column, row) in union else "." for column in range(columns))
             for row in reversed(range(rows))]
    print("drc_windows: map, north at the top, # checked, . not")
    for line in lines:
        print("  " + line)
    if args.write_map:
        with open(args.write_map, "w") as handle:
            handle.write(f"drc_windows: generated by scripts/drc_windows.py: {columns} x {rows} windows, "
                         f"union {len(union)}, north at the top, # checked, . not\n")
            if args.earlier_map:
                handle.write(f"drc_windows: on the earlier map {args.earlier_map}\n")
            for folder in args.folders:
                handle.write(f"drc_windows: run {folder}\n")
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
