#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout."""
import argparse
import re
import sys

from layout_reader import LayoutError, cell_kind, read_def, read_lef

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, LayoutError) as error:
        print(f"ERROR {error}")
        return 2

    # Tap, fill and decap cells and the macros are left out
    counts = {name: 0 for name in THRESHOLDS.values()}
    skipped = {"physical": 0, "macro": 0}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in lef:
            print(f"ERROR {name}: master {master} is in no LEF")
            return 2
        kind = cell_kind(lef[master])
        if kind != "cell":
            skipped[kind] += 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if match is None:
            print(f"ERROR {name}: no threshold in the name of {master}")
            return 2
        counts[THRESHOLDS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print("ERROR no standard cells")
        return 2
    share = 100.0 * counts["SLVT"] / total
    for threshold, count in counts.items():
        print(f"{threshold:5s} {count:7d} {100.0 * count / total:6.2f}%")
    print(f"left out: {skipped['physical']} tap, fill and decap cells, {skipped['macro']} macros")
    print(f"FIGURE slvt_pct {share:.2f}")
    print(f"FIGURE standard_cells {total}")
    if share > arguments.limit:
        print(f"FAIL SLVT share {share:.2f}% is over {arguments.limit}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% (limit {arguments.limit}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
