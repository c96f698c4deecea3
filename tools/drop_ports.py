#!/usr/bin/env python3
"""Print a structural netlist with some output ports of its top turned into plain wires."""

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {top}")
    return text[: header.start(1)] + kept + text[header.end(1) : body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST TOP PORT...")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    sys.stdout.write(drop_ports(text, sys.argv[2], sys.argv[3:]))


if __name__ == "__main__":
    main()
