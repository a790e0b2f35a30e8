#!/usr/bin/env python3
"""Faulty copies of a layout, netlist or table on which a check must fail."""
import argparse
import re
import sys


def all_slvt(text):
    """Every logic cell of the COMPONENTS section becomes its SLVT twin."""
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    pattern = re.compile(r"^(\s+- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R ", re.M)
    body, count = pattern.subn(r"\1SL ", body)
    return f"{head}\nCOMPONENTS {body}\nEND COMPONENTS{tail}", count


def ungate(text, region):
    """The region's gated net is driven by the core root mux instead of its gate."""
    pattern = re.compile(r"\( u_trunk\.u_gate_" + region + r"\.u_icg GCLK \)")
    return pattern.subn("( u_trunk.u_mux_core.u_mux Y )", text, count=1)


def move_strap(text, layer, net):
    """The first strap of the net on the layer moves by 2 um."""
    start = text.index(f"\n    - {net} ", text.index("\nSPECIALNETS "))
    pattern = re.compile(r"(NEW|ROUTED) " + layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    match = pattern.search(text, start)
    if match is None:
        return text, 0
    x0, y0, x1, y1 = (int(value) for value in match.groups()[2:])
    if x0 == x1:
        x0 += 2000
        x1 += 2000
    else:
        y0 += 2000
        y1 += 2000
    moved = f"{match.group(1)} {layer} {match.group(2)} + SHAPE STRIPE ( {x0} {y0} ) ( {x1} {y1} )"
    return text[:match.start()] + moved + text[match.end():], 1


def cut_chain(text):
    """The scan input of the first scan flop is tied low."""
    return re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)


def drop_spare(text):
    """The first spare gate of an island leaves the layout, with its connections."""
    pattern = re.compile(r"^ +- (spare_[a-z]+_\d+_(?!tie|flop)\w+) .*;\n", re.M)
    match = pattern.search(text, text.index("\nCOMPONENTS "))
    if match is None:
        return text, 0, None
    name = match.group(1)
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
    text = re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    return text, 1, name


def late_sink(text, delay):
    """The first flop's clock arrives later by the given delay."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0].endswith("/CLK"):
            fields[2] = f"{float(fields[2]) + delay:.2f}"
            lines[index] = "\t".join(fields)
            return "\n".join(lines), 1
    return text, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["all-slvt", "ungate", "move-strap", "cut-chain", "late-sink", "drop-spare"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--region", default="lists")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--delay", type=float, default=400.0)
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    if arguments.fault == "all-slvt":
        text, count = all_slvt(text)
    elif arguments.fault == "ungate":
        text, count = ungate(text, arguments.region)
    elif arguments.fault == "move-strap":
        text, count = move_strap(text, arguments.layer, arguments.net)
    elif arguments.fault == "cut-chain":
        text, count = cut_chain(text)
    elif arguments.fault == "drop-spare":
        text, count, name = drop_spare(text)
        if name:
            print(f"drop-spare: removed {name}")
    else:
        text, count = late_sink(text, arguments.delay)
    if count == 0:
        print(f"ERROR {arguments.fault}: nothing to change in {arguments.input}")
        return 2
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"{arguments.fault}: {count} changes, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
