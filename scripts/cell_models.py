#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


# Groups of one kind at the top of a body
def groups(body, kind):
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        end = block_end(body, match.end() - 1)
        yield [name.strip().strip('"') for name in match.group(1).split(",")], body[match.end():end]
        position = end + 1


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";\n]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


# Text of a group without its nested groups
def own_part(body):
    parts = []
    position = 0
    for match in re.finditer(r"\{", body):
        if match.start() < position:
            continue
        parts.append(body[position:match.start()])
        position = block_end(body, match.start()) + 1
    parts.append(body[position:])
    return "".join(parts)


# Liberty boolean expressions to SystemVerilog
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read %r" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def convert(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "~(%s)" % primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError("no closing parenthesis in %r" % text)
            result = "(%s)" % inner
        elif token in ("0", "1"):
            result = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError("unexpected %r in %r" % (token, text))
        while peek() == "'":
            take()
            result = "~(%s)" % result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = "%s ^ %s" % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "%s & %s" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = "%s | %s" % (result, conjunction())
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError("trailing text in %r" % text)
    return expression


def model(name, body):
    own = own_part(body)
    pins = {}
    for names, pin_body in groups(body, "pin"):
        pin_own = own_part(pin_body)
        for pin in names:
            pins[pin] = {
                "direction": attribute(pin_own, "direction"),
                "function": attribute(pin_own, "function"),
                "state_function": attribute(pin_own, "state_function"),
                "enable": attribute(pin_own, "clock_gate_enable_pin"),
                "test": attribute(pin_own, "clock_gate_test_pin"),
                "clock": attribute(pin_own, "clock_gate_clock_pin"),
            }
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(inputs + outputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    # Clock gate: a latch open while the clock is low
    gating = attribute(own, "clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError("clock gate style %s" % gating)
        clock = next(pin for pin, data in pins.items() if data["clock"] == "true")
        enables = [pin for pin, data in pins.items() if data["enable"] == "true" or data["test"] == "true"]
        output = next(pin for pin, data in pins.items() if data["direction"] == "output")
        lines.append("  reg enable_latched;")
        lines.append("  always_latch if (!%s) enable_latched = %s;" % (clock, " | ".join(enables)))
        lines.append("  assign %s = %s & enable_latched;" % (output, clock))
        lines.append("endmodule")
        return lines

    # Flip-flops and latches
    for names, ff_body in groups(body, "ff"):
        state, inverse = names
        clocked_on = attribute(ff_body, "clocked_on")
        edge = "posedge"
        if clocked_on.startswith("!"):
            edge, clocked_on = "negedge", clocked_on[1:]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        if clear or preset:
            lines.append("  wire clear_now = %s;" % (convert(clear) if clear else "1'b0"))
            lines.append("  wire preset_now = %s;" % (convert(preset) if preset else "1'b0"))
            lines.append("  always @(%s %s or posedge clear_now or posedge preset_now)" % (edge, clocked_on))
            lines.append("    if (clear_now) %s <= 1'b0;" % state)
            lines.append("    else if (preset_now) %s <= 1'b1;" % state)
            lines.append("    else %s <= %s;" % (state, convert(attribute(ff_body, "next_state"))))
        else:
            lines.append("  always @(%s %s) %s <= %s;" % (edge, clocked_on, state,
                                                        convert(attribute(ff_body, "next_state"))))
    for names, latch_body in groups(body, "latch"):
        state, inverse = names
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always_latch if (%s) %s = %s;" % (convert(attribute(latch_body, "enable")), state,
                                                         convert(attribute(latch_body, "data_in"))))

    # Outputs
    for pin in outputs:
        function = pins[pin]["function"] or pins[pin]["state_function"]
        if function is None:
            raise ValueError("output %s has no function" % pin)
        lines.append("  assign %s = %s;" % (pin, convert(function)))
    lines.append("endmodule")
    return lines


def used_cells(netlists):
    cells = set()
    declared = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    for path in netlists:
        text = read_text(path)
        declared.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M))
        cells.update(match.group(1) for match in instance.finditer(text))
    return cells - declared - {"module", "input", "output", "wire", "assign", "inout", "reg"}


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells a netlist uses")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, .lib or .lib.gz")
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose cells are modelled")
    parser.add_argument("--blackbox", action="append", default=[], help="module given by another file")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    wanted = used_cells(options.netlist) - set(options.blackbox)
    print("cell_models: %d cell types in %s" % (len(wanted), " ".join(options.netlist)))
    found = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for path in options.lib:
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = text[match.end():block_end(text, match.end() - 1)]

    missing = []
    lines = ["// Cell models written by scripts/cell_models.py from " + " ".join(options.lib), ""]
    for name in sorted(wanted):
        if name in found:
            try:
                lines += model(name, found[name])
            except (ValueError, StopIteration, TypeError, AttributeError) as error:
                print("cell_models: ERROR: %s: %s" % (name, error))
                missing.append(name)
                continue
        elif PHYSICAL_ONLY.match(name):
            lines += ["module %s;" % name, "endmodule"]
        else:
            missing.append(name)
            continue
        lines.append("")
    if missing:
        print("cell_models: ERROR: no model for %s" % " ".join(sorted(missing)))
        return 1
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print("cell_models: %d models in %s" % (len(wanted), options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
