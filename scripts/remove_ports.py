#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()

    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, removed = re.subn(rf"\s*\b{re.escape(port)}\b\s*,|,\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                                 count=1, flags=re.M)
        if removed != 1 or declared != 1:
            sys.exit(f"remove_ports.py: {source} has no output port {port}")

    with open(copy, "w") as netlist:
        netlist.write(header + body)


if __name__ == "__main__":
    main()
