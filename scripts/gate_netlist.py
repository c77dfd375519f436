# ------------------------------------------------------------------------------
# gate_netlist.py   structural netlist reader and cell model wrappers
# ------------------------------------------------------------------------------
"""Read flat or hierarchical gate netlists as written by the router into
modules, ports, wires and instances, with every connection split into bits.
Also writes the simulation wrappers that give the kit's LVT and SLVT cells the
function of their RVT twins, whose models are the only ones the PDK ships.
"""

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # names in header order
        self.direction = {}         # name -> input / output / inout
        self.width = {}             # name -> (msb, lsb) or None for a scalar
        self.instances = []         # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []           # (left bit, right bit)

    def bits(self, name):
        """Bit names of a port or wire, msb first."""
        span = self.width.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _statements(text):
    """Split on semicolons, keeping escaped names (which end at white space) whole."""
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def _name(token):
    # Escaped names keep their backslash so that they never meet a bus bit
    return token


def _expression_bits(module, tokens):
    """Bits of a connection: a net, a bit, a slice, a constant or a concatenation."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError("unclosed concatenation in %s" % module.name)
        bits, part, depth = [], [], 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += _expression_bits(module, part)
                part = []
                continue
            depth += (token == "{") - (token == "}")
            part.append(token)
        return bits + _expression_bits(module, part)
    if re.match(r"\d+'", tokens[0]):
        literal = tokens[0]
        size = int(literal.split("'")[0])
        base = literal.split("'")[1][0].lower()
        digits = literal.split("'")[1][1:].replace("_", "")
        if base == "b":
            value = digits.rjust(size, "0")[-size:]
        else:
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            value = format(number, "0%db" % size)[-size:]
        return ["1'b" + bit for bit in value]
    name = _name(tokens[0])
    if len(tokens) == 1:
        if name not in module.width and name not in module.direction:
            return [name]
        return module.bits(name)
    if tokens[1] == "[" and tokens[-1] == "]":
        inner = tokens[2:-1]
        if ":" in inner:
            split = inner.index(":")
            msb, lsb = int("".join(inner[:split])), int("".join(inner[split + 1:]))
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return ["%s[%d]" % (name, int("".join(inner)))]
    raise NetlistError("connection %r in %s not understood" % (" ".join(tokens), module.name))


def _declaration(module, tokens):
    kind = tokens[0]
    rest = tokens[1:]
    span = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        inner = rest[1:close]
        split = inner.index(":")
        span = (int("".join(inner[:split])), int("".join(inner[split + 1:])))
        rest = rest[close + 1:]
    for token in rest:
        if token == ",":
            continue
        name = _name(token)
        if kind in ("input", "output", "inout"):
            module.direction[name] = kind
        module.width[name] = span if span is not None else module.width.get(name)


def _instance(module, tokens):
    cell, name = tokens[0], _name(tokens[1])
    if tokens[2] != "(" or tokens[-1] != ")":
        raise NetlistError("instance %s of %s not understood" % (name, cell))
    body = tokens[3:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError("instance %s: only named connections are read" % name)
        pin = body[index + 1]
        depth, end = 0, index + 2
        while True:
            depth += (body[end] == "(") - (body[end] == ")")
            if depth == 0:
                break
            end += 1
        pins[pin] = _expression_bits(module, body[index + 3:end])
        index = end + 1
    module.instances.append((cell, name, pins))


def read(paths):
    """Modules of one or more netlists, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = _strip_comments(handle.read())
        module = None
        for tokens in _statements(text):
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                modules[module.name] = module
                module = None
                tokens = tokens[1:]
                if not tokens:
                    continue
            if tokens[0] == "module":
                module = Module(tokens[1])
                module.ports = [token for token in tokens[2:] if re.match(r"[A-Za-z_\\]", token)]
                continue
            if module is None:
                raise NetlistError("%s: text outside a module: %s" % (path, " ".join(tokens[:6])))
            if tokens[0] in ("input", "output", "inout", "wire"):
                _declaration(module, tokens)
            elif tokens[0] == "assign":
                split = tokens.index("=")
                left = _expression_bits(module, tokens[1:split])
                right = _expression_bits(module, tokens[split + 1:])
                if len(left) != len(right):
                    raise NetlistError("assign of unequal widths in %s" % module.name)
                module.assigns += list(zip(left, right))
            elif len(tokens) >= 3 and tokens[2] == "(":
                _instance(module, tokens)
            else:
                raise NetlistError("%s: statement not understood: %s" % (path, " ".join(tokens[:6])))
        if module is not None:
            raise NetlistError("%s: module %s has no endmodule" % (path, module.name))
    return modules


# ------------------------------------------------------------------------------
# Cell model wrappers
# ------------------------------------------------------------------------------
def kit_ports(model_paths):
    """Port order and directions of every RVT cell in the kit's models."""
    cells = {}
    for path in model_paths:
        with open(path) as handle:
            text = _strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            order = [port.strip() for port in header.split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            cells[name] = (order, direction)
    return cells


def write_wrappers(cells_used, model_paths, out_path):
    """Modules for the LVT and SLVT cells in cells_used, each an RVT instance."""
    ports = kit_ports(model_paths)
    lines = ["// Generated by scripts/gate_netlist.py: LVT and SLVT cells as their RVT twins", ""]
    for cell in sorted(cells_used):
        match = KIT_CELL.match(cell)
        if not match or match.group("flavor") == "R":
            continue
        twin = match.group("base") + "_ASAP7_75t_R"
        if twin not in ports:
            raise NetlistError("no RVT model for %s" % cell)
        order, direction = ports[twin]
        if not order:
            lines.append("module %s;\nendmodule\n" % cell)
            continue
        lines.append("module %s (%s);" % (cell, ", ".join(order)))
        for port in order:
            lines.append("  %s %s;" % (direction[port], port))
        connections = ", ".join(".%s(%s)" % (port, port) for port in order)
        lines.append("  %s twin (%s);" % (twin, connections))
        lines.append("endmodule\n")
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
