#!/usr/bin/env python3
"""Share of flip-flops clocked through a regional gate of the trunk."""
import argparse
import re
import sys
from collections import Counter

from clock_trace import ClockTrace
from layout_reader import LayoutError, display, read_def, read_lef


def group_of(name):
    """u_remap.req_data_q[12]$_DFF_P_ -> u_remap.req_data_q[*]"""
    name = display(name)
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="least gated share, percent")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        design = read_def(arguments.def_file, nets=True)
    except (OSError, LayoutError) as error:
        print(f"ERROR {error}")
        return 2
    missing = sorted({component["master"] for component in design["components"].values()} - set(lef))
    if missing:
        print(f"ERROR masters in no LEF: {' '.join(missing[:5])}")
        return 2

    trace = ClockTrace(design, lef)
    flops, macros = trace.sinks()
    if not flops:
        print("ERROR no flip-flops found")
        return 2

    # Flops by gate; ungated ones by where their clock comes from
    by_gate = Counter()
    ungated = Counter()
    for name, pin in flops:
        kind, detail, _ = trace.source(name, pin)
        if kind == "gate":
            by_gate[detail] += 1
        else:
            ungated[(kind, str(detail), group_of(name))] += 1

    macro_gates = Counter()
    for name, pin in macros:
        kind, detail, _ = trace.source(name, pin)
        macro_gates[detail if kind == "gate" else f"ungated ({kind} {detail})"] += 1

    gated = sum(by_gate.values())
    share = 100.0 * gated / len(flops)
    print(f"{'gate':10s} {'flops':>7s}")
    for gate, count in sorted(by_gate.items()):
        print(f"{gate:10s} {count:7d}")
    print(f"{'ungated':10s} {len(flops) - gated:7d}")
    print()
    print("Ungated flops by source and group:")
    for (kind, detail, group), count in sorted(ungated.items(), key=lambda item: (item[0][0], item[0][1], -item[1], item[0][2])):
        print(f"  {count:5d}  {group}  ({kind} {display(detail)})")
    print()
    print("Macros by gate: " + ", ".join(f"{gate} {count}" for gate, count in sorted(macro_gates.items())))
    print(f"FIGURE flops {len(flops)}")
    print(f"FIGURE gated_flops {gated}")
    print(f"FIGURE gated_flop_pct {share:.2f}")
    print(f"FIGURE macros {len(macros)}")
    print(f"FIGURE gated_macros {sum(count for gate, count in macro_gates.items() if not gate.startswith('ungated'))}")
    if share < arguments.limit:
        print(f"FAIL {share:.2f}% of flops behind a regional gate, below {arguments.limit}%")
        return 1
    print(f"PASS {share:.2f}% of flops behind a regional gate (at least {arguments.limit}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
