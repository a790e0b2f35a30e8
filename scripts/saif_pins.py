#!/usr/bin/env python3
"""Net activity of a netlist simulation (SAIF) moved to the cell pins."""
import argparse
import re
import sys

from netlist_reader import NetlistError, read_netlist

TOKEN = re.compile(r'"[^"]*"|\(|\)|(?:\\.|[^\s()])+')
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$.\[\]]*$")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class SaifError(Exception):
    pass


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise SaifError("unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SaifError("unbalanced parentheses")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def records(saif, scope):
    """Duration, time scale and the net records of the scope."""
    root = saif[0]
    if root[:1] != ["SAIFILE"]:
        raise SaifError("not a SAIF file")
    fields = {item[0]: item[1:] for item in root[1:] if isinstance(item, list) and item and not isinstance(item[0], list)}
    duration = int(fields["DURATION"][0])
    timescale = " ".join(fields.get("TIMESCALE", ["1", "ps"]))
    level = root
    for part in scope:
        level = next((item for item in level if isinstance(item, list) and item[:2] == ["INSTANCE", part]), None)
        if level is None:
            raise SaifError(f"no instance {'/'.join(scope)} in the SAIF")
    nets = {}
    for item in level:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                values = {field[0]: int(field[1]) for field in entry[1:]}
                nets[unescape(entry[0])] = values
    return duration, timescale, nets


def escaped(name):
    """An instance name as the layout database spells it."""
    if not NAME.match(name):
        raise SaifError(f"the name {name} cannot be written to SAIF")
    return name.replace("[", "\\[").replace("]", "\\]")


def entry(pin, values):
    fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)
    return f"({pin} {fields})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as hre_tb/dut")
    parser.add_argument("--output", required=True)
    parser.add_argument("--label", required=True, help="name of the run in FIGURE lines")
    parser.add_argument("--window-ps", type=float, help="the time that the file must cover")
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="how far the covered time may differ from it")
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    try:
        module, ports, instances = read_netlist(arguments.netlist)
        duration, timescale, nets = records(parse(open(arguments.saif).read()), scope)
    except (OSError, KeyError, ValueError, NetlistError, SaifError) as error:
        print(f"ERROR {error}")
        return 2
    if duration <= 0:
        print("ERROR the SAIF covers no time")
        return 2
    if arguments.window_ps is not None:
        number, unit = timescale.split()
        if unit not in UNITS_PS:
            print(f"ERROR unknown time unit {unit}")
            return 2
        covered = duration * float(number) * UNITS_PS[unit]
        if abs(covered - arguments.window_ps) > arguments.tolerance_ps:
            print(f"ERROR {arguments.saif} covers {covered:.0f} ps, the window is {arguments.window_ps:.0f} ps")
            return 2

    # The timer reads SAIF activity at instance pins only, while the
    # simulator writes it for the nets of the scope, so each net's record
    # goes to every cell pin on the net. Every such net must have one.
    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {part}" for part in scope]
    lines.append("(NET")
    for port, (direction, high, low) in sorted(ports.items()):
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if bit in nets:
                lines.append(entry(bit, nets[bit]))
    lines.append(")")
    pins = 0
    for name, (master, connections) in sorted(instances.items()):
        pin_lines = []
        for pin, net in sorted(connections.items()):
            if net.startswith("constant "):
                continue
            if net not in nets:
                missing.add(net)
                continue
            pin_lines.append(entry(pin, nets[net]))
        if pin_lines:
            try:
                lines.append(f"(INSTANCE {escaped(name)}")
            except SaifError as error:
                print(f"ERROR {error}")
                return 2
            lines += ["(NET"] + pin_lines + ["))"]
            pins += len(pin_lines)
    lines += [")"] * (len(scope) + 1)
    if missing:
        print(f"ERROR {len(missing)} nets of the netlist have no activity in {arguments.saif}, such as {sorted(missing)[:3]}")
        return 2
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{pins} pins of {len(instances)} instances, {duration} time units, written to {arguments.output}")

    # Enable duty of the regional gates
    for name, (master, connections) in sorted(instances.items()):
        gate = re.fullmatch(r"u_trunk\.u_gate_(\w+)\.u_icg", name)
        if gate and "ENA" in connections and connections["ENA"] in nets:
            duty = 100.0 * nets[connections["ENA"]].get("T1", 0) / duration
            print(f"FIGURE enable_duty_{gate.group(1)}_{arguments.label}_pct {duty:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
