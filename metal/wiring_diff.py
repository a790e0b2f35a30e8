#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files."""

import argparse
import os
import sys
import tempfile

from def_nets import DefError, DefFile, read_names


def differences(first, second):
    """Each differing net with the reason, and the vias defined differently"""
    changed_vias = {name for name in set(first.vias) | set(second.vias)
                    if name not in first.vias or name not in second.vias
                    or first.vias[name].tokens != second.vias[name].tokens}
    found = {}
    for kind, one, other in (("net", first.nets, second.nets), ("special net", first.special_nets, second.special_nets)):
        for name in sorted(set(one) | set(other)):
            if name not in one or name not in other:
                found[name] = f"{kind} only in {first.path if name in one else second.path}"
                continue
            reasons = []
            if one[name].wiring_key() != other[name].wiring_key():
                reasons.append("wiring")
            if one[name].header() != other[name].header():
                reasons.append("connections or attributes")
            vias = {token for element in one[name].wiring + other[name].wiring for token in element} & changed_vias
            if vias:
                reasons.append(f"vias {' '.join(sorted(vias))} defined differently")
            if reasons:
                found[name] = f"{kind}: {', '.join(reasons)}"
    return found, changed_vias


def compare(first_path, second_path, allowed):
    first = DefFile(first_path)
    second = DefFile(second_path)
    found, changed_vias = differences(first, second)
    for name in sorted(changed_vias):
        print(f"via {name}: defined differently or in one file only")
    for name, reason in found.items():
        mark = "allowed" if name in allowed else "NOT ALLOWED"
        print(f"{name}: {reason} ({mark})")
    extra = sorted(set(found) - allowed)
    unchanged = sorted(allowed - set(found))
    print(f"{len(found)} nets differ, {len(extra)} of them not allowed; "
          f"{len(unchanged)} allowed nets unchanged")
    return found, extra


def self_test(reference, allowed):
    """Shift one held net's wire by one unit in a copy and expect it found"""
    original = DefFile(reference)
    victim = next(net for name, net in original.nets.items() if name not in allowed and net.routed())
    row = next(i for i, line in enumerate(victim.lines) if b"ROUTED" in line or b"NEW" in line)
    tokens = victim.lines[row].decode("latin-1").split()
    index = next(i for i, token in enumerate(tokens) if token.lstrip("-").isdigit())
    tokens[index] = str(int(tokens[index]) + 1)
    lines = list(original.lines)
    lines[victim.first + row] = ("      " + " ".join(tokens)).encode("latin-1")
    with tempfile.TemporaryDirectory() as folder:
        shifted = os.path.join(folder, "shifted.def")
        with open(shifted, "wb") as handle:
            handle.write(b"\n".join(lines))
        found, extra = compare(reference, shifted, allowed)
    if extra != [victim.name] or set(found) != {victim.name}:
        print(f"self-test failed: the shifted wire of {victim.name} was not found alone")
        return 1
    print(f"self-test passed: the shifted wire of {victim.name} was found")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="DEF before the fix")
    parser.add_argument("second", nargs="?", help="DEF after the fix")
    parser.add_argument("--allowed", required=True, help="nets that may differ, one a line")
    parser.add_argument("--self-test", action="store_true",
                        help="compare FIRST with a copy in which one net not allowed is shifted")
    args = parser.parse_args()

    try:
        allowed = set(read_names(args.allowed))
        if args.self_test:
            return self_test(args.first, allowed)
        if not args.second:
            parser.error("two DEF files are needed")
        found, extra = compare(args.first, args.second, allowed)
    except DefError as error:
        print(f"wiring comparison failed: {error}", file=sys.stderr)
        return 2
    return 1 if extra else 0


if __name__ == "__main__":
    sys.exit(main())
