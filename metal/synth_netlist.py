#!/usr/bin/env python3
"""Synthesis netlist of release 2.2: the grade's synthesis netlist with the
clamp of the used-spare file added as new cells of the same names.

The cells take the masters that their islands give them, their tied inputs
become constants, and the register pins of the 'sink' lines move onto the
clamp. Every net that the file names must already be in the netlist or
start with eco_clamp_.
"""
import argparse
import re
import sys

MASTERS = {"inv": "INVx2_ASAP7_75t_R", "nand": "NAND2x1_ASAP7_75t_R", "nor": "NOR2x1_ASAP7_75t_R",
           "and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R",
           "ao22": "AO22x1_ASAP7_75t_R"}
OUTPUTS = ("Y",)


class NetlistError(Exception):
    pass


def read_used(path):
    spares, sinks = [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "spare" and len(words) >= 5:
                match = re.match(r"spare_[a-z]+_\d+_([a-z0-9]+)_\d+$", words[1])
                if not match or match.group(1) not in MASTERS:
                    raise NetlistError(f"{where}: {words[1]} is no spare gate")
                pins = []
                for word in words[3:]:
                    pin, _, net = word.partition("=")
                    if not pin or not net:
                        raise NetlistError(f"{where}: cannot read '{word}'")
                    pins.append((pin, net))
                spares.append((words[1], MASTERS[match.group(1)], pins))
            elif words[0] == "sink" and len(words) == 5:
                sinks.append(tuple(words[1:]))
            else:
                raise NetlistError(f"{where}: cannot read '{line.strip()}'")
    if not spares or not sinks:
        raise NetlistError(f"{path}: no spare or no sink")
    return spares, sinks


def escaped(name):
    """Verilog form of a name: escaped where it holds more than word characters."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def value_of(net):
    """A tie of an island becomes a constant."""
    if re.fullmatch(r"spare_\w+_low", net):
        return "1'b0"
    if re.fullmatch(r"spare_\w+_high", net):
        return "1'b1"
    return escaped(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesis netlist of the grade")
    parser.add_argument("--used", required=True, help="used-spare file")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        spares, sinks = read_used(arguments.used)
        text = open(arguments.start).read()
        declared = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
        declared = {name.lstrip("\\") for name in declared}
        new_nets = set()
        for name, master, pins in spares:
            if re.search(rf"^\s*\w+\s+{re.escape(escaped(name))}\s*\(", text, re.M):
                raise NetlistError(f"{name} is already in {arguments.start}")
            for pin, net in pins:
                if net.startswith("eco_clamp_"):
                    new_nets.add(net)
                elif not re.fullmatch(r"spare_\w+_(low|high)", net) and net not in declared:
                    raise NetlistError(f"net {net} of {name}/{pin} is not in {arguments.start}")

        # Register pins onto the clamp
        for instance, pin, new, old in sinks:
            pattern = re.compile(rf"(\n\s*\w+\s+{re.escape(escaped(instance))}\s*\((?:[^;]*?))"
                                 rf"\.{pin}\({re.escape(escaped(old).strip())}\)")
            text, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({escaped(new)})", text)
            if count != 1:
                raise NetlistError(f"{instance}/{pin} on {old} found {count} times in {arguments.start}")
            if new not in new_nets:
                raise NetlistError(f"{instance}/{pin} moves onto {new}, which no spare drives")

        # New nets beside the first declaration, cells at the end of the module
        first = re.search(r"^\s*wire\s", text, re.M)
        if first is None:
            raise NetlistError(f"{arguments.start} declares no wire")
        declarations = "".join(f"  wire {net};\n" for net in sorted(new_nets))
        text = text[:first.start()] + "\n" + declarations + text[first.start() + 1:]
        lines = []
        for name, master, pins in spares:
            lines.append(f"  {master} {escaped(name)} (")
            lines.append(",\n".join(f"    .{pin}({value_of(net)})" for pin, net in pins))
            lines.append("  );")
        end = text.rfind("endmodule")
        if end < 0 or text.count("endmodule") != 1:
            raise NetlistError(f"{arguments.start} is not a netlist of one module")
        text = text[:end] + "  // Release 2.2: EPOCH_LENGTH clamp in the cells of the used spares\n" + \
            "\n".join(lines) + "\n" + text[end:]
    except (OSError, NetlistError) as error:
        print(f"ERROR {error}")
        return 2
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"{len(spares)} cells and {len(new_nets)} nets added, {len(sinks)} register pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
