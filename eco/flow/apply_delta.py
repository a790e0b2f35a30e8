#!/usr/bin/env python3
"""Synthesis netlist of release 1.1: the 1.0 synthesis netlist with the delta.

Applies the edit list of eco/flow/delta_edits.py to the 1.0 synthesis
netlist, as eco/flow/insert.tcl applies it to the routed database, without
the layout's tap and port buffers, scan or clock tree. Sign-off proves the
ECO's layout against this netlist, and the ECO's equivalence run proves this
netlist against the patched RTL.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^  ([A-Za-z0-9_]+) +(\\\S+|[A-Za-z_][\w$]*) +\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="1.0 synthesis netlist")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.start).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\").strip()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        instances[name] = (match, pins)
    if not instances:
        sys.exit("FAIL no instances read from the start netlist")
    registers = {}
    for name in instances:
        if "$" in name:
            registers[name.split("$")[0]] = name

    def register(base):
        if base not in registers:
            sys.exit(f"FAIL no register {base} in the start netlist")
        return registers[base]

    def input_pin(target):
        if "/" in target:
            name, pin = target.split("/")
            if name not in instances:
                sys.exit(f"FAIL no cell {name} in the start netlist")
            return name, pin
        return register(target), "D"

    def clock_net(region):
        for name, (_, pins) in instances.items():
            if region == "free" and name.startswith("u_swap.u_port.credit_return$"):
                return pins["CLK"]
            if region == "swap" and name.startswith("u_swap.") and "$" in name \
                    and not name.startswith("u_swap.u_port.credit_return$") and "CLK" in pins:
                return pins["CLK"]
            if region == "config" and name.startswith("u_config.") and "$" in name and "CLK" in pins:
                return pins["CLK"]
        sys.exit(f"FAIL no clock net for region {region}")

    edits = [line.split() for line in open(args.edits) if line.strip()]
    d_nets = {}
    for edit in edits:
        if edit[0] == "pin" and edit[3].startswith("d:"):
            name, pin = input_pin(edit[3][2:])
            d_nets[edit[3]] = instances[name][1][pin]

    def resolve(ref):
        if ref in d_nets:
            return d_nets[ref]
        kind, _, target = ref.partition(":")
        if kind == "qn":
            return instances[register(target)][1]["QN"]
        if kind == "port":
            return target
        if kind == "clock":
            return clock_net(target)
        return ref

    wires = []
    cells = []
    current = None
    moved = {}
    for edit in edits:
        if edit[0] == "net":
            wires.append(edit[1])
        elif edit[0] == "cell":
            current = [edit[2], edit[1], []]
            cells.append(current)
        elif edit[0] == "pin":
            cell = next(c for c in reversed(cells) if c[1] == edit[1])
            cell[2].append((edit[2], resolve(edit[3])))
        elif edit[0] == "dpin":
            moved[input_pin(edit[1])] = edit[2]
        else:
            sys.exit(f"FAIL unknown edit {' '.join(edit)}")

    # Moved input pins, one instance at a time, from the end of the text
    by_instance = {}
    for (name, pin), net in moved.items():
        by_instance.setdefault(name, []).append((pin, net))
    for name in sorted(by_instance, key=lambda n: instances[n][0].start(), reverse=True):
        match = instances[name][0]
        block = match.group(0)
        for pin, net in by_instance[name]:
            block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", block)
            if count != 1:
                sys.exit(f"FAIL pin {pin} of {name} found {count} times")
        text = text[:match.start()] + block + text[match.end():]

    added = []
    for master, name, pins in cells:
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
        added.append(f"  {master} {escaped(name)} (\n{connections}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    first = INSTANCE.search(text).start()
    text = text[:first] + "".join(f"  wire {wire};\n" for wire in wires) + text[first:]
    open(args.output, "w").write(text)
    print(f"apply delta: {len(cells)} cells and {len(wires)} nets added, {len(moved)} input pins moved")


if __name__ == "__main__":
    main()
