#!/usr/bin/env python3
"""Chip wrapper of a hard macro, from its hand-off views"""

import argparse
import fnmatch
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class ViewError(Exception):
    pass


def read_liberty(path, cell_name):
    """Pins of one cell: direction, bus and the clocks of its arcs, by bit name"""
    pins = {}
    buses = {}
    types = {}
    stack = []
    cells = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                stack.append((kind, name))
                if kind == 'cell':
                    cells.add(name)
                elif kind == 'type':
                    types[name] = {}
                elif kind == 'bus' and in_cell(stack, cell_name):
                    buses[name] = {'type': None, 'direction': None}
                elif kind == 'pin' and in_cell(stack, cell_name):
                    pins[name] = {'direction': None, 'clocks': set(), 'bus': bus_of(stack)}
                continue
            if line.strip().startswith('}'):
                if not stack:
                    raise ViewError(f'{path}:{number}: closing brace outside every group')
                stack.pop()
                continue
            match = ATTRIBUTE.match(line)
            if not match or not stack:
                continue
            key, value = match.group(1), match.group(2).strip()
            kind, name = stack[-1]
            if kind == 'type' and key in ('bit_from', 'bit_to'):
                types[name][key] = int(value)
            elif kind == 'bus' and name in buses and key in ('bus_type', 'direction'):
                buses[name]['type' if key == 'bus_type' else key] = value
            elif kind == 'pin' and in_cell(stack, cell_name) and key == 'direction':
                pins[name]['direction'] = value
            elif kind == 'timing' and key == 'related_pin' and stack[-2][0] == 'pin' \
                    and in_cell(stack, cell_name):
                pins[stack[-2][1]]['clocks'].update(value.split())
    if stack:
        raise ViewError(f'{path} ends inside {len(stack)} open groups, the innermost '
                        f'{stack[-1][0]} ({stack[-1][1]}): the file is cut short')
    if cell_name not in cells:
        raise ViewError(f'{path} has no cell {cell_name}')
    for name, bus in buses.items():
        if bus['type'] not in types or set(types[bus['type']]) != {'bit_from', 'bit_to'}:
            raise ViewError(f'{path}: bus {name} has no type with its bit range')
        bus['range'] = (types[bus['type']]['bit_from'], types[bus['type']]['bit_to'])
        for pin in pins.values():
            if pin['bus'] == name and pin['direction'] is None:
                pin['direction'] = bus['direction']
    return pins, buses


def in_cell(stack, cell_name):
    return any(kind == 'cell' and name == cell_name for kind, name in stack)


def bus_of(stack):
    for kind, name in reversed(stack):
        if kind == 'bus':
            return name
    return None


def read_lef(path, macro_name):
    """Signal pins of one macro with their direction, and its size"""
    pins = {}
    size = None
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro != macro_name:
                continue
            elif words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = {'direction': None, 'use': 'SIGNAL'}
            elif pin and words[0] == 'DIRECTION':
                pins[pin]['direction'] = words[1].lower()
            elif pin and words[0] == 'USE':
                pins[pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro_name:
                macro = None
    if size is None:
        raise ViewError(f'{path} has no macro {macro_name}')
    signals = {name: value['direction'] for name, value in pins.items()
               if value['use'] not in ('POWER', 'GROUND')}
    return signals, size


def compare(what_a, pins_a, what_b, pins_b):
    problems = []
    for name in sorted(set(pins_a) - set(pins_b)):
        problems.append(f'{name} is in {what_a} only')
    for name in sorted(set(pins_b) - set(pins_a)):
        problems.append(f'{name} is in {what_b} only')
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name] != pins_b[name]:
            problems.append(f'{name} is {pins_a[name]} in {what_a} and {pins_b[name]} in {what_b}')
    return problems


def port_groups(pins, buses):
    """Ports in order, each as (name, direction, range or None)"""
    ports = []
    seen = set()
    for name, pin in sorted(pins.items()):
        port = pin['bus'] or name
        if port in seen:
            continue
        seen.add(port)
        ports.append((port, pin['direction'], buses[port]['range'] if pin['bus'] else None))
    return ports


def write_wrapper(path, cell_name, ports):
    names = [name for name, _, _ in ports]
    lines = [f'// Chip wrapper of {cell_name}, written by scripts/readback_wrapper.py',
             f'module {cell_name}_chip ({", ".join(names)});']
    for name, direction, bits in ports:
        width = f' [{bits[0]}:{bits[1]}]' if bits else ''
        lines.append(f'  {direction}{width} {name};')
    connections = ',\n    '.join(f'.{name}({name})' for name in names)
    lines += [f'  {cell_name} u_macro (\n    {connections});', 'endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def write_constraints(path, pins, periods):
    """Clocks, and a zero delay on each port against the clocks of its own arcs"""
    lines = ['# Chip constraints of the readback, written by scripts/readback_wrapper.py',
             'set_units -time ps']
    for clock, period in periods.items():
        lines.append(f'create_clock -name {clock} -period {period} [get_ports {clock}]')
    clocked = {clock: {'input': [], 'output': []} for clock in periods}
    for name, pin in sorted(pins.items()):
        for clock in sorted(pin['clocks'] & set(periods)):
            if pin['direction'] in ('input', 'output') and name not in periods:
                clocked[clock][pin['direction']].append(name)
    for clock, directions in clocked.items():
        for direction, names in directions.items():
            if names:
                lines.append(f'set_{direction}_delay 0 -clock {clock} -add_delay '
                             f'[get_ports {{{" ".join(names)}}}]')
    lines.append('')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
    return {clock: sum(len(names) for names in directions.values()) for clock, directions in clocked.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--liberty', action='append', required=True, help='first one writes the wrapper')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--clock', action='append', default=[], help='NAME=PERIOD in ps, the unit of the views')
    parser.add_argument('--clocked', action='append', default=[],
                        help='pattern of pins that must have an arc to a clock in every view')
    parser.add_argument('--wrapper', required=True)
    parser.add_argument('--constraints', required=True)
    args = parser.parse_args()
    level = args.cell
    failures = 0

    # Read every corner's pins
    corners = []
    for path in args.liberty:
        try:
            pins, buses = read_liberty(path, level)
        except (OSError, ViewError, ValueError) as error:
            print(f'FAIL: pins {level}: {error}')
            failures += 1
            continue
        print(f'pins {level}: {path}: {len(pins)} pins, {len(buses)} buses')
        corners.append((path, pins, buses))

    # Write the wrapper and its constraints from the first view
    if not corners or corners[0][0] != args.liberty[0]:
        print(f'FAIL: pins {level}: no wrapper, {args.liberty[0]} is unread')
        return 1
    path, pins, buses = corners[0]
    periods = dict(clock.split('=') for clock in args.clock)
    missing = [clock for clock in periods if clock not in pins]
    if missing:
        print(f'FAIL: pins {level}: no clock pin {" ".join(missing)} in {path}')
        failures += 1
        periods = {clock: period for clock, period in periods.items() if clock in pins}
    ports = port_groups(pins, buses)
    write_wrapper(args.wrapper, level, ports)
    counts = write_constraints(args.constraints, pins, periods)
    print(f'pins {level}: wrote {args.wrapper} with {len(ports)} ports, and {args.constraints}: '
          + ', '.join(f'{count} ports on {clock}' for clock, count in counts.items()))
    unclocked = [name for name, pin in sorted(pins.items())
                 if name not in periods and not pin['clocks'] & set(periods)]
    print(f'pins {level}: {len(unclocked)} pins with no arc to a clock: {" ".join(unclocked)}')

    # Check that the named pins have arcs to a clock in every view
    for view, view_pins, _ in corners:
        for pattern in args.clocked:
            names = sorted(name for name in view_pins if fnmatch.fnmatchcase(name, pattern))
            missing = [name for name in names if not view_pins[name]['clocks'] & set(periods)]
            if not names:
                print(f'FAIL: pins {level}: no pin matches {pattern} in {view}')
            elif missing:
                print(f'FAIL: pins {level}: {len(missing)} of {len(names)} pins {pattern} have no arc to a clock '
                      f'in {view}: {" ".join(missing[:8])}')
            else:
                print(f'pins {level}: {view}: all {len(names)} pins {pattern} have arcs to a clock')
            failures += not names or bool(missing)

    # Compare the corners with each other and with the abstract
    directions = {name: pin['direction'] for name, pin in pins.items()}
    for other, other_pins, _ in corners[1:]:
        problems = compare(path, directions, other,
                           {name: pin['direction'] for name, pin in other_pins.items()})
        for problem in problems[:20]:
            print(f'FAIL: pins {level}: {problem}')
        failures += bool(problems)
    try:
        lef_pins, size = read_lef(args.lef, level)
    except (OSError, ViewError, ValueError) as error:
        print(f'FAIL: pins {level}: {error}')
        return 1
    problems = compare(path, directions, args.lef, lef_pins)
    for problem in problems[:20]:
        print(f'FAIL: pins {level}: {problem}')
    if len(problems) > 20:
        print(f'FAIL: pins {level}: {len(problems) - 20} more differences')
    failures += bool(problems)
    if failures:
        return 1
    print(f'PASS: pins {level}: {len(args.liberty)} Liberty views and the LEF have the same {len(pins)} '
          f'signal pins and directions' + (f', and every {" and ".join(args.clocked)} pin has arcs to a clock'
                                           if args.clocked else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
