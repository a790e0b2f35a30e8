#!/usr/bin/env python3
"""Pin map of the block by edge, from the PINS section of a DEF."""
import argparse
import re
import sys
import textwrap

from integration_common import NotesError, generated_header, rst_table

EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")

# Corner transforms of a pin shape by the pin's orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_statements(path):
    """UNITS, DIEAREA, the declared pin count and the pin statements, up to END PINS."""
    units = die = declared = None
    statements = []
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise NotesError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise NotesError(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if current:
                    raise NotesError(f"{path}:{number}: the last pin statement has no end")
                return units, die, declared, statements
            if words[0] == "-":
                if current:
                    raise NotesError(f"{path}:{number}: a pin statement starts inside another")
                current = (number, [])
            if current is None:
                raise NotesError(f"{path}:{number}: cannot read '{line.strip()}'")
            current[1].extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = None
    if declared is None:
        raise NotesError(f"{path}: no PINS section")
    raise NotesError(f"{path}: the PINS section has no end")


def parse_pin(number, words):
    """Name, net, direction, use and shapes of one pin statement."""
    pin = {"name": words[1], "line": number, "direction": None, "use": "SIGNAL", "ports": []}
    index = 2
    port = None
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
        elif word == "NET":
            pin["net"] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 1
        elif word == "LAYER" and words[index + 2] == "(" and words[index + 5] == ")" and words[index + 6] == "(":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            port["shapes"].append((words[index + 1], box))
            index += 10
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(" and words[index + 4] == ")":
            if port is None:
                raise NotesError(f"line {number}: pin {pin['name']} is placed before any shape")
            port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        else:
            raise NotesError(f"line {number}: pin {pin['name']}: cannot read '{word}'")
    if pin["direction"] not in DIRECTIONS:
        raise NotesError(f"line {number}: pin {pin['name']} has no direction")
    if not pin["ports"] or any(not port["shapes"] or port["place"] is None for port in pin["ports"]):
        raise NotesError(f"line {number}: pin {pin['name']} is not placed")
    return pin


def shapes_on_die(pin):
    """Every shape of a pin as (layer, x0, y0, x1, y1) on the die."""
    found = []
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        if orientation not in ORIENT:
            raise NotesError(f"line {pin['line']}: pin {pin['name']} has the orientation {orientation}")
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [ORIENT[orientation](*corner) for corner in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            found.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return found


def edge_of(shape, die):
    """Edge that a shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = shape
    touches = []
    if y1 >= die[3]:
        touches.append(("north", (x0 + x1) / 2 - die[0]))
    if x1 >= die[2]:
        touches.append(("east", (y0 + y1) / 2 - die[1]))
    if y0 <= die[1]:
        touches.append(("south", (x0 + x1) / 2 - die[0]))
    if x0 <= die[0]:
        touches.append(("west", (y0 + y1) / 2 - die[1]))
    return touches


def netlist_ports(path):
    """Every port bit of the netlist with its direction."""
    ports = {}
    try:
        stream = open(path)
    except OSError as error:
        raise NotesError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            match = DECLARATION.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in (item.strip() for item in names.split(",")):
                    if high is None:
                        ports[name] = direction.upper()
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports[f"{name}[{bit}]"] = direction.upper()
            elif ports and re.match(r"^\s*(wire|[A-Za-z]\w*_ASAP7|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        raise NotesError(f"{path}: no port declarations")
    return ports


def order_of(bits):
    if len(bits) < 2:
        return "-"
    if bits == sorted(bits):
        return "by bit"
    if bits == sorted(bits, reverse=True):
        return "reversed"
    return "mixed"


def label(base, bits):
    if bits[0] is None:
        return f"``{base}``"
    return f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose ports every pin must match")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", required=True, help="commit and DEF of the layout")
    arguments = parser.parse_args()

    try:
        units, die, declared, statements = pin_statements(arguments.def_file)
        if units is None or die is None:
            raise NotesError(f"{arguments.def_file}: no UNITS or DIEAREA before the PINS section")
        pins = [parse_pin(number, words) for number, words in statements]
        if len(pins) != declared:
            raise NotesError(f"{arguments.def_file}: PINS declares {declared} pins, the section holds {len(pins)}")
        ports = netlist_ports(arguments.netlist)
        header = generated_header("scripts/pin_map.py", [arguments.def_file, arguments.netlist], arguments.source)
    except NotesError as error:
        print(f"ERROR {error}")
        return 2

    # Every netlist port has exactly one pin, of the same direction
    faults = []
    by_name = {}
    for pin in pins:
        if pin["name"] in by_name:
            faults.append(f"pin {pin['name']} appears twice")
        by_name[pin["name"]] = pin
    signal_pins = {name for name, pin in by_name.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signal_pins):
        faults.append(f"port {name} of the netlist has no pin in the DEF")
    for name in sorted(signal_pins - set(ports)):
        faults.append(f"pin {name} is no port of the netlist")
    for name in sorted(signal_pins & set(ports)):
        if by_name[name]["direction"] != ports[name]:
            faults.append(f"pin {name} is {by_name[name]['direction']} in the DEF and {ports[name]} in the netlist")

    # Edge, layer and position of each signal pin
    groups = {}
    supplies = []
    for pin in pins:
        shapes = shapes_on_die(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin, shapes))
            continue
        if len(shapes) != 1:
            faults.append(f"pin {pin['name']} has {len(shapes)} shapes")
            continue
        touches = edge_of(shapes[0], die)
        if len(touches) != 1:
            faults.append(f"pin {pin['name']} touches {len(touches)} die edges")
            continue
        edge, position = touches[0]
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (edge, base, pin["direction"], shapes[0][0])
        groups.setdefault(key, []).append((position / units, bit))
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # One row a bus or single pin, by edge and position
    rows = []
    edge_rows = []
    for edge in EDGES:
        members = [(key, sorted(items)) for key, items in groups.items() if key[0] == edge]
        if not members:
            edge_rows.append([edge, "-", "0", "-", "-"])
            continue
        members.sort(key=lambda member: (member[1][0][0], member[0][1]))
        for (_, base, direction, layer), items in members:
            positions = [position for position, _ in items]
            bits = [bit for _, bit in items]
            span = f"{positions[0]:.3f}" if len(items) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
            rows.append([edge, label(base, sorted(bits) if bits[0] is not None else bits), DIRECTIONS[direction],
                         layer, str(len(items)), span, order_of(bits)])
        positions = sorted(position for _, items in members for position, _ in items)
        layers = sorted({key[3] for key, _ in members})
        pitch = min(b - a for a, b in zip(positions, positions[1:])) if len(positions) > 1 else None
        edge_rows.append([edge, " ".join(layers), str(len(positions)), f"{positions[0]:.3f} to {positions[-1]:.3f}",
                          "-" if pitch is None else f"{pitch:.3f}"])

    # Supply pins are straps over the outline, described with the power feed
    supply_names = ", ".join(f"``{pin['name']}``" for pin, _ in supplies)
    supply_layers = " and ".join(sorted({shape[0] for _, shapes in supplies for shape in shapes}))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = header + textwrap.wrap(
        f"The pin map below is generated by ``scripts/pin_map.py`` from the layout of {arguments.source}. "
        f"The die is {width:.3f} um east-west by {height:.3f} um north-south. A position is the pin's centre "
        "along its edge, counted from the west end of the north and south edges and from the south end of "
        "the east and west edges. \"Order\" says whether the bits of a bus follow their index along the "
        "edge, since the pin placer is free to reorder them.", 100, break_on_hyphens=False) + [""]
    lines += rst_table(["Edge", "Layers", "Pins", "Span (um)", "Least pitch (um)"], edge_rows)
    lines.append("")
    lines += rst_table(["Edge", "Port", "Dir", "Layer", "Pins", "Position (um)", "Order"], rows)
    lines.append("")
    if supplies:
        lines += textwrap.wrap(f"The supply pins ({supply_names}) are {supply_layers} straps over the whole "
                               "outline and are not part of this map.", 100) + [""]
    try:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        print(f"ERROR cannot write {arguments.output}: {error.strerror}")
        return 2
    signals = sum(len(items) for items in groups.values())
    print(f"PASS {signals} signal pins and {len(supplies)} supply pins of {arguments.def_file} mapped to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
