#!/usr/bin/env python3
# Netlist output port removal

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py TOP NETLIST OUTPUT PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_ports: module %s not found in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports: %s has no port %s" % (top, ", ".join(sorted(missing))))
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # Declare the dropped outputs as wires
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: no output declaration of %s" % port)

    text = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]
    with open(target, "w") as out:
        out.write(text)
    print("drop_ports: %s without %s" % (target, ", ".join(sorted(ports))))


if __name__ == "__main__":
    main()
