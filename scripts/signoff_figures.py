#!/usr/bin/env python3
"""Figures of the integration notes from the last sign-off run and the idle
power check."""
import argparse
import json
import os
import re
import sys
import textwrap
import tomllib

from integration_common import NotesError, file_digest, generated_header, rst_table
from ir_sources import straps
from layout_reader import LayoutError, read_def

DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)")
TOTAL = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
POWER_GROUPS = (("clock_power_mw", "clock tree"), ("sequential_power_mw", "flops"),
                ("combinational_power_mw", "logic"), ("macro_power_mw", "SRAM macros"), ("pad_power_mw", "pads"))


def part(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def load_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        raise NotesError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise NotesError(f"{path}: {error}")


# Feed segments of the IR run on the straps of the DEF
def supply_feed(design, sources_path, digest):
    try:
        text = open(sources_path).read()
    except OSError as error:
        raise NotesError(f"cannot read {sources_path}: {error.strerror}")
    written = re.search(r"\(sha256 ([0-9a-f]{16})\)", text)
    if written is None:
        raise NotesError(f"{sources_path}: the header names no DEF sha256")
    if written.group(1) != digest[:16]:
        raise NotesError(f"{sources_path} was written for the DEF sha256 {written.group(1)}, the layout is "
                         f"{digest[:16]}: write the sources again (make ir-sources)")
    by_net = load_toml(sources_path).get("power", {}).get("sources", {})
    if not by_net:
        raise NotesError(f"{sources_path}: no [power] sources")
    rows = []
    pitches_of = {}
    for net in sorted(by_net):
        points = by_net[net]
        if any(len(point) != 3 for point in points):
            raise NotesError(f"{sources_path}: a point of {net} is not [layer, x, y]")
        layers = {point[0] for point in points}
        if len(layers) != 1:
            raise NotesError(f"{sources_path}: {net} is fed on the layers {' '.join(sorted(layers))}")
        layer = layers.pop()
        found = straps(design, net, layer)
        if not found:
            raise NotesError(f"the DEF has no {layer} strap on {net}")
        vertical = found[0][3]
        offsets = sorted({offset for offset, _, _, _ in found})
        widths = {width for wire_layer, width, _, (x0, _), (x1, _) in design["special"][net]
                  if wire_layer == layer and width and (x0 == x1) == vertical}

        # Points of each strap, by their distance along it
        along = {}
        for _, x, y in points:
            offset, position = (x, y) if vertical else (y, x)
            nearest = min(offsets, key=lambda value: abs(value - offset))
            if abs(nearest - offset) > 0.001:
                raise NotesError(f"{sources_path}: the point {net} ({x}, {y}) is on no {layer} strap")
            along.setdefault(nearest, []).append(position)
        if set(along) != set(offsets):
            raise NotesError(f"{sources_path}: {len(offsets) - len(along)} {layer} straps of {net} have no feed point")

        # Points closer than 1.5 times their spacing belong to one segment
        lengths = []
        pitches = []
        counts = set()
        for positions in along.values():
            positions.sort()
            steps = [b - a for a, b in zip(positions, positions[1:])]
            spacing = min(steps) if steps else 0.0
            groups = [[positions[0]]]
            for previous, position in zip(positions, positions[1:]):
                if position - previous > 1.5 * spacing:
                    groups.append([])
                groups[-1].append(position)
            counts.add(len(groups))
            lengths += [group[-1] - group[0] for group in groups]
            starts = [group[0] for group in groups]
            pitches += [b - a for a, b in zip(starts, starts[1:])]
        pitches_of[net] = max(pitches) if pitches else None
        strap_pitch = max((b - a for a, b in zip(offsets, offsets[1:])), default=0.0)
        rows.append([f"``{net}``", layer, str(len(offsets)), f"{min(offsets):.2f} to {max(offsets):.2f}",
                     f"{strap_pitch:.1f}", " ".join(f"{width / design['dbu']:.2f}" for width in sorted(widths)),
                     " ".join(str(count) for count in sorted(counts)), f"{min(lengths):.1f}",
                     "-" if pitches_of[net] is None else f"{pitches_of[net]:.2f}", str(len(points))])
    axis = "x" if vertical else "y"
    table = rst_table(["Rail", "Layer", "Straps", f"Strap {axis} (um)", "Strap pitch (um)", "Width (um)",
                       "Segments a strap", "Segment (um)", "Segment pitch (um)", "Points"], rows)
    return table, pitches_of


# The sign-off report, which must be of this layout
def read_report(path, def_file, digest):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise NotesError(f"cannot read {path}: {error.strerror}; run make signoff, or name SIGNOFF_REPORT")
    except json.JSONDecodeError as error:
        raise NotesError(f"{path}: {error}")
    inputs = report.get("inputs", {})
    if def_file not in inputs:
        raise NotesError(f"{path} names no input {def_file}")
    if inputs[def_file] != digest:
        raise NotesError(f"{path} judged the DEF sha256 {inputs[def_file][:16]}, the layout is {digest[:16]}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            raise NotesError(f"{path}: the {name} check did not pass ({checks.get(name, {}).get('status', 'not run')})")
    return report


def item(check, name, pattern, path):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            match = pattern.match(entry.get("text", ""))
            if match is None:
                raise NotesError(f"{path}: cannot read the item {name}: '{entry.get('text', '')}'")
            return match.groups()
    raise NotesError(f"{path}: no item {name}")


def figure(check, name, path):
    value = check.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise NotesError(f"{path}: no figure {name}")
    return float(value)


def idle_figures(path, def_file):
    try:
        text = open(path).read()
    except OSError as error:
        raise NotesError(f"cannot read {path}: {error.strerror}; run make check-idle-power, or name IDLE_POWER_LOG")
    if os.path.getmtime(path) < os.path.getmtime(def_file):
        raise NotesError(f"{path} is older than {def_file}: run make check-idle-power again")
    found = dict(re.findall(r"^FIGURE (\S+) ([\d.]+)$", text, re.M))
    for name in ("standard_cell_power_workload_mw", "standard_cell_power_idle_mw", "idle_power_pct"):
        if name not in found:
            raise NotesError(f"{path}: no FIGURE {name}")
    if not re.search(r"^PASS ", text, re.M):
        raise NotesError(f"{path}: the idle power check did not pass")
    return {name: float(value) for name, value in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="IR feed points")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--idle-log", required=True, help="log of the idle power check")
    parser.add_argument("--limits", required=True, help="limits of the specification")
    parser.add_argument("--source", required=True, help="commit and DEF of the layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        header = generated_header("scripts/signoff_figures.py", [arguments.report, arguments.idle_log,
                                                                  arguments.sources], arguments.source)
        digest = file_digest(arguments.def_file)
        design = read_def(arguments.def_file, special=True)
        feed_table, pitches = supply_feed(design, arguments.sources, digest)
        report = read_report(arguments.report, arguments.def_file, digest)
        limits = load_toml(arguments.limits)
        limit = limits.get("limits", {}).get("ir_drop_pct")
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        if not isinstance(limit, (int, float)) or not macro_mw:
            raise NotesError(f"{arguments.limits}: no [limits] ir_drop_pct or [power] macro_mw")
        checks = report["checks"]

        drops = []
        for net in sorted(pitches):
            percent, bound, millivolts, place = item(checks["ir"], f"drop/{net}", DROP, arguments.report)
            if float(bound) != float(limit):
                raise NotesError(f"{arguments.report}: the drop of {net} was judged against {bound} %, the limit is {limit} %")
            drops.append((net, float(percent), float(millivolts), place))
        total, run, mode, corner = item(checks["power"], "total", TOTAL, arguments.report)
        groups = [(label, figure(checks["power"], name, arguments.report)) for name, label in POWER_GROUPS]
        power_total = figure(checks["power"], "power_mw", arguments.report)
        idle = idle_figures(arguments.idle_log, arguments.def_file)
    except (OSError, NotesError, LayoutError) as error:
        print(f"ERROR {error}")
        return 2

    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    signoff = (f"the sign-off run whose report is ``{arguments.report}`` (verdict {report.get('verdict', '?')}, "
               f"{passed} checks passed, power and ir among them), on the layout of {arguments.source}")
    lines = header

    feed_pitch = max(pitch for pitch in pitches.values() if pitch is not None)
    lines += part("supply feed", paragraph(
        f"Feed points of ``{arguments.sources}``, written for the layout of {arguments.source}, measured "
        f"along the straps of its DEF. Segments of one strap are at most {feed_pitch:.2f} um apart, start "
        "to start.") + feed_table)

    rows = [[f"``{net}``", f"{percent:.2f}", f"{millivolts:.1f}", f"``{place}``", f"{limit:g}", f"{limit - percent:.2f}"]
            for net, percent, millivolts, place in drops]
    lines += part("ir drop", paragraph(
        f"Static drop from the feed points at the workload's power, from {signoff}. The SRAM currents "
        "rest on the assumed macro power and the typical-only SRAM views, so the drops are estimates.")
        + rst_table(["Rail", "Drop (%)", "Drop (mV)", "Worst at", "Limit (%)", "Left of the limit (%)"], rows))

    macros = " and ".join(f"{power:g} mW for each ``{name}``" for name, power in sorted(macro_mw.items(), key=lambda item: item[1]))
    standard = power_total - dict(groups)["SRAM macros"] - dict(groups)["pads"]
    workload_ns = figure(checks["power"], "workload_ns", arguments.report)
    rows = [["workload, total (mW)", f"{power_total:.2f}", f"sign-off, {run}, mode {mode}, {corner}, estimate"]]
    for label, value in groups:
        if label == "SRAM macros":
            rows.append([f"workload, {label} (mW)", f"{value:.2f}", "sign-off, estimate"])
        elif value or label != "pads":
            rows.append([f"workload, {label} (mW)", f"{value:.2f}", "sign-off"])
    rows += [["workload, standard cells (mW)", f"{standard:.2f}", "sign-off, total less macros and pads"],
             ["workload window, standard cells (mW)", f"{idle['standard_cell_power_workload_mw']:.2f}",
              "idle power check, TT"],
             ["idle window, standard cells (mW)", f"{idle['standard_cell_power_idle_mw']:.2f}", "idle power check, TT"],
             ["idle over workload, standard cells (%)", f"{idle['idle_power_pct']:.2f}", "idle power check"]]
    lines += part("power", paragraph(
        f"Power of the workload from {signoff}, and of the standard cells at idle from the idle power check "
        f"of ``make checks`` (``{arguments.idle_log}``). The sign-off averages the whole workload run "
        f"({workload_ns:,.0f} ns), while the idle check compares the steady windows of the workload and idle "
        "runs, so the two workload figures differ. The SRAM figures are "
        f"estimates, because the SRAM views are typical-only and the sign-off adds {macros} to their "
        "Liberty power. The idle check leaves the macros out.")
        + rst_table(["Figure", "Value", "Source"], rows))

    try:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        print(f"ERROR cannot write {arguments.output}: {error.strerror}")
        return 2
    for net, percent, millivolts, _ in drops:
        print(f"FIGURE ir_drop_{net}_pct {percent:.2f}")
    print(f"FIGURE power_mw {power_total:.2f}")
    print(f"FIGURE idle_power_pct {idle['idle_power_pct']:.2f}")
    print(f"PASS sign-off figures written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
