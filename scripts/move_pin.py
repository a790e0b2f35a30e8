#!/usr/bin/env python3
"""Copy a DEF with one pin moved to the middle of another die edge.

usage: move_pin.py DEF PIN west|east|north|south OUTPUT
"""
import re
import sys


def main():
    source, pin, edge, output = sys.argv[1:]
    text = open(source).read()
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    spot = {
        "west": (die[0], (die[1] + die[3]) // 2),
        "east": (die[2], (die[1] + die[3]) // 2),
        "south": ((die[0] + die[2]) // 2, die[1]),
        "north": ((die[0] + die[2]) // 2, die[3]),
    }[edge]
    entry = re.compile(r"(-\s+" + re.escape(pin) + r"\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+(\s*\))", re.S)
    text, count = entry.subn(lambda match: f"{match.group(1)}{spot[0]} {spot[1]}{match.group(2)}", text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} not found in {source}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
