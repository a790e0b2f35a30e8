#!/usr/bin/env python3
"""Mark chosen cells on a layout picture.

'strip' writes a copy of a DEF that keeps only the components whose names
start with a prefix or are listed (or none), and only the wiring of the
listed nets (or none). 'mark' compares the pictures of two such copies,
drawn alike, and paints a frame around every pixel where they differ onto
the picture of the whole layout.
"""

import argparse
import re
import struct
import sys
import zlib


def names(path):
    if not path:
        return set()
    with open(path) as handle:
        listed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not listed:
        sys.exit(f"ERROR {path} names nothing")
    return listed


def strip(args):
    keep = args.prefix
    cells = names(args.cells)
    wired = names(args.nets)
    out = []
    section = None
    kept = {"COMPONENTS": [], "NETS": []}
    entry = []
    with open(args.def_file) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", line)
                if match:
                    section = match.group(1)
                    continue
                out.append(line)
                continue
            if line.startswith("END " + section):
                if section in kept:
                    out.append("%s %d ;\n" % (section, len(kept[section])))
                    out.extend(line for entry in kept[section] for line in entry)
                    out.append("END %s\n" % section)
                section = None
                continue
            if section not in kept:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                entry = [line]
                name = stripped.split()[1]
            else:
                entry.append(line)
            if stripped.endswith(";"):
                if section == "COMPONENTS" and ((keep and name.startswith(keep)) or name in cells):
                    kept[section].append(entry)
                elif section == "NETS" and name in wired:
                    # The wiring alone: the pins name cells that are gone
                    text = "".join(entry)
                    start = text.find(" + ")
                    if start < 0:
                        sys.exit(f"ERROR net {name} has no wiring")
                    kept[section].append([f"    - {name}{text[start:]}"])
                entry = []
    if section is not None:
        sys.exit(f"ERROR the DEF ends inside {section}")
    missing = (cells - {entry[0].split()[1] for entry in kept["COMPONENTS"]}) | \
        (wired - {entry[0].split()[1] for entry in kept["NETS"]})
    if missing:
        sys.exit(f"ERROR not in the DEF: {' '.join(sorted(missing)[:5])}")
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"{len(kept['COMPONENTS'])} components and {len(kept['NETS'])} wired nets kept")


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"ERROR {path} is not a PNG")
    position = 8
    chunks = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks += body
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"ERROR {path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(chunks)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        if kind == 1:
            for index in range(channels, stride):
                line[index] = (line[index] + line[index - channels]) & 255
        elif kind == 2:
            for index in range(stride):
                line[index] = (line[index] + previous[index]) & 255
        elif kind == 3:
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                line[index] = (line[index] + ((left + previous[index]) >> 1)) & 255
        elif kind == 4:
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                best = left if distances[0] <= distances[1] and distances[0] <= distances[2] else \
                    up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + best) & 255
        elif kind != 0:
            sys.exit(f"ERROR {path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    color = 6 if channels == 4 else 2
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def mark(args):
    width, height, channels, base = read_png(args.base)
    pictures = [read_png(path) for path in (args.marked, args.empty)]
    for picture in pictures:
        if picture[:2] != (width, height):
            sys.exit("ERROR the pictures differ in size, so they were not drawn alike")
    marked_rows, empty_rows = pictures[0][3], pictures[1][3]
    other = pictures[0][2]
    hits = set()
    for y in range(height):
        marked, empty = marked_rows[y], empty_rows[y]
        for x in range(width):
            if marked[x * other:x * other + 3] != empty[x * other:x * other + 3]:
                hits.add((x, y))
    if not hits:
        sys.exit("ERROR no marked cell shows in the picture")
    color = bytes(int(args.color[index:index + 2], 16) for index in (0, 2, 4))
    radius = args.frame
    painted = set()
    for x, y in hits:
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if max(abs(dx), abs(dy)) >= radius - 1:
                    painted.add((x + dx, y + dy))
    for x, y in painted - hits:
        if 0 <= x < width and 0 <= y < height:
            base[y][x * channels:x * channels + 3] = color
    write_png(args.output, width, height, channels, base)
    print(f"{len(hits)} pixels marked")


def overlay(args):
    """The whole layout dimmed, with the pixels of the marked copy that
    differ from the empty one drawn over it in their own colours."""
    width, height, channels, base = read_png(args.base)
    pictures = [read_png(path) for path in (args.marked, args.empty)]
    for picture in pictures:
        if picture[:2] != (width, height):
            sys.exit("ERROR the pictures differ in size, so they were not drawn alike")
    marked_rows, empty_rows = pictures[0][3], pictures[1][3]
    other = pictures[0][2]
    hits = 0
    for y in range(height):
        row, marked, empty = base[y], marked_rows[y], empty_rows[y]
        for x in range(width):
            pixel = marked[x * other:x * other + 3]
            if pixel != empty[x * other:x * other + 3]:
                row[x * channels:x * channels + 3] = pixel
                hits += 1
            else:
                row[x * channels:x * channels + 3] = bytes(value * args.dim // 100
                                                           for value in row[x * channels:x * channels + 3])
    if not hits:
        sys.exit("ERROR no marked cell shows in the picture")
    write_png(args.output, width, height, channels, base)
    print(f"{hits} pixels drawn over the dimmed layout")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("strip")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--prefix", default="")
    command.add_argument("--cells", help="file of component names to keep as well")
    command.add_argument("--nets", help="file of net names whose wiring is kept")
    command.add_argument("--output", required=True)
    command = commands.add_parser("mark")
    command.add_argument("--base", required=True)
    command.add_argument("--marked", required=True)
    command.add_argument("--empty", required=True)
    command.add_argument("--frame", type=int, default=4)
    command.add_argument("--color", default="ff00ff")
    command.add_argument("--output", required=True)
    command = commands.add_parser("overlay")
    command.add_argument("--base", required=True)
    command.add_argument("--marked", required=True)
    command.add_argument("--empty", required=True)
    command.add_argument("--dim", type=int, default=30, help="percent of the base brightness kept")
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"strip": strip, "mark": mark, "overlay": overlay}[args.command](args)


if __name__ == "__main__":
    main()
