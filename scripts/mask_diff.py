#!/usr/bin/env python3
"""Layers and shapes that differ between two GDS files of the block: the mask order of a metal fix."""
import argparse
import hashlib
import os
import re
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from integration_common import rst_table
from layout_reader import LayoutError, statements

# Shapes of a net carry its name under this property when a DEF is read
NET_PROPERTY = "net"


class MaskError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def default_tech():
    flow = os.environ.get("FLOW_HOME")
    return os.path.join(flow, "platforms", "asap7", "KLayout", "asap7.lyt") if flow else None


def layer_names(tech):
    """Names of GDS layer/datatype pairs: the LEF/DEF layer map of the
    technology first, then the names of its layer properties."""
    try:
        root = ElementTree.parse(tech).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the technology {tech}: {error}")
    names = {}
    for element in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"{tech} maps no layer")

    properties = root.findtext("layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(tech), properties.strip())
        try:
            entries = ElementTree.parse(path).getroot().iter()
        except (OSError, ElementTree.ParseError) as error:
            raise MaskError(f"cannot read the layer properties {path}: {error}")
        for entry in entries:
            source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                key = (int(source.group(1)), int(source.group(2)))
                names.setdefault(key, re.sub(r" drawing$", "", label))
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, not one")
    if tops[0].bbox().empty():
        raise MaskError(f"{path} holds no shapes")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def compare(old, new, tile_um, threads):
    """Flat XOR of every layer/datatype, tile by tile; merged regions by layer."""
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    differences = {}
    for number, key in enumerate(sorted(layer_keys(old) | layer_keys(new))):
        for side, layout in (("old", old), ("new", new)):
            index = layout.find_layer(*key)
            source = db.Region() if index is None else layout.top_cell().begin_shapes_rec(index)
            processor.input(f"{side}{number}", source)
        differences[key] = db.Region()
        processor.output(f"diff{number}", differences[key])
        processor.queue(f"_output(diff{number}, old{number} ^ new{number})")
    processor.execute("mask comparison")
    for region in differences.values():
        region.merge()
    return {key: region for key, region in differences.items() if not region.is_empty()}


def read_def(path, tech, lefs):
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = NET_PROPERTY
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise MaskError(f"{path} gives {len(layout.top_cells())} top cells, not one")
    return layout


def via_points(path, nets):
    """(via, x, y) in DEF units of every via in the routing of the named
    nets, and the DEF's units per um."""
    units = None
    found = []
    for section, words in statements(path):
        if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if section != "NETS" or words[:1] != ["-"] or len(words) < 2 or plain(words[1]) not in nets:
            continue
        index = words.index("+") if "+" in words else len(words)
        point = None
        after_point = False
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                if end - index < 3:
                    raise MaskError(f"{path}: cannot read a point of net {words[1]}")
                x, y = words[index + 1:index + 3]
                if point is None and "*" in (x, y):
                    raise MaskError(f"{path}: net {words[1]} repeats a coordinate with no point before it")
                point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                after_point = True
                index = end + 1
            elif word == "RECT":
                after_point = False
                index = words.index(")", index) + 1
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                after_point = False
                index += 1
            elif word in ("+", "NEW"):
                point = None
                after_point = False
                index += 1
            elif after_point:
                orient = words[index + 1] if index + 1 < len(words) else ""
                if orient in ("S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise MaskError(f"{path}: via {word} of net {words[1]} is turned ({orient})")
                found.append((word, point[0], point[1]))
                after_point = False
                index += 2 if orient == "N" else 1
            else:
                index += 1
    if units is None:
        raise MaskError(f"{path}: no UNITS DISTANCE MICRONS")
    return found, units


def net_wiring(layout, path, nets):
    """Shapes of the named nets by layer. The DEF reader names the net of
    every wire but not of a via, so the vias are placed from the DEF's own
    routing."""
    top = layout.top_cell()
    wiring = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        for shape in top.shapes(index).each():
            net = shape.property(NET_PROPERTY)
            if net is not None and plain(str(net)) in nets and not shape.is_text():
                region.insert(shape.polygon)
        if not region.is_empty():
            wiring[(info.layer, info.datatype)] = region

    points, units = via_points(path, nets)
    scale = 1.0 / (units * layout.dbu)
    prefix = db.LEFDEFReaderConfiguration().via_cellname_prefix
    via_shapes = {}
    for via, x, y in points:
        if via not in via_shapes:
            cell = layout.cell(prefix + via)
            if cell is None:
                raise MaskError(f"{path}: via {via} has no cell in the layout read from it")
            via_shapes[via] = {}
            for index in layout.layer_indexes():
                region = db.Region(cell.begin_shapes_rec(index))
                if not region.is_empty():
                    info = layout.get_info(index)
                    via_shapes[via][(info.layer, info.datatype)] = region
        move = db.Trans(round(x * scale), round(y * scale))
        for key, region in via_shapes[via].items():
            wiring.setdefault(key, db.Region()).insert(region.transformed(move))
    for region in wiring.values():
        region.merge()
    return wiring


def nets_at(layout, key, region, limit=5):
    """Names of the nets whose wires on a layer touch a region."""
    index = layout.find_layer(*key)
    if index is None:
        return []
    found = set()
    for shape in layout.top_cell().shapes(index).each_overlapping(region.bbox()):
        net = shape.property(NET_PROPERTY)
        if net is None or shape.is_text() or plain(str(net)) in found:
            continue
        if not region.interacting(db.Region(shape.polygon)).is_empty():
            found.add(plain(str(net)))
            if len(found) >= limit:
                break
    return sorted(found)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def um_box(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the release that the fix starts from")
    parser.add_argument("--new", required=True, help="GDS of the fix")
    parser.add_argument("--tech", default=os.environ.get("KLAYOUT_TECH_FILE") or default_tech(),
                        help="KLayout technology of the kit, whose layer map names the layers")
    parser.add_argument("--layers", nargs="+", help="names of the layers that may change; any other that differs fails")
    parser.add_argument("--allowed-nets", help="nets that may change, one a line")
    parser.add_argument("--def-old", help="DEF of the old GDS, for the wiring of the allowed nets")
    parser.add_argument("--def-new", help="DEF of the new GDS")
    parser.add_argument("--lef", nargs="+", help="LEF files for the DEFs")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge, um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--boxes", type=int, default=10, help="differing shapes listed on each layer")
    parser.add_argument("--output", required=True, help="report (reStructuredText)")
    arguments = parser.parse_args()

    by_net = arguments.allowed_nets is not None
    if by_net and not (arguments.def_old and arguments.def_new and arguments.lef):
        print("ERROR --allowed-nets needs --def-old, --def-new and --lef")
        return 2
    if not arguments.tech:
        print("ERROR no KLayout technology (--tech or KLAYOUT_TECH_FILE)")
        return 2

    start = time.time()
    try:
        names = layer_names(arguments.tech)
        unknown = sorted(set(arguments.layers or []) - set(names.values()))
        if unknown:
            raise MaskError(f"layers in no layer map: {' '.join(unknown)}")
        old = read_gds(arguments.old)
        new = read_gds(arguments.new)
        if old.top_cell().name != new.top_cell().name:
            raise MaskError(f"the top cells differ: {old.top_cell().name} and {new.top_cell().name}")
        if abs(old.dbu - new.dbu) > 1e-12:
            raise MaskError(f"the database units differ: {old.dbu} and {new.dbu} um")
        nets = set()
        if by_net:
            with open(arguments.allowed_nets) as stream:
                nets = {plain(line.split("#")[0].strip()) for line in stream} - {""}
            if not nets:
                raise MaskError(f"{arguments.allowed_nets} names no net")
    except (OSError, MaskError) as error:
        print(f"ERROR {error}")
        return 2
    name_of = {key: names.get(key, f"{key[0]}/{key[1]}") for key in layer_keys(old) | layer_keys(new)}

    differences = compare(old, new, arguments.tile, arguments.threads)

    # Differences outside the allowed layers and nets
    faults = []
    outside = {}
    if arguments.layers:
        for key in sorted(differences):
            if name_of[key] not in arguments.layers:
                faults.append(f"{name_of[key]} ({key[0]}/{key[1]}) differs, and it may not change: "
                              f"{differences[key].count()} shapes in {um_box(differences[key].bbox(), old.dbu)} um")
    if by_net:
        layouts = []
        allowed = {}
        try:
            for path in (arguments.def_old, arguments.def_new):
                layouts.append(read_def(path, arguments.tech, arguments.lef))
                scale = db.ICplxTrans(layouts[-1].dbu / old.dbu)
                for key, region in net_wiring(layouts[-1], path, nets).items():
                    allowed.setdefault(key, db.Region()).insert(region.transformed(scale))
        except (OSError, ValueError, LayoutError, MaskError) as error:
            print(f"ERROR {error}")
            return 2
        if not allowed:
            print(f"ERROR no wiring of the nets of {arguments.allowed_nets} in either DEF")
            return 2
        for key, region in sorted(differences.items()):
            stray = region - allowed.get(key, db.Region())
            if stray.is_empty():
                continue
            outside[key] = stray
            culprits = set()
            for layout in layouts:
                local = stray.transformed(db.ICplxTrans(old.dbu / layout.dbu))
                culprits.update(nets_at(layout, key, local))
            faults.append(f"{name_of[key]}: {stray.count()} differing shapes lie outside the allowed nets' wiring, "
                          f"in {um_box(stray.bbox(), old.dbu)} um"
                          + (f", on {' '.join(sorted(culprits)[:5])}" if culprits else ""))
    total_seconds = time.time() - start

    # Report
    dbu = old.dbu
    um2 = dbu * dbu
    rows = []
    for key, region in sorted(differences.items()):
        rows.append([name_of[key], f"{key[0]}/{key[1]}", str(region.count()), f"{region.area() * um2:.4f}",
                     um_box(region.bbox(), dbu)] + ([str(outside[key].count()) if key in outside else "0"]
                                                     if by_net else []))
    lines = [f".. Generated by scripts/mask_diff.py from {arguments.old} and {arguments.new}.", "",
             "Mask differences", "================", ""]
    lines += paragraph(f"The GDS of the fix ({arguments.new}, sha256 {sha256(arguments.new)}) was compared with that of "
              f"the release it starts from ({arguments.old}, sha256 {sha256(arguments.old)}) layer by layer, "
              f"as flat geometry ({len(name_of)} layers and datatypes, in tiles of {arguments.tile:g} um). "
              "Texts (labels) are not compared, since they are no part of a mask.")
    if arguments.layers:
        lines += paragraph(f"Only these layers may change: {', '.join(arguments.layers)}.")
    if by_net:
        lines += paragraph(f"Every differing shape must lie within the wiring of the {len(nets)} nets of "
                           f"{arguments.allowed_nets}, as both DEFs ({arguments.def_old}, {arguments.def_new}) "
                           "give it.")
    if not differences:
        lines += ["No layer differs.", ""]
    else:
        lines += paragraph(f"The masks that change are those of the layers that differ: "
                           f"{', '.join(name_of[key] for key in sorted(differences))}. Each shape is a merged "
                           "region of the XOR, and the boxes are in um.")
        header = ["Layer", "GDS", "Shapes", "Area um2", "Bounding box"] + (["Outside the nets"] if by_net else [])
        lines += rst_table(header, rows) + [""]
        for key, region in sorted(differences.items()):
            shapes = sorted(region.each(), key=lambda polygon: (-polygon.area(), polygon.bbox().left))
            lines += paragraph(f"{name_of[key]}: " + ", ".join(um_box(polygon.bbox(), dbu)
                                                             for polygon in shapes[:arguments.boxes])
                               + (f" and {len(shapes) - arguments.boxes} more" if len(shapes) > arguments.boxes else ""))
    if faults:
        lines += ["The comparison fails:", ""] + [f"- {fault}" for fault in faults] + [""]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))

    for key, region in sorted(differences.items()):
        print(f"{name_of[key]:8s} {key[0]:3d}/{key[1]:<3d} {region.count():6d} shapes {region.area() * um2:10.4f} um2 "
              f"{um_box(region.bbox(), dbu)}")
    print(f"FIGURE mask_layers_changed {len(differences)}")
    print(f"FIGURE mask_shapes_changed {sum(region.count() for region in differences.values())}")
    print(f"FIGURE mask_compare_seconds {total_seconds:.0f}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    scope = []
    if arguments.layers:
        scope.append(f"on the allowed layers ({' '.join(arguments.layers)})")
    if by_net:
        scope.append(f"within the wiring of {len(nets)} allowed nets")
    print(f"PASS layers that differ: {len(differences)}" + (", all " + " and ".join(scope) if scope and differences else "")
          + f", written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
