#!/usr/bin/env python3
"""Copy a flat gate netlist with some top-level ports turned into wires.

The equivalence check compares the placed netlist with the RTL in functional
mode. The scan outputs, which the RTL ties low, are taken off both sides.

usage: drop_ports.py NETLIST TOP OUTPUT PORT...
"""
import re
import sys


def main():
    netlist, top, output, *ports = sys.argv[1:]
    text = open(netlist).read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not found: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")

    open(output, "w").write(text)


if __name__ == "__main__":
    main()
