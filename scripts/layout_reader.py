"""Readers for the LEF cell views and a placed or routed DEF."""
import gzip


class LayoutError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    """Class, size and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise LayoutError("no MACRO in the LEF files " + " ".join(paths))
    return macros


def statements(path):
    """Yield (section, words) for each statement of a DEF, one at a time."""
    section = None
    words = []
    with open_text(path) as stream:
        for line in stream:
            for word in line.split():
                if word == ";":
                    yield section, words
                    if words[:1] == ["END"] and len(words) == 2:
                        section = None
                    elif words and words[0] in SECTIONS:
                        section = words[0]
                    words = []
                else:
                    words.append(word)
            # END lines carry no semicolon
            if len(words) == 2 and words[0] == "END":
                yield section, words
                section = None
                words = []
    if words:
        raise LayoutError(f"{path}: the last statement has no end")


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
            "SCANCHAINS", "GCELLGRID", "STYLES")


def read_def(path, nets=False, special=False):
    """Components, pins, and optionally net connections and special wires."""
    design = {"dbu": None, "die": None, "components": {}, "pins": {},
              "nets": {}, "special": {}}
    for section, words in statements(path):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            design["components"][words[1]] = {"master": words[2], "status": status}
        elif section == "PINS":
            design["pins"][words[1]] = words[words.index("NET") + 1] if "NET" in words else None
        elif section == "NETS" and nets:
            design["nets"][words[1]] = connections(words)
        elif section == "SPECIALNETS" and special:
            design["special"][words[1]] = special_wires(words)
    if design["dbu"] is None or design["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise LayoutError(f"{path}: no components")
    if nets and not design["nets"]:
        raise LayoutError(f"{path}: no nets")
    return design


def connections(words):
    """(component, pin) pairs of a net statement, which come before its options."""
    terms = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return terms


def special_wires(words):
    """Wire segments of a special net: (layer, width, shape, (x0, y0), (x1, y1))."""
    wires = []
    index = 0
    layer = None
    width = 0
    shape = ""
    points = []

    def close():
        for start, end in zip(points, points[1:]):
            wires.append((layer, width, shape, start, end))

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
            close()
            layer = words[index + 1]
            width = int(words[index + 2])
            shape = ""
            points = []
            index += 3
            continue
        if word == "SHAPE":
            shape = words[index + 1]
            index += 2
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON", "USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            close()
            points = []
            layer = None if words[index + 1] in ("RECT", "POLYGON") else layer
        index += 1
    close()
    return wires


def cell_kind(macro):
    """'macro', 'physical' (tap, fill, decap, spacer) or 'cell'."""
    kind = macro["class"].split()
    if not kind:
        return "cell"
    if kind[0] in ("BLOCK", "RING", "PAD", "COVER"):
        return "macro"
    if kind[0] == "CORE" and len(kind) > 1 and kind[1] in ("WELLTAP", "SPACER", "ANTENNACELL"):
        return "physical"
    if kind[0] == "ENDCAP":
        return "physical"
    return "cell"


def display(name):
    """A DEF name without its escapes."""
    return name.replace("\\", "")
