#!/usr/bin/env python3
# Power breakdown of a level

import argparse
import gzip
import json
import os
import re
import sys
import time

import pandas as pd

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT_COLUMNS = TABLE_COLUMNS + ["clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_total_w"]
REPORT_FIGURES = ["power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
                  "leakage_power_mw", "macro_power_mw"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
INDEX = re.compile(r"\[\d+\]")
NUMBER = re.compile(r"^-?[\d.]+$")
MILLI = 1e3

# Repair and port buffers, by the step that their name prefix tells
STEPS = [
    ("clkbuf", "clock tree synthesis"),
    ("input", "port buffering, inputs"),
    ("output", "port buffering, outputs"),
    ("load_slew", "design repair, slew, capacitance and fanout"),
    ("max_length", "design repair, wire length"),
    ("rebuffer", "rebuffering (the name does not tell which repair)"),
    ("hold", "hold repair"),
    ("remap", "remapped gates (the name does not tell which repair)"),
    ("wire", "the name tells no step"),
]
STEP_NAME = re.compile(r"^(%s)_?\d+$" % "|".join(prefix for prefix, _ in STEPS))
CLOCK_BUFFER_NAME = re.compile(r"^clkbuf_")


def step_prefix(name):
    if CLOCK_BUFFER_NAME.match(name):
        return "clkbuf"
    match = STEP_NAME.match(name)
    return match.group(1) if match else None


# Stage of a tile register
# A register named x_eN or x_eN_K belongs to stage EN. The unsuffixed registers of a unit are that
# unit's last register block: the split E2, the products E3 and, in release 1.0, the alignment E6.
# The accumulator entries are counted apart, since the stage of their write differs between
# releases. A pipe's bit index gives its stage through the pipe's packed declaration, such as
# slot_pipe[8:2][2:0].
def tile_stage(name):
    base = CELL_SUFFIX.sub("", name)
    leaf = base.split("/")[-1]
    stage = re.search(r"_e(\d+)(_\d+)?(\[\d+\])?$", leaf)
    if stage:
        return "E%s" % stage.group(1)
    packed = {"slot_pipe": (2, 3), "class_pipe": (4, 2)}
    pipe = re.match(r"^(valid_pipe|first_pipe|slot_pipe|class_pipe)\[(\d+)\]$", base)
    if pipe:
        index = int(pipe.group(2))
        if pipe.group(1) in packed:
            low, width = packed[pipe.group(1)]
            return "E%d" % (low + index // width)
        return "E%d" % index
    rules = [
        (r"^split\[\d+\]\.u_split_[ab]/", "E2"),
        (r"^u_products/", "E3"),
        (r"^u_align/", "E6"),
        (r"^u_acc_file/slot\[\d+\]\.stored", "accumulator"),
        (r"^u_acc_file/result", "drain output"),
        (r"^drain_(valid|slot)_q", "drain inputs"),
        (r"^reset_n$", "reset input"),
    ]
    for pattern, label in rules:
        if re.search(pattern, base):
            return label
    return "no stage"


STAGE_ORDER = ["E%d" % number for number in range(1, 10)] + [
    "accumulator", "drain inputs", "drain output", "reset input", "no stage"]


def stage_span(stages):
    found = sorted(set(stages), key=STAGE_ORDER.index)
    return found[0] if len(found) == 1 else "%s to %s" % (found[0], found[-1])


LEVELS = {
    "tc_tile": {
        "divider": "/",
        "unit_order": ["u_align", "u_products", "u_sum_round", "u_acc_file", "split[k].u_split_a",
                       "split[k].u_split_b", "pin registers and pipes"],
        "stage": tile_stage,
        "classes": None,
    },
    "siegenite_tc": {
        "divider": ".",
        "unit_order": ["u_operand_bcast", "u_l2_pass", "u_result_drain", "u_sequencer", "u_ahb_regs",
                       "u_reset_sync"],
        "stage": None,
        "classes": {
            "a_pin": "op_a",
            "b_pin": "op_b",
            "result_pin": "res_data",
            "l2_unit": "u_l2_pass",
            "l2_ports": ("l2_in", "l2_out"),
            "register_unit": "u_ahb_regs",
            "register_ports": ("ahb_",),
            "scan_pins": ("SI", "SE", "scan_in", "scan_en"),
            "scan_ports": ("scan_in", "scan_en", "scan_out"),
            "scan_source": "scan_out",
        },
    },
}
CLASS_ORDER = ["A broadcast", "B broadcast", "result drain", "L2 pass-through", "register block",
               "clock tree", "scan", "other"]


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def stop_if_any(self):
        if not self.items:
            return
        for text in self.items[:40]:
            print("FAIL: power_breakdown: %s" % text)
        if len(self.items) > 40:
            print("FAIL: power_breakdown: %d more problems" % (len(self.items) - 40))
        sys.exit(1)


def step(level, text):
    print("[power_breakdown %s %s] %s" % (level, time.strftime("%H:%M:%S"), text), flush=True)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Readers of the inputs
def read_table(path, columns, problems):
    names = []
    cells = []
    figures = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            problems.add("%s: header %s, expected %s" % (path, "\t".join(header), "\t".join(columns)))
            return None
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                problems.add("%s line %d: the last line has no end, so the file may be cut short" % (path, number))
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                problems.add("%s line %d: %d fields, expected %d" % (path, number, len(fields), len(columns)))
                continue
            if not fields[0] or not fields[1]:
                problems.add("%s line %d: empty instance or cell name" % (path, number))
                continue
            if fields[0] in seen:
                problems.add("%s line %d: instance %s listed twice" % (path, number, fields[0]))
                continue
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                problems.add("%s line %d: a power figure is not a number: %s" % (path, number, " ".join(fields[2:])))
                continue
            if any(value != value or value < 0.0 for value in values):
                problems.add("%s line %d: a power figure is negative or NaN" % (path, number))
                continue
            seen.add(fields[0])
            names.append(fields[0])
            cells.append(fields[1])
            figures.append(values)
    if not names:
        problems.add("%s: no rows" % path)
        return None
    table = pd.DataFrame(figures, columns=columns[2:])
    table.insert(0, "cell", cells)
    table.insert(0, "instance", names)
    return table.set_index("instance", drop=False)


def read_report(path, problems):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = {key: float(report["figures"][key]) for key in REPORT_FIGURES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.add("%s: no sign-off power figures (%s: %s)" % (path, type(error).__name__, error))
        return None
    return figures


LIBERTY_LINE = re.compile(r'^\s*(?:(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)|'
                          r'(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;)')


def read_liberty(paths, problems):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                if "(" not in line and ":" not in line:
                    continue
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                if match.group(1) == "cell":
                    cell = cells.setdefault(match.group(2), {"pins": {}, "functions": {}, "clocks": set(),
                                                             "clock_gate": False})
                    pin = None
                elif match.group(1) in ("pin", "bus"):
                    pin = INDEX.sub("", match.group(2)) if cell is not None else None
                elif cell is None:
                    continue
                elif match.group(3) == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif pin is None:
                    continue
                elif match.group(3) == "direction":
                    cell["pins"][pin] = match.group(4)
                elif match.group(3) == "function":
                    cell["functions"][pin] = match.group(4).strip()
                elif match.group(3) == "clock" and match.group(4) == "true":
                    cell["clocks"].add(pin)
    if not cells:
        problems.add("no cells in the Liberty files %s" % " ".join(paths))
    return cells


def is_buffer(model):
    inputs = [pin for pin, direction in model["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in model["pins"].items() if direction == "output"]
    return (len(inputs) == 1 and len(outputs) == 1
            and model["functions"].get(outputs[0], "").strip("() ") == inputs[0])


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\[[^\]]*\])|([(){},;.:=])|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("constant", match.group(3))
        elif match.group(4) is not None:
            yield ("number", match.group(4))
        elif match.group(5) is not None:
            yield ("index", match.group(5).replace(" ", ""))
        elif match.group(6) is not None:
            yield ("mark", match.group(6))
        else:
            yield ("other", match.group(7))


def read_netlist(path, cells, problems):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a statement")
        token = tokens[position]
        position += 1
        return token

    def expect(value):
        token = take()
        if token[1] != value:
            raise ValueError("'%s' where '%s' was expected" % (token[1], value))

    def statement_end():
        while take()[1] != ";":
            pass

    ports = {}
    vectors = {}
    instances = {}
    pins = []
    try:
        if take() != ("name", "module"):
            raise ValueError("no module statement at the start")
        module = take()[1]
        statement_end()
        while True:
            kind, word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                names = []
                while True:
                    token = take()
                    if token[0] == "index":
                        bounds = re.match(r"^\[(\d+):(\d+)\]$", token[1])
                        if not bounds:
                            raise ValueError("range %s" % token[1])
                        width = (int(bounds.group(1)), int(bounds.group(2)))
                    elif token[0] == "name":
                        names.append(token[1])
                    elif token[1] == ";":
                        break
                    elif token[1] != ",":
                        raise ValueError("'%s' in a declaration" % token[1])
                for name in names:
                    if width:
                        vectors[name] = width
                    if word != "wire":
                        ports[name] = word
                continue
            if word == "assign":
                raise ValueError("assign statements are not followed by this script")
            if kind != "name":
                raise ValueError("'%s' at the start of a statement" % word)
            cell = word
            instance = take()[1]
            if instance in instances:
                raise ValueError("instance %s placed twice" % instance)
            instances[instance] = cell
            expect("(")
            while True:
                token = take()
                if token[1] == ")":
                    break
                if token[1] == ",":
                    continue
                if token[1] != ".":
                    raise ValueError("'%s' in the pins of %s, only named pins are read" % (token[1], instance))
                pin = take()[1]
                expect("(")
                nets = []
                bracket = False
                while True:
                    token = take()
                    if token[1] == ")":
                        break
                    if token[1] in ("{", "}"):
                        bracket = bracket or token[1] == "{"
                    elif token[1] == ",":
                        continue
                    elif token[0] == "name":
                        nets.append(token[1])
                    elif token[0] == "index" and nets:
                        nets[-1] += token[1]
                    elif token[0] == "constant":
                        nets.append(None)
                    else:
                        raise ValueError("'%s' in the net of %s/%s" % (token[1], instance, pin))
                if len(nets) == 1 and not bracket and nets[0] in vectors:
                    high, low = vectors[nets[0]]
                    step_sign = -1 if high >= low else 1
                    nets = ["%s[%d]" % (nets[0], bit) for bit in range(high, low + step_sign, step_sign)]
                if len(nets) == 1 and not bracket:
                    pins.append((instance, pin, nets[0]))
                else:
                    for offset, net in enumerate(nets):
                        pins.append((instance, "%s[%d]" % (pin, len(nets) - 1 - offset), net))
            expect(";")
    except ValueError as error:
        problems.add("%s: %s, near token %d" % (path, error, position))
        return None

    # Sort every pin to its net as a driver or a load
    drivers = {}
    loads = {}
    for name, direction in ports.items():
        bits = [name]
        if name in vectors:
            high, low = vectors[name]
            bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("port", bit)
            else:
                loads.setdefault(bit, []).append(("port", bit))
    for instance, pin, net in pins:
        if net is None:
            continue
        model = cells.get(instances[instance])
        if model is None:
            problems.add("%s: cell %s of %s is in no Liberty file" % (path, instances[instance], instance))
            continue
        direction = model["pins"].get(INDEX.sub("", pin))
        if direction == "output":
            if net in drivers:
                problems.add("%s: net %s has two drivers" % (path, net))
            drivers[net] = (instance, pin)
        elif direction == "input":
            loads.setdefault(net, []).append((instance, pin))
        else:
            problems.add("%s: pin %s of cell %s has direction %s" % (path, pin, instances[instance], direction))
    return {"module": module, "ports": ports, "instances": instances, "pins": pins,
            "drivers": drivers, "loads": loads}


# Formatting
def table_text(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells:
        lines.append("  ".join(value.rjust(width) if NUMBER.match(value) else value.ljust(width)
                               for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return "%.3f" % (watts * MILLI)


def share(watts, total):
    return "%.1f" % (100.0 * watts / total) if total else "-"


def write(out_dir, name, text, level):
    path = os.path.join(out_dir, name)
    with open(path, "w") as handle:
        handle.write(text)
    step(level, "wrote %s" % path)


# Labels of every instance
def unit_of(name, divider):
    if divider not in name:
        return None
    head = name.split(divider)[0]
    return re.sub(r"^split\[\d+\]\.", "split[k].", head) if divider == "/" else head


def group_of(row, config, registers, clock_gates):
    name = row.instance
    if row.physical:
        return "physical only (fill, taps)"
    unit = unit_of(name, config["divider"])
    if unit and (config["divider"] == "/" or unit.startswith("u_")):
        return unit
    if row.macro:
        return "tiles (%s)" % row.cell
    if CLOCK_BUFFER_NAME.match(name):
        return "clock tree (clkbuf)"
    prefix = STEP_NAME.match(name)
    if prefix:
        return "%s*" % prefix.group(1)
    if name in registers:
        return "pin registers and pipes"
    if re.match(r"^_\d+_$", name):
        return "level logic (_N_)"
    if name in clock_gates:
        return "clock gates"
    return "others"


def register_unit(name, config):
    unit = unit_of(name, config["divider"])
    return unit if unit else "pin registers and pipes"


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by unit, stage and buffer")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--clock-split", required=True, help="register table of scripts/power_clock_split.tcl")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    options = parser.parse_args()
    level = options.level
    config = LEVELS[level]
    problems = Problems()
    started = time.time()

    # Check that every input is there
    inputs = [options.instances, options.clock_split, options.report, options.netlist] + options.liberty
    for path in inputs:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            problems.add("missing input %s" % path)
    present = {path for path in inputs if os.path.isfile(path)}
    step(level, "%d inputs, %d present" % (len(inputs), len(present)))

    # Read the tables and the report
    table = read_table(options.instances, TABLE_COLUMNS, problems) if options.instances in present else None
    if table is not None:
        step(level, "%d instances, %.3f mW in %s" % (len(table), table.total_w.sum() * MILLI, options.instances))
    split = read_table(options.clock_split, SPLIT_COLUMNS, problems) if options.clock_split in present else None
    if split is not None:
        step(level, "%d registers in %s" % (len(split), options.clock_split))
    report = read_report(options.report, problems) if options.report in present else None
    libraries = [path for path in options.liberty if path in present]
    cells = read_liberty(libraries, problems) if libraries else {}
    step(level, "%d cells in %d Liberty files" % (len(cells), len(libraries)))
    netlist = None
    if options.netlist in present and cells:
        netlist = read_netlist(options.netlist, cells, problems)
    if netlist is not None:
        step(level, "netlist %s: module %s, %d instances, %d nets with a driver" % (
            options.netlist, netlist["module"], len(netlist["instances"]), len(netlist["drivers"])))
    problems.stop_if_any()

    # Check that the inputs belong to one run
    if netlist["module"] != level:
        problems.add("%s holds module %s, not %s" % (options.netlist, netlist["module"], level))
    in_netlist = netlist["instances"]
    table["physical"] = [name not in in_netlist and bool(PHYSICAL_ONLY.match(cell))
                         for name, cell in zip(table.instance, table.cell)]
    if table.loc[table.physical, "total_w"].sum() != 0.0:
        problems.add("physical-only cells carry power in %s" % options.instances)
    absent = [name for name, physical in zip(table.instance, table.physical) if not physical and name not in in_netlist]
    extra = [name for name in in_netlist if name not in table.index]
    for name in absent[:10]:
        problems.add("%s is in %s but not in %s" % (name, options.instances, options.netlist))
    for name in extra[:10]:
        problems.add("%s is in %s but not in %s" % (name, options.netlist, options.instances))
    changed = [name for name in in_netlist if name in table.index and table.at[name, "cell"] != in_netlist[name]]
    for name in changed[:10]:
        problems.add("%s is a %s in the netlist but a %s in the table" % (name, in_netlist[name], table.at[name, "cell"]))
    macro_cells = {cell for cell in set(table.cell) if cell in cells and not cell.endswith(("_L", "_R", "_SL"))}
    table["macro"] = table.cell.isin(macro_cells)
    own_total = table.total_w.sum()
    signoff_own = (report["power_mw"] - report["macro_power_mw"]) / MILLI
    if abs(own_total - signoff_own) > 1e-4 * signoff_own:
        problems.add("the table sums to %.4f mW, but sign-off's report gives %.4f mW for the level's own cells" % (
            own_total * MILLI, signoff_own * MILLI))
    missing = [name for name in split.instance if name not in table.index]
    for name in missing[:10]:
        problems.add("register %s of the clock split is not in %s" % (name, options.instances))
    problems.stop_if_any()

    # Check that the clock split run gives sign-off's figures with the full activity
    registers = split.index
    deviation = (split.total_w - table.loc[registers, "total_w"]).abs()
    worst = deviation.idxmax()
    if deviation[worst] > 1e-6 * table.at[worst, "total_w"] + 1e-15:
        problems.add("the clock split run gives %s %.6g W, sign-off %.6g W" % (
            worst, split.at[worst, "total_w"], table.at[worst, "total_w"]))
    if (split.cell != table.loc[registers, "cell"]).any():
        problems.add("the clock split run and sign-off disagree on register cells")
    problems.stop_if_any()
    step(level, "the clock split run gives sign-off's figure for every register, largest difference %.2g W" %
         deviation[worst])

    # Split every register into clock, data and leakage
    split["clock_w"] = split.clock_internal_w + split.clock_switching_w
    split["data_w"] = split.internal_w + split.switching_w - split.clock_w
    split["leak_w"] = split.leakage_w
    leak_change = (split.clock_leakage_w - split.leakage_w).abs().max()
    below = int((split.data_w < -1e-12).sum())
    step(level, "registers: clock %.3f mW, data %.3f mW, leakage %.3f mW; leakage moved by at most %.2g W; "
         "%d registers with data power below zero" % (split.clock_w.sum() * MILLI, split.data_w.sum() * MILLI,
                                                      split.leak_w.sum() * MILLI, leak_change, below))
    split["unit"] = [register_unit(name, config) for name in split.instance]
    split["group"] = [INDEX.sub("[]", CELL_SUFFIX.sub("", name)) for name in split.instance]
    if config["stage"]:
        split["stage"] = [config["stage"](name) for name in split.instance]

    clock_gates = {name for name, cell in zip(table.instance, table.cell) if cells.get(cell, {}).get("clock_gate")}
    buffer_cells = {cell for cell, model in cells.items() if is_buffer(model)}
    table["register"] = table.instance.isin(registers)
    table["clock_gate"] = table.instance.isin(clock_gates)
    table["buffer"] = table.cell.isin(buffer_cells)
    register_names = set(registers)
    table["group"] = [group_of(row, config, register_names, clock_gates) for row in table.itertuples()]
    os.makedirs(options.out_dir, exist_ok=True)
    texts = {}

    # Set the totals beside sign-off's
    clock_network = table.loc[table.clock_gate | (table.group == "clock tree (clkbuf)"), "total_w"].sum()
    rows = [
        ["level's own cells", len(table) - int(table.physical.sum()) - int(table.macro.sum()), mw(own_total),
         "%.3f" % (signoff_own * MILLI)],
        ["registers", len(split), mw(split.total_w.sum()), "%.3f" % report["sequential_power_mw"]],
        ["registers, clock (own split)", "", mw(split.clock_w.sum()), "not given"],
        ["registers, data (own split)", "", mw(split.data_w.sum()), "not given"],
        ["registers, leakage", "", mw(split.leak_w.sum()), "not given"],
        ["clock tree and clock gates", int((table.clock_gate | (table.group == "clock tree (clkbuf)")).sum()),
         mw(clock_network), "%.3f" % report["clock_power_mw"]],
        ["leakage of all cells", "", mw(table.leakage_w.sum()), "%.3f" % report["leakage_power_mw"]],
    ]
    if table.macro.any():
        rows.append(["tiles, sign-off's figure of the tile's own run", int(table.macro.sum()), "",
                     "%.3f" % report["macro_power_mw"]])
        rows.append(["level with its tiles", "", "", "%.3f" % report["power_mw"]])
    texts["totals.txt"] = table_text(["part", "cells", "this breakdown mW", "sign-off mW"], rows,
                                     "%s: totals" % level)

    # Break the level down by unit and by the cell groups outside units
    grouped = []
    for group, members in table[~table.physical & ~table.macro].groupby("group"):
        in_split = split[split.instance.isin(members.instance)]
        gates = members.loc[members.clock_gate, "total_w"].sum()
        grouped.append((group, len(members), members.total_w.sum(), len(in_split), in_split.total_w.sum(),
                        in_split.clock_w.sum(), in_split.data_w.sum(), gates))
    order = {name: index for index, name in enumerate(config["unit_order"])}
    grouped.sort(key=lambda item: (order.get(item[0], len(order)), -item[2]))
    rows = [[group, count, mw(total), share(total, own_total), flops, mw(flop_total), mw(clock), mw(data), mw(gates),
             mw(total - flop_total - gates)] for group, count, total, flops, flop_total, clock, data, gates in grouped]
    gates = table.loc[table.clock_gate, "total_w"].sum()
    rows.append(["all", sum(item[1] for item in grouped), mw(own_total), "100.0", len(split),
                 mw(split.total_w.sum()), mw(split.clock_w.sum()), mw(split.data_w.sum()), mw(gates),
                 mw(own_total - split.total_w.sum() - gates)])
    texts["units.txt"] = table_text(
        ["unit or cells", "cells", "mW", "%", "registers", "registers mW", "clock mW", "data mW", "clock gates mW",
         "other cells mW"], rows, "%s: by unit" % level)

    # List the registers by name, and by stage where the level has stages
    rows = []
    for group, members in sorted(split.groupby("group"), key=lambda item: -item[1].total_w.sum()):
        rows.append([group, stage_span(members.stage) if config["stage"] else members.unit.iloc[0], len(members),
                     mw(members.total_w.sum()), mw(members.clock_w.sum()), mw(members.data_w.sum()),
                     mw(members.leak_w.sum())])
    texts["registers.txt"] = table_text(
        ["register", "stage" if config["stage"] else "unit", "bits", "mW", "clock mW", "data mW", "leakage mW"],
        rows, "%s: registers by name" % level)
    if config["stage"]:
        rows = []
        for stage in STAGE_ORDER:
            members = split[split.stage == stage]
            if len(members):
                rows.append([stage, len(members), mw(members.total_w.sum()), mw(members.clock_w.sum()),
                             mw(members.data_w.sum()), mw(members.leak_w.sum())])
        rows.append(["all", len(split), mw(split.total_w.sum()), mw(split.clock_w.sum()), mw(split.data_w.sum()),
                     mw(split.leak_w.sum())])
        texts["stages.txt"] = table_text(["stage", "registers", "mW", "clock mW", "data mW", "leakage mW"], rows,
                                         "%s: registers by stage" % level)
        unstaged = split[split.stage == "no stage"]
        if len(unstaged):
            step(level, "%d registers match no stage rule, such as %s" % (len(unstaged), unstaged.instance.iloc[0]))
    else:
        rows = []
        units = sorted(split.groupby("unit"), key=lambda item: -item[1].total_w.sum())
        for unit, members in units:
            rows.append([unit, len(members), mw(members.total_w.sum()), mw(members.clock_w.sum()),
                         mw(members.data_w.sum()), mw(members.leak_w.sum())])
        rows.append(["all", len(split), mw(split.total_w.sum()), mw(split.clock_w.sum()), mw(split.data_w.sum()),
                     mw(split.leak_w.sum())])
        texts["register_units.txt"] = table_text(["unit", "registers", "mW", "clock mW", "data mW", "leakage mW"],
                                                 rows, "%s: registers by unit" % level)

    # Sort the buffers by step, and by the nets that they drive
    buffer_power = table.loc[table.buffer & ~table.macro, ["instance", "cell", "total_w"]].copy()
    buffer_power["step"] = [step_prefix(name) or "no step in the name" for name in buffer_power.instance]
    named = table[~table.physical].copy()
    named["step"] = [step_prefix(name) for name in named.instance]
    named = named[named.step.notna()]
    step_text = dict(STEPS)
    rows = []
    for prefix, _ in STEPS:
        members = named[named.step == prefix]
        if len(members):
            rows.append([prefix + "*", step_text[prefix], len(members), int(members.buffer.sum()),
                         mw(members.total_w.sum()), share(members.total_w.sum(), own_total)])
    unnamed = buffer_power[buffer_power.step == "no step in the name"]
    rows.append(["other buffers", "no step in the name", len(unnamed), len(unnamed), mw(unnamed.total_w.sum()),
                 share(unnamed.total_w.sum(), own_total)])
    counted = named.total_w.sum() + unnamed.total_w.sum()
    rows.append(["all", "", len(named) + len(unnamed), int(named.buffer.sum()) + len(unnamed), mw(counted),
                 share(counted, own_total)])
    texts["buffer_steps.txt"] = table_text(["name", "step", "cells", "buffers", "mW", "% of level"], rows,
                                           "%s: repair and clock tree cells by the step in their name" % level)

    if config["classes"]:
        classes, other_detail, sources = classify_buffers(netlist, cells, buffer_cells, config["classes"], level)
        buffer_power["class"] = buffer_power.instance.map(classes)
        buffer_power["source"] = buffer_power.instance.map(sources)
        if buffer_power["class"].isna().any():
            problems.add("%d buffers were not reached from a driver" % int(buffer_power["class"].isna().sum()))
            problems.stop_if_any()
        rows = []
        for label in CLASS_ORDER:
            members = buffer_power[buffer_power["class"] == label]
            rows.append([label, len(members), mw(members.total_w.sum()), share(members.total_w.sum(), own_total)])
        rows.append(["all buffers", len(buffer_power), mw(buffer_power.total_w.sum()),
                     share(buffer_power.total_w.sum(), own_total)])
        text = table_text(["nets", "buffers", "mW", "% of level"], rows, "%s: buffers by the nets they drive" % level)

        # Give a column to each step that shows in the tables' last digit
        steps_seen = [prefix for prefix, _ in STEPS if prefix in set(buffer_power.step)]
        steps_seen += sorted(set(buffer_power.step) - set(steps_seen))
        steps_seen = [prefix for prefix in steps_seen
                      if buffer_power.loc[buffer_power.step == prefix, "total_w"].sum() >= 0.5e-6]
        rows = []
        for label in CLASS_ORDER:
            members = buffer_power[buffer_power["class"] == label]
            rows.append([label] + [mw(members.loc[members.step == prefix, "total_w"].sum()) for prefix in steps_seen])
        text += "\n" + table_text(["nets, mW"] + steps_seen, rows, "%s: buffers by nets and step" % level)
        rows = []
        others = buffer_power[buffer_power["class"] == "other"]
        steps_seen = [prefix for prefix in steps_seen if others.loc[others.step == prefix, "total_w"].sum() >= 0.5e-6]
        for label, members in sorted(others.groupby(others.instance.map(other_detail)),
                                     key=lambda item: -item[1].total_w.sum())[:15]:
            rows.append([label, len(members), mw(members.total_w.sum())]
                        + [mw(members.loc[members.step == prefix, "total_w"].sum()) for prefix in steps_seen])
        text += "\n" + table_text(["driver -> loads", "buffers", "mW"] + steps_seen, rows,
                                  "%s: other nets, the largest groups by driver and loads" % level)
        texts["buffer_nets.txt"] = text

    # Name the five largest causes from a partition of the level's own power
    causes = []
    for unit, members in split.groupby("unit"):
        causes.append(("%s registers, clock" % unit, members.clock_w.sum()))
        causes.append(("%s registers, data" % unit, members.data_w.sum()))
    causes.append(("registers, leakage", split.leak_w.sum()))
    rest = table[~table.physical & ~table.macro & ~table.register]
    if config["classes"]:
        for label, members in buffer_power.groupby("class"):
            if label != "other":
                causes.append(("buffers on %s nets" % label, members.total_w.sum()))
        for source, members in buffer_power[buffer_power["class"] == "other"].groupby("source"):
            causes.append(("buffers on other nets from %s" % source, members.total_w.sum()))
        rest = rest[~rest.buffer]
    for group, members in rest.groupby("group"):
        label = group if group.endswith("*") or " " in group else "%s logic" % group
        causes.append((label, members.total_w.sum()))
    covered = sum(power for _, power in causes)
    if abs(covered - own_total) > 1e-6 * own_total:
        problems.add("the causes sum to %.4f mW, not %.4f mW" % (covered * MILLI, own_total * MILLI))
        problems.stop_if_any()
    causes.sort(key=lambda item: -item[1])
    rows = [[number + 1, label, mw(power), share(power, own_total)] for number, (label, power) in enumerate(causes[:5])]
    texts["summary.txt"] = texts["totals.txt"] + "\n" + table_text(
        ["rank", "cause", "mW", "% of level"], rows, "%s: five largest causes" % level)

    for name, text in texts.items():
        write(options.out_dir, name, text, level)
    print(texts["summary.txt"])
    step(level, "done in %.0f s" % (time.time() - started))
    print("PASS: power_breakdown: %s, %.3f mW in %d instances" % (level, own_total * MILLI, len(table)))
    return 0


def classify_buffers(netlist, cells, buffer_cells, rules, level):
    instances = netlist["instances"]
    drivers = netlist["drivers"]
    loads = netlist["loads"]
    input_of = {}
    output_of = {}
    for instance, pin, net in netlist["pins"]:
        if net is None or instances[instance] not in buffer_cells:
            continue
        direction = cells[instances[instance]]["pins"][pin]
        if direction == "input":
            input_of[instance] = net
        else:
            output_of[instance] = net

    # Follow each buffer back to the first driver that is not a buffer
    root_of = {}
    for buffer in input_of:
        chain = []
        current = buffer
        while current not in root_of:
            chain.append(current)
            driver = drivers.get(input_of[current])
            if driver is None:
                root_of[current] = ("undriven", input_of[current])
                break
            if driver[0] != "port" and instances[driver[0]] in buffer_cells:
                current = driver[0]
                if current in chain:
                    raise SystemExit("FAIL: power_breakdown: a loop of buffers through %s" % current)
                continue
            root_of[current] = driver
        for member in chain:
            root_of[member] = root_of[current]
    trees = {}
    for buffer, root in root_of.items():
        trees.setdefault(root, []).append(buffer)
    step(level, "%d buffers in %d trees" % (len(root_of), len(trees)))

    # Describe an end of a tree
    def end_unit(end):
        instance, pin = end
        if instance == "port":
            return "port " + INDEX.sub("", pin)
        if instance == "undriven":
            return "undriven"
        cell = instances[instance]
        if not cell.endswith(("_L", "_R", "_SL")):
            return "tile " + INDEX.sub("", pin)
        if instance.startswith("u_") and "." in instance:
            return instance.split(".")[0]
        if re.match(r"^_\d+_$", instance):
            return "logic"
        return re.sub(r"_?\d+$", "", instance) or instance

    def is_clock_pin(end):
        instance, pin = end
        if instance in ("port", "undriven"):
            return False
        return INDEX.sub("", pin) in cells[instances[instance]]["clocks"]

    def is_scan(end):
        instance, pin = end
        if instance == "port":
            return INDEX.sub("", pin) in rules["scan_ports"]
        if instance == "undriven":
            return False
        return INDEX.sub("", pin) in rules["scan_pins"]

    def touches(end, unit, ports):
        instance, pin = end
        if instance == "port":
            return INDEX.sub("", pin).startswith(ports)
        return instance.startswith(unit + ".")

    def tile_pin(end, name):
        instance, pin = end
        if instance in ("port", "undriven"):
            return False
        return not instances[instance].endswith(("_L", "_R", "_SL")) and INDEX.sub("", pin) == name

    classes = {}
    detail = {}
    sources = {}
    for root, members in trees.items():
        leaves = []
        for buffer in members:
            for end in loads.get(output_of.get(buffer), []):
                if end[0] == "port" or instances[end[0]] not in buffer_cells:
                    leaves.append(end)
        ends = leaves + [root]
        if any(is_clock_pin(end) for end in leaves) or (
                root[0] not in ("port", "undriven") and cells[instances[root[0]]]["clock_gate"]):
            label = "clock tree"
        elif any(tile_pin(end, rules["a_pin"]) for end in leaves):
            label = "A broadcast"
        elif any(tile_pin(end, rules["b_pin"]) for end in leaves):
            label = "B broadcast"
        elif tile_pin(root, rules["result_pin"]):
            label = "result drain"
        elif any(touches(end, rules["l2_unit"], rules["l2_ports"]) for end in ends):
            label = "L2 pass-through"
        elif any(touches(end, rules["register_unit"], rules["register_ports"]) for end in ends):
            label = "register block"
        elif (is_scan(root) or tile_pin(root, rules["scan_source"])
              or (leaves and all(is_scan(end) for end in leaves))):
            label = "scan"
        else:
            label = "other"
        sinks = sorted({end_unit(end) for end in leaves})
        text = "%s -> %s" % (end_unit(root), ", ".join(sinks[:3]) + (", ..." if len(sinks) > 3 else ""))
        for buffer in members:
            classes[buffer] = label
            detail[buffer] = text
            sources[buffer] = end_unit(root)
    return classes, detail, sources


if __name__ == "__main__":
    sys.exit(main())
