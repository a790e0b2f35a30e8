#!/usr/bin/env python3
"""Per-region table of tap latency, insertion delay and skew of the clock trunk."""
import argparse
import re
import sys

from clock_trace import ClockTrace
from layout_reader import LayoutError, display, read_def, read_lef

REGIONS = ("remap", "sketch", "lists", "swap", "trunk", "config")
CLOCKS = ("clk_core", "clk_cfg")


def read_arrivals(path):
    arrivals = {}
    header = ""
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
        pin, clock, latency = fields
        by_clock = arrivals.setdefault(pin, {})
        by_clock[clock] = max(float(latency), by_clock.get(clock, float("-inf")))
    if not arrivals:
        raise LayoutError(f"{path}: no arrivals")
    return header, arrivals


def region_of(name, kind, detail, clock):
    """Gated sinks belong to their gate; ungated ones to their unit."""
    if kind == "gate":
        return detail
    name = display(name)
    enable = re.match(r"u_trunk\.en_(\w+?)_q", name)
    if enable:
        return enable.group(1)
    unit = re.match(r"u_(remap|sketch|lists|swap|config)\.", name)
    if unit:
        return unit.group(1)
    return "config" if clock == "clk_cfg" else "trunk"


def spread(values):
    return (min(values), max(values), max(values) - min(values)) if values else None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE from trunk_arrivals.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    parser.add_argument("--source", help="commit and run that made the layout, for the title")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        design = read_def(arguments.def_file, nets=True)
        corners = []
        for item in arguments.arrivals:
            corner, path = item.split("=", 1)
            corners.append((corner, *read_arrivals(path)))
    except (OSError, ValueError, LayoutError) as error:
        print(f"ERROR {error}")
        return 2

    trace = ClockTrace(design, lef)
    flops, macros = trace.sinks()
    sinks = [(name, pin, "flop") for name, pin in flops] + [(name, pin, "macro") for name, pin in macros]
    structure = {}
    for name, pin, sink_kind in sinks:
        kind, detail, _ = trace.source(name, pin)
        structure[(name, pin)] = (kind, detail, sink_kind)

    lines = ["Clock trunk", "===========", "",
             f"Measured on ``{arguments.def_file}`` in mode func with propagated clocks by",
             "``scripts/trunk_table.py``. Times are the latest arrival of the rising edge",
             "(late derate included) from the clock port, in ps.", ""]
    if arguments.source:
        lines[3:3] = [f"Generated from the layout of {arguments.source}.", ""]
    faults = []
    for corner, source, arrivals in corners:
        if "placement" in source.split():
            lines += ["Parasitics of this corner are estimated from placement, so its figures",
                      "are estimates.", ""]

        # Sinks by region and clock
        members = {}
        for (name, pin), (kind, detail, sink_kind) in structure.items():
            key = f"{display(name)}/{pin}"
            if key not in arrivals:
                print(f"ERROR {corner}: no arrival at {key}")
                return 2
            if len(arrivals[key]) != 1:
                print(f"ERROR {corner}: {key} has the clocks {' '.join(sorted(arrivals[key]))}")
                return 2
            clock, latency = next(iter(arrivals[key].items()))
            if clock not in CLOCKS:
                print(f"ERROR {corner}: {key} is clocked by {clock}")
                return 2
            region = region_of(name, kind, detail, clock)
            entry = members.setdefault((region, clock), {"gated": 0, "ungated": 0, "macros": 0, "latencies": []})
            entry["macros" if sink_kind == "macro" else ("gated" if kind == "gate" else "ungated")] += 1
            entry["latencies"].append((latency, key))

        rows = []
        for region in REGIONS:
            for clock in CLOCKS:
                if (region, clock) not in members:
                    continue
                entry = members[(region, clock)]
                tap = arrivals.get(f"u_trunk.u_gate_{region}.u_icg/GCLK", {}).get(clock)
                low, high, skew = spread([latency for latency, _ in entry["latencies"]])
                rows.append([region, clock, entry["gated"], entry["ungated"], entry["macros"],
                             "-" if tap is None else f"{tap:.1f}", f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}"])
        lines += [f"{corner.upper()} corner", "-" * (len(corner) + 7), ""]
        lines += rst_table(["Region", "Clock", "Gated", "Ungated", "Macros", "Tap",
                            "Insertion min", "Insertion max", "Skew"], rows)
        lines.append("")

        # Whole clocks
        rows = []
        for clock in CLOCKS:
            latencies = [item for (region, other), entry in members.items() if other == clock for item in entry["latencies"]]
            if not latencies:
                print(f"ERROR {corner}: no sinks on {clock}")
                return 2
            (low, low_pin), (high, high_pin) = min(latencies), max(latencies)
            rows.append([clock, len(latencies), f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}"])
            print(f"FIGURE insertion_max_{clock}_{corner}_ps {high:.1f}")
            print(f"FIGURE skew_{clock}_{corner}_ps {high - low:.1f}")
            if high > arguments.insertion_limit:
                over = sum(1 for latency, _ in latencies if latency > arguments.insertion_limit)
                faults.append(f"{corner}: {over} sinks of {clock} over {arguments.insertion_limit:.0f} ps, the latest {high_pin} at {high:.1f} ps")
            if high - low > arguments.skew_limit:
                faults.append(f"{corner}: skew of {clock} {high - low:.1f} ps over {arguments.skew_limit:.0f} ps, from {low_pin} to {high_pin}")
        lines += rst_table(["Clock", "Sinks", "Insertion min", "Insertion max", "Skew"], rows)
        lines.append("")

    lines += ["Limits", "------", "",
              f"Insertion at most {arguments.insertion_limit:.0f} ps to every flop and macro, and skew at most",
              f"{arguments.skew_limit:.0f} ps within each of clk_core and clk_cfg, at every corner.", ""]
    if faults:
        lines += ["Misses:", ""] + [f"* {fault}" for fault in faults] + [""]
    else:
        lines += ["Every corner meets both limits.", ""]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))

    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS trunk table written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
