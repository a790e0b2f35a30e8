#!/usr/bin/env python3
"""Boundary slack of the block's timing models against flat timing of the routed block."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


class ViewError(Exception):
    pass


def write_wrapper(args):
    text = Path(args.netlist).read_text()
    header = re.search(rf"^module {re.escape(args.top)}\b.*?;(.*?)^\s*(wire|endmodule)\b", text, re.S | re.M)
    if not header:
        raise ViewError(f"{args.netlist}: no header of module {args.top}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(1), re.M)
    if not ports:
        raise ViewError(f"{args.netlist}: module {args.top} declares no ports")
    names = [name for _, _, name in ports]
    lines = [f"module {args.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: one {args.top} with {len(names)} ports")


def shift_arc(args):
    """Copy of a Liberty file in which every value of one pin's arc of one
    timing type is moved by a fixed delay."""
    lines = Path(args.liberty).read_text().split("\n")
    starts = [number for number, line in enumerate(lines) if line.strip().startswith(f'pin("{args.pin}")')]
    if len(starts) != 1:
        raise ViewError(f"{args.liberty}: {len(starts)} pins named {args.pin}")
    pin_end = group_end(lines, starts[0])
    shifted = 0
    number = starts[0] + 1
    while number < pin_end:
        if lines[number].strip().startswith("timing()"):
            end = group_end(lines, number)
            if any(line.strip() == f"timing_type : {args.timing_type};" for line in lines[number:end]):
                for inner in range(number, end):
                    lines[inner] = shift_values(lines[inner], args.delay)
                shifted += 1
            number = end
        number += 1
    if shifted != 1:
        raise ViewError(f"{args.liberty}: {shifted} {args.timing_type} arcs of pin {args.pin}, expected one")
    Path(args.output).write_text("\n".join(lines))
    print(f"{args.output}: {args.timing_type} arc of {args.pin} moved by {args.delay:+.1f} ps")


def group_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0 and number > start:
            return number
    raise ViewError(f"group at line {start + 1} does not end")


def shift_values(line, delay):
    if "values(" not in line and not line.lstrip().startswith('"'):
        return line
    return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + delay:.2f}", line)


def read_results(path, view, mode, corner):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    references = {}
    periods = {}
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if not line or line.startswith("#"):
            continue
        if ended:
            raise ViewError(f"{path}:{number}: text after the end")
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "clock" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) == 5 and fields[2] in CHECKS:
            _, group, check, value, _ = fields
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise ViewError(f"{path}:{number}: cannot read '{line}'")
            slacks[(group, check)] = value
        else:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise ViewError(f"{path}: no end line, the {view} run of {mode} at {corner} did not finish")
    if not slacks:
        raise ViewError(f"{path}: no slack")
    return references, periods, slacks


def compare(args):
    """A model may be at most optimistic_ps more optimistic than flat
    timing, and at most pessimistic_pct of the mode's shortest clock period
    more pessimistic."""
    results = Path(args.results)
    rows = []
    failures = []
    groups_of_mode = {}
    for mode in args.modes:
        for corner in args.corners:
            try:
                references, periods, flat = read_results(results / f"flat_{mode}_{corner}.tsv", "flat", mode, corner)
                _, _, model = read_results(results / f"model_{mode}_{corner}.tsv", "model", mode, corner)
            except ViewError as error:
                failures.append(str(error))
                continue
            if not references or not periods:
                failures.append(f"{mode} {corner}: the flat run found no clock or no reference pin")
                continue
            pessimistic_ps = args.pessimistic_pct / 100 * min(periods.values())
            groups = sorted({group for group, _ in flat} | {group for group, _ in model})
            if mode in groups_of_mode and groups_of_mode[mode] != groups:
                failures.append(f"{mode} {corner}: port groups differ from those of the other corners")
            groups_of_mode.setdefault(mode, groups)
            for group in groups:
                for check in CHECKS:
                    flat_slack = flat.get((group, check), "missing")
                    model_slack = model.get((group, check), "missing")
                    cells = [mode, corner, group, check, text(flat_slack), text(model_slack)]
                    if isinstance(flat_slack, float) and isinstance(model_slack, float):
                        difference = model_slack - flat_slack
                        cells.append(f"{difference:+.2f}")
                        if difference > args.optimistic_ps:
                            failures.append(f"{mode} {corner} {group} {check}: the model is {difference:.2f} ps "
                                            f"more optimistic than flat timing, over {args.optimistic_ps} ps")
                        elif -difference > pessimistic_ps:
                            failures.append(f"{mode} {corner} {group} {check}: the model is {-difference:.2f} ps "
                                            f"more pessimistic than flat timing, over {pessimistic_ps:.1f} ps")
                    else:
                        cells.append("-")
                        failures.append(f"{mode} {corner} {group} {check}: no slack (flat {text(flat_slack)}, "
                                        f"model {text(model_slack)})")
                    rows.append(cells)
    for mode in args.modes:
        if mode not in groups_of_mode:
            failures.append(f"{mode}: no results at any corner")

    header = ["mode", "corner", "port group", "check", "flat ps", "model ps", "model - flat"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column < 4 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    differences = [float(row[6]) for row in rows if row[6] != "-"]
    if differences:
        print(f"FIGURE views_most_optimistic_ps {max(differences):.2f}")
        print(f"FIGURE views_most_pessimistic_ps {-min(differences):.2f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check-views: FAIL" if failures else "check-views: PASS")
    return 1 if failures else 0


def text(value):
    return f"{value:.2f}" if isinstance(value, float) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="netlist of one instance of the block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper", required=True)
    wrapper.add_argument("--output", required=True)

    fault = commands.add_parser("shift-arc", help="copy of a Liberty file with one arc moved")
    fault.add_argument("--liberty", required=True)
    fault.add_argument("--pin", required=True)
    fault.add_argument("--timing-type", required=True)
    fault.add_argument("--delay", type=float, required=True)
    fault.add_argument("--output", required=True)

    judge = commands.add_parser("compare", help="table of flat and model slack, and the verdict")
    judge.add_argument("--results", required=True)
    judge.add_argument("--modes", nargs="+", required=True)
    judge.add_argument("--corners", nargs="+", required=True)
    judge.add_argument("--optimistic-ps", type=float, required=True)
    judge.add_argument("--pessimistic-pct", type=float, required=True)

    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args)
        elif args.command == "shift-arc":
            shift_arc(args)
        else:
            sys.exit(compare(args))
    except (OSError, ViewError) as error:
        print(f"ERROR {error}")
        print("check-views: FAIL")
        sys.exit(2)


if __name__ == "__main__":
    main()
