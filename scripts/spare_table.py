#!/usr/bin/env python3
"""Table of the spare-cell islands and spare flops of the final layout, for metal fixes."""
import argparse
import sys
import textwrap

from check_spares import KINDS, REGIONS, cell_boxes, centre, group_islands, island_box, kind_of, read_layout, read_used
from clock_trace import REPEATER, ClockTrace
from integration_common import rst_table
from layout_reader import LayoutError, cell_kind, display, read_lef
from netlist_reader import NetlistError, read_netlist
from scan_chains import ChainError, trace_chains
from trunk_table import read_arrivals


def clock_nets(trace, cell):
    """Nets from a flop's clock pin back to the first cell that is no repeater."""
    nets = []
    net = trace.pins_of.get(cell, {}).get("CLK")
    while net is not None and len(nets) < 64:
        nets.append(net)
        driver, _ = trace.driver_of.get(net, (None, None))
        if driver in (None, "PIN") or not REPEATER.match(trace.master(driver)):
            break
        net = trace.pins_of[driver].get("A")
    return nets


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def mix(slots):
    counts = {}
    for slot in slots:
        counts[kind_of(slot)] = counts.get(kind_of(slot), 0) + 1
    ties = [kind for kind in ("tielo", "tiehi") if kind in counts]
    words = [kind if counts[kind] == 1 else f"{counts[kind]} {kind}" for kind in KINDS
             if kind in counts and kind not in ("tielo", "tiehi")]
    return ", ".join(words + (["ties"] if len(ties) == 2 else ties))


def counts(free, used):
    """Free cells, with the used ones in parentheses where there are any."""
    return f"{free} ({used})" if used else str(free)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--arrivals", help="SS clock arrivals of the layout (trunk_arrivals.tcl)")
    parser.add_argument("--source", required=True, help="commit and DEF that the layout came from")
    parser.add_argument("--used", help="spares that a metal fix uses, with their roles")
    parser.add_argument("--remake", default="make fast-docs", help="command that writes the table again")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        design = read_layout(arguments.def_file)
        _, _, instances = read_netlist(arguments.netlist)
        chains = trace_chains(instances, lef, arguments.chains)
        arrivals = read_arrivals(arguments.arrivals)[1] if arguments.arrivals else None
        used = read_used(arguments.used) if arguments.used else None
    except (OSError, LayoutError, NetlistError, ChainError) as error:
        print(f"ERROR {error}")
        return 2
    missing = sorted({entry["master"] for entry in design["components"].values()} - set(lef))
    if missing:
        print(f"ERROR masters in no LEF: {' '.join(missing[:5])}")
        return 2
    if not arguments.source.strip():
        print("ERROR no commit and DEF named for the layout")
        return 2

    islands, strays, _ = group_islands(design["components"])
    if not islands:
        print(f"ERROR no spare islands in {arguments.def_file}")
        return 2
    if strays:
        print(f"ERROR {strays[0]} follows no spare name of the plan")
        return 2
    boxes = cell_boxes(design, lef)
    dbu = design["dbu"]

    # Roles of the used spares, by the DEF's names
    roles = {}
    if used:
        slot_of = {display(cell): (island, slot) for island, entry in islands.items()
                   for slot, cell in entry["cells"].items()}
        for cell, entry in used["spares"].items():
            if cell not in slot_of:
                print(f"ERROR used spare {cell} is no spare cell of {arguments.def_file}")
                return 2
            island, slot = slot_of[cell]
            roles[islands[island]["cells"][slot]] = entry["role"]
    trace = ClockTrace(design, lef)
    place_in_chain = {}
    for chain, (flops, _) in enumerate(chains):
        for position, name in enumerate(flops, 1):
            place_in_chain[name] = (chain, position, len(flops))

    # Islands
    order = sorted(islands, key=lambda island: (islands[island]["tap"], REGIONS.index(islands[island]["region"]), island))
    island_rows = []
    for island in order:
        entry = islands[island]
        cells = list(entry["cells"].values())
        unplaced = [cell for cell in cells if cell not in boxes]
        if unplaced:
            print(f"ERROR {unplaced[0]} is not placed")
            return 2
        x, y = centre(island_box(boxes, cells))
        row = [f"``{island}``", entry["region"] + (" tap" if entry["tap"] else ""),
               f"{x / dbu:.2f}", f"{y / dbu:.2f}", mix(entry["cells"])]
        if used:
            row.append(mix(slot for slot, cell in entry["cells"].items() if cell in roles))
        island_rows.append(row)

    # Free and used cells by kind and region
    columns = list(REGIONS) + ["tap"]
    free = {kind: {column: 0 for column in columns} for kind in KINDS}
    taken = {kind: {column: 0 for column in columns} for kind in KINDS}
    for entry in islands.values():
        column = "tap" if entry["tap"] else entry["region"]
        for slot, cell in entry["cells"].items():
            if kind_of(slot) in free:
                (taken if cell in roles else free)[kind_of(slot)][column] += 1
    kind_rows = []
    for kind in KINDS:
        kind_rows.append([kind] + [counts(free[kind][column], taken[kind][column]) for column in columns]
                         + [counts(sum(free[kind].values()), sum(taken[kind].values()))])

    # Used cells and the register pins moved onto the fix's nets
    used_rows = []
    sink_rows = []
    if used:
        for island in order:
            entry = islands[island]
            for slot, cell in sorted(entry["cells"].items()):
                if cell not in roles:
                    continue
                outputs = [net for pin, net in sorted(used["spares"][display(cell)]["pins"].items())
                           if lef[design["components"][cell]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
                used_rows.append([f"``{display(cell)}``", entry["region"] + (" tap" if entry["tap"] else ""),
                                  kind_of(slot), roles[cell], ", ".join(f"``{net}``" for net in outputs)])
        for (cell, pin), entry in used["sinks"].items():
            sink_rows.append([f"``{cell}/{pin}``", f"``{entry['new']}``", f"``{entry['old']}``"])

    # Flops
    flop_rows = []
    ungated_taps = 0
    for island in order:
        entry = islands[island]
        for slot, cell in sorted(entry["cells"].items()):
            if kind_of(slot) != "flop":
                continue
            if cell not in place_in_chain:
                print(f"ERROR {cell} is in the DEF but on no chain of {arguments.netlist}")
                return 2
            chain, position, length = place_in_chain[cell]
            kind, detail, _ = trace.source(cell, "CLK")
            nets = clock_nets(trace, cell)
            if not nets:
                print(f"ERROR {cell} has no net on its clock pin")
                return 2
            if kind == "gate":
                root = f"gate ``u_trunk.u_gate_{detail}.u_icg``"
            elif kind == "root":
                free = [net for net in nets if net.startswith("clk_free_")]
                root = f"ungated, ``{free[0] if free else nets[-1]}`` from ``u_trunk.u_mux_{detail}.u_mux``"
                ungated_taps += entry["tap"]
            else:
                root = f"{kind} {display(str(detail))}"
            row = [f"``{cell}``", entry["region"] + (" tap" if entry["tap"] else ""),
                   f"``{display(nets[0])}``", root, str(chain), f"{position} of {length}"]
            if arrivals is not None:
                latencies = arrivals.get(f"{cell}/CLK")
                if not latencies:
                    print(f"ERROR no arrival at {cell}/CLK in {arguments.arrivals}")
                    return 2
                row.append(f"{max(latencies.values()):.1f}")
            flop_rows.append(row)

    # Farthest standard cell from an island
    points = [centre(island_box(boxes, entry["cells"].values())) for entry in islands.values()]
    farthest = (0.0, None)
    for name, entry in design["components"].items():
        if name.startswith("spare_") or name not in boxes or cell_kind(lef[entry["master"]]) != "cell":
            continue
        x, y = centre(boxes[name])
        distance = min(abs(x - point[0]) + abs(y - point[1]) for point in points) / dbu
        if distance > farthest[0]:
            farthest = (distance, name)

    sinks, _ = trace.sinks()
    gated = sum(1 for name, pin in sinks if trace.source(name, pin)[0] == "gate")
    regular = sum(1 for entry in islands.values() if not entry["tap"])
    taps = len(islands) - regular

    lines = [f".. Generated by scripts/spare_table.py from {arguments.def_file}, {arguments.netlist}",
             f"   of {arguments.source}. Do not edit: {arguments.remake} writes it again.", "",
             "Spare cells", "===========", ""]
    total = sum(len(entry["cells"]) for entry in islands.values())
    if used:
        lines += paragraph(
            f"The base layers of this layout hold {regular} spare-cell islands and {taps} tap islands, "
            f"{total} cells in all. The metal fix in this layout uses {len(roles)} of them "
            f"({arguments.used}), so {total - len(roles)} are free for the next fix. Every input of a free "
            "spare gate is tied to the tie-low or tie-high cell of its own island (nets ``<island>_low`` and "
            "``<island>_high``), and every free gate output is open. A metal fix cuts the inputs that it "
            "needs from the tie net and routes the new logic to them on M2 to M7. No cell, place or fill "
            "of the base changes.")
    else:
        lines += paragraph(
            f"The base layers of this layout hold {regular} spare-cell islands and {taps} tap islands, "
            f"{total} cells in all. Every input of a spare gate "
            "is tied to the tie-low or tie-high cell of its own island (nets ``<island>_low`` and "
            "``<island>_high``), and every gate output is open. A metal fix cuts the inputs that it needs "
            "from the tie net and routes the new logic to them on M2 to M7. No cell, place or fill of "
            "the base changes.")
    lines += paragraph(
        "Every spare flop already has its clock, its scan enable and its place in a scan chain, with D "
        "on the tie-low net. A fix that uses one connects D to the new logic and takes QN, which keeps "
        "driving the next scan input, so the chains stay as they are. The flop of an island is on the "
        "gated clock of its region. Those of a tap island are on the ungated clock beside the regional "
        "gate, for logic that must see an event in a cycle in which the gate is shut.")
    lines += ["Islands", "-------", ""]
    text = ("The place is the centre of the island's cells, in um from the lower left corner of the die. "
            f"The standard cell farthest from an island is ``{display(str(farthest[1]))}``, "
            f"{farthest[0]:.1f} um away (Manhattan distance between centres).")
    if used:
        text += " The last column lists the cells of the island that the fix uses."
    lines += paragraph(text)
    lines += rst_table(["Island", "Region", "x", "y", "Cells"] + (["Used"] if used else []), island_rows)
    if used:
        lines += ["", "Free and used cells", "-------------------", ""]
        lines += paragraph(
            "Each entry gives the free cells of a kind in a region, with the used ones in parentheses "
            "where there are any. The tap column counts the five tap islands.")
        lines += rst_table(["Kind"] + columns + ["Total"], kind_rows)
        lines += ["", "Used cells", "----------", ""]
        lines += paragraph(
            "The role names the cell's function in the fix, as the used-spare file gives it, and the "
            "output is the net that the cell drives.")
        lines += rst_table(["Cell", "Region", "Kind", "Role", "Output"], used_rows)
        if sink_rows:
            lines += [""] + paragraph("These register pins moved from their old nets onto the fix's nets. "
                                      "The old nets now feed the fix.")
            lines += rst_table(["Pin", "Net", "Net before the fix"], sink_rows)
    text = ("The clock net is the one at the flop's CLK pin. The position counts from ``scan_in`` of "
            "its chain, starting at 1.")
    header = ["Flop", "Region", "Clock net", "Clock from", "Chain", "Position"]
    if arrivals is not None:
        text += " Insertion is the latest clock arrival at SS in mode func, in ps."
        header.append("Insertion")
    lines += ["", "Spare flops", "-----------", ""] + paragraph(text)
    lines += rst_table(header, flop_rows)
    lines += [""] + paragraph(f"With the spares, {gated:,} of {len(sinks):,} flops "
                              f"({100.0 * gated / len(sinks):.2f}%) are behind a regional gate.")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    if used:
        print(f"{len(roles)} spare cells used, {total - len(roles)} free")
    print(f"{regular} islands, {taps} tap islands and {len(flop_rows)} spare flops "
          f"({ungated_taps} ungated in tap islands), written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
