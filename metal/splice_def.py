#!/usr/bin/env python3
"""Put the routed wiring of the fix's changed nets into the patched DEF."""

import argparse
import sys

from def_nets import DefError, DefFile, read_names


def via_names(net, vias):
    return {token for element in net.wiring for token in element if token in vias}


def splice(patched, routed, names):
    replaced = {}
    new_vias = {}
    for name in names:
        if name not in patched.nets:
            raise DefError(f"{patched.path}: no net {name}")
        if name not in routed.nets:
            raise DefError(f"{routed.path}: no net {name}")
        before = patched.nets[name]
        after = routed.nets[name]
        if before.header() != after.header():
            raise DefError(f"{after.where}: connections or attributes of {name} differ from the patched DEF")
        if len(after.connections) > 1 and not after.routed():
            raise DefError(f"{after.where}: {name} came out unrouted")
        for via in via_names(after, set(patched.vias) | set(routed.vias)):
            if via in patched.vias:
                if via in routed.vias and patched.vias[via].tokens != routed.vias[via].tokens:
                    raise DefError(f"{routed.path}: via {via} of {name} is defined differently in {patched.path}")
            else:
                new_vias[via] = routed.vias[via]
        replaced[before.first] = (before.last, after.lines)

    # Vias that the router defined
    vias = patched.sections.get("VIAS")
    if new_vias and vias is None:
        raise DefError(f"{patched.path}: no VIAS section for the router's vias {sorted(new_vias)}")
    output = []
    number = 0
    lines = patched.lines
    while number < len(lines):
        if vias is not None and new_vias and number == vias.start:
            output.append(f"VIAS {vias.count + len(new_vias)} ;".encode())
        elif vias is not None and new_vias and number == vias.end:
            for via in sorted(new_vias):
                output.extend(new_vias[via].lines)
            output.append(lines[number])
        elif number in replaced:
            last, statement = replaced[number]
            output.extend(statement)
            number = last + 1
            continue
        else:
            output.append(lines[number])
        number += 1
    return b"\n".join(output), sorted(new_vias)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the edited database, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        names = read_names(args.nets)
        patched = DefFile(args.patched)
        routed = DefFile(args.routed)
        text, added = splice(patched, routed, names)
    except DefError as error:
        print(f"splice failed: {error}", file=sys.stderr)
        return 1
    with open(args.output, "wb") as handle:
        handle.write(text)
    segments = sum(len(routed.nets[name].wiring) for name in names)
    print(f"spliced {len(names)} nets ({segments} wiring elements) into {args.output}; "
          f"vias added: {' '.join(added) if added else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
