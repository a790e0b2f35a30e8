"""Statements of the VIAS, SPECIALNETS and NETS sections of a DEF file."""

import re

SECTIONS = ("VIAS", "SPECIALNETS", "NETS")

# Keywords that start the wiring of a net, and the other attributes that a
# net statement may carry
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
              "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "SPACING",
              "WIDTH", "RECT", "POLYGON", "VIA"}
# Attributes that set or add to the net's shapes
GEOMETRY = {"NONDEFAULTRULE", "WIDTH", "SPACING", "RECT", "POLYGON", "VIA"}
# Keywords after '+' inside special wiring
SPECIAL_WIRING = {"SHAPE", "MASK", "STYLE"}


class DefError(Exception):
    pass


class Statement:
    """One '- NAME ... ;' statement: its line range and its parts."""

    def __init__(self, path, first, lines):
        self.first = first
        self.last = first + len(lines) - 1
        self.lines = lines
        tokens = b" ".join(lines).decode("latin-1").split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"{path}:{first + 1}: unreadable statement")
        self.name = tokens[1]
        self.tokens = tokens[2:-1]
        self.where = f"{path}:{first + 1}"

    def text(self):
        return b"\n".join(self.lines)


class Net(Statement):
    """A net: its connections, attributes and wiring elements."""

    def __init__(self, path, first, lines, special):
        super().__init__(path, first, lines)
        tokens = self.tokens
        self.connections = []
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            try:
                end = tokens.index(")", index)
            except ValueError:
                raise DefError(f"{self.where}: unreadable connection of {self.name}")
            self.connections.append(" ".join(tokens[index + 1:end]))
            index = end + 1
        self.attributes = []
        self.wiring = []
        element = None
        while index < len(tokens):
            token = tokens[index]
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and keyword in ROUTING:
                status = keyword
                element = [status]
                self.wiring.append(element)
                index += 2
                continue
            if token == "+" and keyword in ATTRIBUTES:
                element = None
                group = [keyword]
                self.attributes.append(group)
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    group.append(tokens[index])
                    index += 1
                continue
            if element is None or (token == "+" and not (special and keyword in SPECIAL_WIRING)):
                raise DefError(f"{self.where}: unreadable part '{token} {keyword}' of net {self.name}")
            if token == "NEW":
                element = [status]
                self.wiring.append(element)
            else:
                element.append(token)
            index += 1
        self.wiring = [tuple(part) for part in self.wiring]

    def routed(self):
        return any(len(element) > 1 for element in self.wiring)

    def wiring_key(self):
        shapes = [tuple(group) for group in self.attributes if group[0] in GEOMETRY]
        return tuple(sorted(self.wiring)), tuple(sorted(shapes))

    def header(self):
        """Connections and attributes other than the wiring"""
        return sorted(self.connections), sorted(tuple(group) for group in self.attributes)


class Section:
    def __init__(self, name, start, end, count):
        self.name = name
        self.start = start
        self.end = end
        self.count = count
        self.statements = {}


class DefFile:
    """The lines of a DEF file, as bytes, and its parsed sections."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, "rb") as handle:
                self.lines = handle.read().split(b"\n")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        self.sections = {}
        name = None
        for number, line in enumerate(self.lines):
            text = line.decode("latin-1").strip()
            match = re.fullmatch(r"(VIAS|SPECIALNETS|NETS) (\d+) ;", text)
            if match and name is None:
                name = match.group(1)
                section = Section(name, number, None, int(match.group(2)))
            elif name is not None and text == f"END {name}":
                section.end = number
                self._read(section)
                self.sections[name] = section
                name = None
        if name is not None:
            raise DefError(f"{path}: section {name} has no end")
        for required in ("SPECIALNETS", "NETS"):
            if required not in self.sections:
                raise DefError(f"{path}: no {required} section")

    def _read(self, section):
        statement = None
        for number in range(section.start + 1, section.end):
            line = self.lines[number]
            text = line.decode("latin-1").strip()
            if statement is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise DefError(f"{self.path}:{number + 1}: unreadable line in {section.name}: {text[:60]}")
                statement = [number, []]
            statement[1].append(line)
            if text.endswith(";") and not text.endswith("\\;"):
                self._add(section, statement[0], statement[1])
                statement = None
        if statement is not None:
            raise DefError(f"{self.path}:{statement[0] + 1}: statement in {section.name} has no end")
        if len(section.statements) != section.count:
            raise DefError(f"{self.path}: {section.name} declares {section.count} statements "
                           f"and holds {len(section.statements)}")

    def _add(self, section, first, lines):
        if section.name == "VIAS":
            item = Statement(self.path, first, lines)
        else:
            item = Net(self.path, first, lines, section.name == "SPECIALNETS")
        if item.name in section.statements:
            raise DefError(f"{item.where}: {section.name} names {item.name} twice")
        section.statements[item.name] = item

    @property
    def nets(self):
        return self.sections["NETS"].statements

    @property
    def special_nets(self):
        return self.sections["SPECIALNETS"].statements

    @property
    def vias(self):
        section = self.sections.get("VIAS")
        return section.statements if section else {}


def read_names(path):
    """Net names, one a line; blank lines are skipped"""
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not names:
        raise DefError(f"{path}: no net listed")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names
