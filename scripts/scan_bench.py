#!/usr/bin/env python3
# Scan shift testbench writer

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)


def fail(text):
    print("scan_bench: ERROR: " + text)
    sys.exit(1)


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        fail("no module %s in %s" % (top, path))
    ports = []
    for direction, msb, lsb, name in PORT.findall(match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail("module %s in %s has no ports" % (top, path))
    return ports


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["chain", "scan_in", "scan_out", "clock", "length", "polarity"]:
            fail("%s does not start with the chain table header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s line %d: %d fields, not %d" % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    return rows


def read_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip())
            elif line.strip():
                fail("%s line %d is not read: %s" % (path, number, line.rstrip()))
    return chains


def bit_index(port):
    match = re.match(r"^[A-Za-z_][A-Za-z0-9_]*\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


# Database name as an escaped Verilog identifier
def verilog_name(name):
    plain = name.replace("\\", "")
    return "\\%s " % plain


def level_chains(table, order, scan_in, scan_out):
    chains = {}
    for row in table:
        if row["polarity"] == "tile":
            continue
        chain = int(row["chain"])
        if row["polarity"] not in ("same", "inverted"):
            fail("chain %d has polarity %s" % (chain, row["polarity"]))
        flops = order.get(chain)
        if flops is None:
            fail("chain %d is in the table but not in the order file" % chain)
        if len(flops) != int(row["length"]):
            fail("chain %d: the table gives %s flops, the order file %d" % (chain, row["length"], len(flops)))
        chains[chain] = {
            "in": bit_index(row["scan_in"]), "out": bit_index(row["scan_out"]), "clock": row["clock"],
            "length": len(flops), "inverted": row["polarity"] == "inverted",
            "flops": [verilog_name(flop) for flop in flops],
        }
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a placed or routed level")
    parser.add_argument("--netlist", required=True, help="netlist whose module --top is the device under test")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--order", required=True, help="the level's scan_order.txt")
    parser.add_argument("--tile-table", help="chain table of the hardened block, for chains that pass through it")
    parser.add_argument("--tile-order")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=100, help="shifts beyond the longest chain")
    parser.add_argument("--unloads", type=int, default=16, help="last shifts after which every flop is compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.top)
    widths = {name: width for direction, name, width in ports}
    for name in (options.scan_in, options.scan_out, options.scan_enable):
        if name not in widths:
            fail("%s has no port %s" % (options.top, name))
    chain_count = widths[options.scan_in]
    if widths[options.scan_out] != chain_count:
        fail("%s is %d bits wide and %s %d" % (options.scan_in, chain_count, options.scan_out,
                                               widths[options.scan_out]))

    table = read_table(options.table)
    chains = level_chains(table, read_order(options.order), options.scan_in, options.scan_out)

    # Chains through hardened blocks take the block's own table
    passing = [row for row in table if row["polarity"] == "tile"]
    if passing:
        if not (options.tile_table and options.tile_order):
            fail("%d chains pass through blocks, and no block table was given" % len(passing))
        tile_table = read_table(options.tile_table)
        tile_chains = level_chains(tile_table, read_order(options.tile_order), options.scan_in, options.scan_out)
        by_instance = {}
        for row in passing:
            by_instance.setdefault(row["first"], []).append(row)
        for instance, rows in by_instance.items():
            rows.sort(key=lambda row: int(row["chain"]))
            if len(rows) != len(tile_chains):
                fail("%s carries %d chains, its table %d" % (instance, len(rows), len(tile_chains)))
            for index, row in enumerate(rows):
                inner = tile_chains[index]
                chains[int(row["chain"])] = {
                    "in": bit_index(row["scan_in"]), "out": bit_index(row["scan_out"]), "clock": row["clock"],
                    "length": inner["length"], "inverted": inner["inverted"],
                    "flops": ["%s.%s" % (instance, flop) for flop in inner["flops"]],
                }

    # Every chain port needs a chain
    missing = sorted(set(range(chain_count)) - set(chains))
    if missing:
        fail("no chain in the table for %s bits %s" % (options.scan_in, missing))
    for chain, data in chains.items():
        if data["in"] != chain or data["out"] != chain:
            fail("chain %d runs from %s[%d] to %s[%d]" % (chain, options.scan_in, data["in"], options.scan_out,
                                                         data["out"]))

    clocks = sorted({data["clock"] for data in chains.values()})
    for clock in clocks:
        if clock not in widths:
            fail("clock %s of the table is no port of %s" % (clock, options.top))
    longest = max(data["length"] for data in chains.values())
    shifts = longest + options.extra
    if options.unloads > options.extra:
        fail("--unloads %d is larger than --extra %d" % (options.unloads, options.extra))
    held = {options.scan_in, options.scan_enable} | set(clocks)
    random_inputs = [(name, width) for direction, name, width in ports if direction == "input" and name not in held]

    # Write the testbench
    lines = ["// Scan shift testbench written by scripts/scan_bench.py for %s" % options.top,
             "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  localparam int CHAINS = %d;" % chain_count)
    lines.append("  localparam int LONGEST = %d;" % longest)
    lines.append("  localparam int SHIFTS = %d;" % shifts)
    lines.append("  localparam int UNLOADS = %d;" % options.unloads)
    lines.append("  localparam int FLOPS = %d;" % sum(data["length"] for data in chains.values()))
    lines.append("")
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        lines.append("  %s %s%s;" % (kind, vector, name))
    lines.append("")
    lines.append("  %s dut (" % options.top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for direction, name, width in ports))
    lines.append("  );")
    lines.append("")

    lines.append("  // Chain table")
    lines.append("  int length [CHAINS] = '{%s};" % ", ".join(str(chains[c]["length"]) for c in range(chain_count)))
    lines.append("  bit inverted [CHAINS] = '{%s};" % ", ".join(str(int(chains[c]["inverted"]))
                                                            for c in range(chain_count)))
    lines.append("  string clock_of [CHAINS] = '{%s};" % ", ".join('"%s"' % chains[c]["clock"]
                                                                for c in range(chain_count)))
    lines.append("")

    lines.append("  // Flop outputs in chain order")
    lines.append("  logic state [CHAINS][LONGEST];")
    lines.append("  string flop_name [CHAINS][LONGEST];")
    for chain in range(chain_count):
        for position, flop in enumerate(chains[chain]["flops"]):
            lines.append("  assign state[%d][%d] = dut.%s.QN;" % (chain, position, flop))
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chain_count):
        for position, flop in enumerate(chains[chain]["flops"]):
            lines.append('    flop_name[%d][%d] = "%s";' % (chain, position, flop.replace("\\", "").strip()))
    lines.append("  end")
    lines.append("")

    lines.append("  bit history [CHAINS][SHIFTS];")
    lines.append("  int unsigned generator [CHAINS];")
    lines.append("  int errors = 0;")
    lines.append("  int compared = 0;")
    lines.append("  int finished = 0;")
    lines.append("")
    lines.append("  // Draw the next bit of a chain")
    lines.append("  function automatic bit draw(int chain);")
    lines.append("    int unsigned value = generator[chain];")
    lines.append("    value ^= value << 13;")
    lines.append("    value ^= value >> 17;")
    lines.append("    value ^= value << 5;")
    lines.append("    generator[chain] = value;")
    lines.append("    return value[0];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic void report(string text);")
    lines.append("    errors++;")
    lines.append("    if (errors <= 20) $display(\"FAIL %s\", text);")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // Compare every flop with its place in the order file")
    lines.append("  function automatic void check_flops(string clock, int cycle);")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (clock_of[chain] != clock) continue;")
    lines.append("      for (int position = 0; position < length[chain]; position++) begin")
    lines.append("        compared++;")
    lines.append("        if (state[chain][position] !== (history[chain][cycle - 1 - position] ^ (position % 2 == 0)))")
    lines.append("          report($sformatf(\"chain %0d: flop %0d of the order file holds %b after shift %0d, not bit "
                 "%0d of the pattern (%s)\", chain, position, state[chain][position], cycle, cycle - 1 - position, "
                 "flop_name[chain][position]));")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // Change the functional inputs, which shifting must ignore")
    lines.append("  task automatic scramble();")
    for name, width in random_inputs:
        words = (width + 31) // 32
        value = "{%s}" % ", ".join(["$urandom()"] * words) if words > 1 else "$urandom()"
        lines.append("    %s = %d'(%s);" % (name, width, value))
    lines.append("  endtask")
    lines.append("")

    half = options.period / 2
    for index, clock in enumerate(clocks):
        # Offset each further clock by a quarter period, so that no two domains share an edge
        offset = options.period / 4 * index
        lines.append("  // Shift the chains of %s" % clock)
        lines.append("  initial begin : shift_%s" % clock)
        lines.append("    %s = 1'b0;" % clock)
        lines.append("    #%.3f;" % (offset + half))
        lines.append("    forever begin")
        lines.append("      %s = 1'b1;" % clock)
        lines.append("      #%.3f;" % half)
        lines.append("      %s = 1'b0;" % clock)
        lines.append("      #%.3f;" % half)
        lines.append("    end")
        lines.append("  end")
        lines.append("")
        lines.append("  initial begin : check_%s" % clock)
        lines.append("    #0.001;")
        lines.append("    for (int cycle = 1; cycle <= SHIFTS; cycle++) begin")
        lines.append("      @(negedge %s);" % clock)
        lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
        lines.append("        if (clock_of[chain] != \"%s\") continue;" % clock)
        lines.append("        if (cycle >= length[chain]) begin")
        lines.append("          compared++;")
        lines.append("          if (%s[chain] !== (history[chain][cycle - length[chain]] ^ inverted[chain]))"
                     % options.scan_out)
        lines.append('            report($sformatf("chain %0d: ' + options.scan_out + '[%0d] is %b after shift %0d, '
                     'not bit %0d of the pattern%s", chain, chain, ' + options.scan_out + '[chain], cycle, '
                     'cycle - length[chain], inverted[chain] ? " inverted" : ""));')
        lines.append("        end")
        lines.append("        if (cycle < SHIFTS) begin")
        lines.append("          history[chain][cycle] = draw(chain);")
        lines.append("          %s[chain] = history[chain][cycle];" % options.scan_in)
        lines.append("        end")
        lines.append("      end")
        if index == 0:
            lines.append("      scramble();")
        lines.append("      if (cycle > SHIFTS - UNLOADS) check_flops(\"%s\", cycle);" % clock)
        lines.append("    end")
        lines.append("")
        lines.append("    $display(\"scan_shift: %s: %%0d shifts done\", SHIFTS);" % clock)
        lines.append("    finished++;")
        lines.append("  end")
        lines.append("")

    lines.append("  // Start shifting")
    lines.append("  initial begin")
    lines.append("    %s = 1'b1;" % options.scan_enable)
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      generator[chain] = 32'h9E37_79B9 * (chain + 1) + %d;" % options.seed)
    lines.append("      history[chain][0] = draw(chain);")
    lines.append("      %s[chain] = history[chain][0];" % options.scan_in)
    lines.append("    end")
    lines.append("    scramble();")
    lines.append("    $display(\"scan_shift: %d chains, %d flops, longest %d, %d shifts at %.1f ns on %s\");"
                 % (chain_count, sum(data["length"] for data in chains.values()), longest, shifts, options.period,
                    " ".join(clocks)))
    lines.append("    wait (finished == %d);" % len(clocks))
    lines.append("    if (errors > 20) $display(\"FAIL and %0d more\", errors - 20);")
    lines.append("    if (errors == 0) $display(\"scan_shift: PASS, %0d values compared\", compared);")
    lines.append("    else $error(\"scan_shift: %0d of %0d values wrong\", errors, compared);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    lines.append("  // Stop a run that hangs")
    lines.append("  initial begin")
    lines.append("    #%.1f;" % ((shifts + 10) * options.period * 2))
    lines.append("    $error(\"scan_shift: time-out\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("scan_bench: %d chains, %d flops, clocks %s, %d shifts, in %s"
          % (chain_count, sum(data["length"] for data in chains.values()), " ".join(clocks), shifts, options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
