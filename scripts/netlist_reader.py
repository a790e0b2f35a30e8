"""Reader for a flat gate-level Verilog netlist as the layout tools write it."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def plain(name):
    """Escaped identifiers lose their backslash: \\u_a.b[3] -> u_a.b[3]"""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports and instances of the single module of a flat netlist.

    Each instance is (master, {pin: net}); a bus pin tied to a concatenation
    gives one entry per bit, most significant first, as pin[index].
    """
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if not statements or statements[0][:1] != ["module"]:
        raise NetlistError(f"{path}: no module")
    module = statements[0][1]
    ports = {}
    instances = {}
    for words in statements[1:]:
        if not words or words[0] in ("endmodule",):
            continue
        if words[0] in KEYWORDS:
            if words[0] == "assign":
                raise NetlistError(f"{path}: assign statements are not read: {' '.join(words[:6])}")
            if words[0] in ("input", "output", "inout"):
                high = low = None
                names = words[1:]
                if names[:1] == ["["]:
                    high, low = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name != ",":
                        ports[plain(name)] = (words[0], high, low)
            continue
        if words[0] == "endmodule":
            continue
        master, name = words[0], plain(words[1])
        if words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"{path}: cannot read the instance {name}")
        instances[name] = (master, connections(words[3:-1], name))
    return module, ports, instances


def connections(words, instance):
    pins = {}
    index = 0
    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise NetlistError(f"cannot read the pins of {instance} near {' '.join(words[index:index + 4])}")
        pin = words[index + 1]
        depth = 0
        end = index + 2
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = expression(words[index + 3:end])
        if len(nets) == 1:
            pins[pin] = nets[0]
        elif len(nets) > 1:
            for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                pins[f"{pin}[{bit}]"] = net
        index = end + 1
    return pins


def expression(words):
    """Nets of a connection: a name, a bit of a bus, a constant or a concatenation."""
    if not words:
        return []
    if words[0] == "{":
        nets = []
        item = []
        for word in words[1:]:
            if word in (",", "}"):
                nets += expression(item)
                item = []
            else:
                item.append(word)
        return nets
    name = plain(words[0])
    constant = re.match(r"(\d+)'", name)
    if constant:
        return [f"constant {name}"] * int(constant.group(1))
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if len(words) != 1:
        raise NetlistError(f"cannot read the connection {' '.join(words)}")
    return [name]
