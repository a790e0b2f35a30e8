#!/usr/bin/env python3
"""Faulty inputs on which the scripts of the integration notes must fail."""
import argparse
import json
import re
import sys


def drop_pin(source, pin, output):
    """The pin's statement leaves the PINS section, whose count follows, so
    only the comparison with the netlist can miss it."""
    text = open(source).read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    section = text[start:end]
    pattern = re.compile(r"\n\s+- " + re.escape(pin) + r" \+ NET .*?;(?=\n)", re.S)
    section, count = pattern.subn("", section, count=1)
    if count != 1:
        return f"pin {pin} not found in {source}"
    declared = re.match(r"\nPINS (\d+) ;", section)
    section = f"\nPINS {int(declared.group(1)) - 1} ;" + section[declared.end():]
    open(output, "w").write(text[:start] + section + text[end:])
    return None


def drop_row(source, launch, capture, check, output):
    """One direction and check of the crossing table is left out."""
    lines = open(source).read().split("\n")
    kept = [line for line in lines if line.split("\t")[:3] != [launch, capture, check]]
    if len(kept) == len(lines):
        return f"no {check} row from {launch} to {capture} in {source}"
    open(output, "w").write("\n".join(kept))
    return None


def raise_uncertainty(source, by, output):
    """The inter-clock uncertainty of both crossing directions moves by BY
    ps, in setup and in hold: up as constraints with the alignment budget
    would have it, down to take the budget out of them."""
    pattern = re.compile(r"^(set_clock_uncertainty -(setup|hold) )([0-9.]+)( -from .+ -to .+)$", re.M)
    raised = set()

    def grow(match):
        raised.add((match.group(2), match.group(4)))
        return f"{match.group(1)}{float(match.group(3)) + by:g}{match.group(4)}"

    text, count = pattern.subn(grow, open(source).read())
    if count != 4 or len(raised) != 4:
        return f"{count} inter-clock uncertainties in {source}, not one per check and direction"
    if re.search(r"^set_clock_uncertainty -(setup|hold) -", text, re.M):
        return f"an inter-clock uncertainty of {source} would fall below 0"
    open(output, "w").write(text)
    return None


def stale_report(source, def_file, output):
    """The report names another DEF than the layout's."""
    report = json.load(open(source))
    digest = report.get("inputs", {}).get(def_file)
    if digest is None:
        return f"{source} names no input {def_file}"
    report["inputs"][def_file] = ("0" if digest[0] != "0" else "1") + digest[1:]
    json.dump(report, open(output, "w"), indent=1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)
    pin = faults.add_parser("drop-pin")
    pin.add_argument("source")
    pin.add_argument("pin")
    pin.add_argument("output")
    row = faults.add_parser("drop-row")
    row.add_argument("source")
    row.add_argument("launch")
    row.add_argument("capture")
    row.add_argument("check", choices=["setup", "hold"])
    row.add_argument("output")
    uncertainty = faults.add_parser("raise-uncertainty")
    uncertainty.add_argument("source")
    uncertainty.add_argument("by", type=float)
    uncertainty.add_argument("output")
    report = faults.add_parser("stale-report")
    report.add_argument("source")
    report.add_argument("def_file")
    report.add_argument("output")
    arguments = parser.parse_args()

    try:
        if arguments.fault == "drop-pin":
            error = drop_pin(arguments.source, arguments.pin, arguments.output)
        elif arguments.fault == "drop-row":
            error = drop_row(arguments.source, arguments.launch, arguments.capture, arguments.check, arguments.output)
        elif arguments.fault == "raise-uncertainty":
            error = raise_uncertainty(arguments.source, arguments.by, arguments.output)
        else:
            error = stale_report(arguments.source, arguments.def_file, arguments.output)
    except (OSError, ValueError) as failure:
        error = str(failure)
    if error:
        print(f"ERROR the fault was not planted: {error}")
        return 2
    print(f"{arguments.fault} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
