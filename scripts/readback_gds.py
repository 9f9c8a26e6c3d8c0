#!/usr/bin/env python3
"""Layout read back in KLayout"""

import argparse
import sys

import klayout.db as db


def read(path, step):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f'FAIL: {step}: {path}: {error}')
        return None
    return layout


def contents(cell):
    """Shapes by layer and placements of a cell and every cell under it, by cell name"""
    layout = cell.layout()
    result = {}
    for index in cell.called_cells() + [cell.cell_index()]:
        each = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            if not each.shapes(layer).is_empty():
                shapes[str(layout.get_info(layer))] = sorted(str(shape) for shape in each.shapes(layer).each())
        placements = []
        for instance in each.each_inst():
            array = instance.cell_inst
            trans = array.complex_trans if array.is_complex() else array.trans
            steps = f'{array.a} {array.b} {array.na} {array.nb}' if array.is_regular_array() else ''
            placements.append(f'{instance.cell.name} {trans} {steps}')
        result[each.name] = (shapes, sorted(placements))
    return result


def same_block(step, block, own_path):
    """Differences of a merged block from the block's own GDS, cell by cell and shape by shape"""
    own = read(own_path, step)
    if own is None:
        return ['unread']
    own_cell = own.cell(block.name)
    if own_cell is None:
        return [f'{own_path} has no cell {block.name}']
    if own.dbu != block.layout().dbu:
        return [f'database unit {own.dbu} um in {own_path} and {block.layout().dbu} um merged']
    mine = contents(own_cell)
    merged = contents(block)
    problems = [f'cell {name} is missing' for name in sorted(set(mine) - set(merged))]
    problems += [f'cell {name} is extra' for name in sorted(set(merged) - set(mine))]
    for name in sorted(set(mine) & set(merged)):
        shapes, placements = mine[name]
        merged_shapes, merged_placements = merged[name]
        for layer in sorted(set(shapes) | set(merged_shapes)):
            if shapes.get(layer) != merged_shapes.get(layer):
                problems.append(f'cell {name} layer {layer}: {len(shapes.get(layer, []))} shapes in its own GDS '
                                f'and {len(merged_shapes.get(layer, []))} merged, or moved')
        if placements != merged_placements:
            problems.append(f'cell {name}: {len(placements)} placements in its own GDS and '
                            f'{len(merged_placements)} merged, or moved')
    shapes = sum(len(values) for content in mine.values() for values in content[0].values())
    placements = sum(len(content[1]) for content in mine.values())
    print(f'{step}: compared {len(mine)} cells, {shapes} shapes and {placements} placements of {block.name}')
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--outline', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--block', help='NAME=COUNT of a hardened block merged in')
    parser.add_argument('--block-gds', help='the block\'s own GDS, to compare the merged copy with')
    parser.add_argument('--block-outline', nargs=2, type=float, metavar=('WIDTH', 'HEIGHT'))
    args = parser.parse_args()
    step = f'gds {args.top}'
    failures = []

    # Load the file and find its one top cell
    layout = read(args.gds, step)
    if layout is None:
        return 1
    tops = layout.top_cells()
    names = ' '.join(cell.name for cell in tops)
    print(f'{step}: {args.gds}: dbu {layout.dbu} um, {layout.cells()} cells, {len(layout.layer_indexes())} layers, '
          f'top cells: {names}')
    if len(tops) != 1 or tops[0].name != args.top:
        print(f'FAIL: {step}: the top cells are "{names}", not {args.top} alone')
        return 1
    top = tops[0]

    # Compare the bounding box with the outline
    box = top.dbbox()
    print(f'{step}: bounding box {box}')
    expected = db.DBox(0, 0, *args.outline)
    if box != expected:
        failures.append(f'bounding box {box} is not the outline {expected}')

    # Count the cells and the empty ones
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.cell_inst.size()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f'{step}: {len(counts)} cells placed in {args.top}, {sum(counts.values())} placements')
    if empty:
        failures.append(f'{len(empty)} cells have no shapes: {" ".join(empty[:10])}')

    # Check the merged block
    if args.block:
        name, count = args.block.split('=')
        block = layout.cell(name)
        if block is None:
            failures.append(f'no cell {name}')
        else:
            block_box = block.dbbox()
            print(f'{step}: {name} placed {counts.get(name, 0)} times, bounding box {block_box}, '
                  f'{len(list(block.each_child_cell()))} child cells')
            if counts.get(name, 0) != int(count):
                failures.append(f'{name} is placed {counts.get(name, 0)} times, not {count}')
            if args.block_outline and block_box != db.DBox(0, 0, *args.block_outline):
                failures.append(f'{name} spans {block_box}, not its outline')
            if args.block_gds:
                problems = same_block(step, block, args.block_gds)
                for problem in problems[:20]:
                    failures.append(f'{name} differs from {args.block_gds}: {problem}')
                if not problems:
                    print(f'{step}: {name} is the same as in {args.block_gds}')

    for failure in failures:
        print(f'FAIL: {step}: {failure}')
    if failures:
        return 1
    print(f'PASS: {step}: one top cell, outline {args.outline[0]} x {args.outline[1]} um, no empty cell'
          + (f', {args.block} merged' if args.block else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
