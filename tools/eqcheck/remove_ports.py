#!/usr/bin/env python3
"""Output ports of a gate netlist turned into wires"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY TOP [PORT ...]")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("remove_ports: no module %s in %s" % (top, source))
    end = text.index("endmodule", start.end())
    module = text[start.start():end]
    for port in ports:
        header_end = module.index(");")
        header = module[:header_end]
        names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
        if port not in names:
            sys.exit("remove_ports: %s is no port of %s" % (port, top))
        names.remove(port)
        header = header[:header.index("(") + 1] + ",\n    ".join(names)
        module = header + module[header_end:]
        module, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                                r"\1wire\2%s;" % port, module, flags=re.M)
        if count != 1:
            sys.exit("remove_ports: no output declaration of %s" % port)
        print("remove_ports: %s is a wire of %s now" % (port, top))
    open(copy, "w").write(text[:start.start()] + module + text[end:])


if __name__ == "__main__":
    main()
