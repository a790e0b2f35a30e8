#!/usr/bin/env python3
"""Picture of the ECO's placement: start cells grey, macros green, new cells red.

Reads the ECO's final DEF, the start DEF and the cell sizes from the LEF
files. A cell is new when the start DEF has no cell of its name. Writes a PNG
without any imaging library.
"""
import argparse
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron
COLOURS = {"start": (150, 150, 150), "macro": (190, 225, 140), "new": (220, 30, 40), "fill": (40, 40, 40)}


def sizes(lef_files):
    result = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.M | re.S):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if match:
                result[name] = (float(match.group(1)), float(match.group(2)), "CLASS BLOCK" in body)
    return result


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--fill", nargs="*", default=[], help="fill and tap cell names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cell_sizes = sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start_text = open(args.start).read()
    start_names = set(re.findall(r"^\s*- (\S+) \S+ ", start_text.split("END COMPONENTS")[0], flags=re.M))
    if not start_names:
        sys.exit("FAIL no cells read from the start DEF")

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [bytearray(COLOURS["fill"] * width) for _ in range(height)]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    drawn = {"start": 0, "macro": 0, "new": 0}
    layers = {"start": [], "macro": [], "new": []}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, flags=re.M):
        if master not in cell_sizes or master in args.fill:
            continue
        size_x, size_y, block = cell_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = "macro" if block else ("start" if name in start_names else "new")
        layers[kind].append((int(x) / units, int(y) / units, size_x, size_y))
    for kind in ("start", "macro", "new"):
        colour = COLOURS[kind]
        for x, y, size_x, size_y in layers[kind]:
            left = int(x * SCALE)
            right = max(left + 1, int((x + size_x) * SCALE))
            top = height - 1 - int((y + size_y) * SCALE)
            bottom = height - 1 - int(y * SCALE)
            for row in range(max(0, top), min(height, bottom + 1)):
                pixels[row][left * 3:right * 3] = bytes(colour) * (right - left)
            drawn[kind] += 1
    if drawn["new"] == 0:
        sys.exit("FAIL no new cell found")
    write_png(args.output, width, height, pixels)
    print(f"picture: {drawn['start']} start cells, {drawn['macro']} macros, {drawn['new']} new cells")


if __name__ == "__main__":
    main()
