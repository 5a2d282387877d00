import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "attribute"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


def statements(found):
    current = []
    for token in found:
        current.append(token)
        if token[1] == ";" or (token[0] == "name" and token[1] == "endmodule"):
            yield current
            current = []
    if current:
        raise NetlistError(f"line {current[0][2]}: statement without an end")


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    """Reads one statement's tokens from the front."""

    def __init__(self, statement, path):
        self.items = statement
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: statement ends early")
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: '{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][2]

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, ranges):
        """Bits of a net expression, most significant first; None marks a constant or open bit."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(ranges)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is None or token in (")", ","):
            return []
        value = self.take()
        if re.match(r"\d", value):
            if "'" in value:
                width = int(value.split("'")[0] or 32)
                return [None] * width
            return [None] * 32
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return bits_of(value, ranges)


def read_modules(paths, modules=None):
    """Structural Verilog: modules, port directions, instances with named pins and assigns."""
    modules = {} if modules is None else modules
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(tokens(text, path)):
            reader = Reader(statement, path)
            keyword = reader.peek()
            if keyword == "module":
                reader.take()
                module = Module(reader.take())
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                modules[module.name] = module
                read_header(reader, module)
                continue
            if module is None:
                raise NetlistError(f"{path}:{reader.line()}: statement outside a module")
            if keyword == "endmodule":
                module = None
            elif keyword in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                read_declaration(reader, module)
            elif keyword == "assign":
                reader.take()
                while True:
                    left = reader.expression(module.ranges)
                    reader.take("=")
                    right = reader.expression(module.ranges)
                    if len(left) != len(right):
                        right = ([None] * len(left) + right)[-len(left):]
                    module.assigns += zip(left, right)
                    if reader.peek() != ",":
                        break
                    reader.take(",")
                reader.take(";")
            elif keyword in ("timeunit", "timeprecision"):
                continue
            else:
                read_instance(reader, module)
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def read_header(reader, module):
    if reader.peek() == "#":
        raise NetlistError(f"{reader.path}:{reader.line()}: parameters of {module.name} are not read")
    if reader.peek() == "(":
        reader.take("(")
        direction = None
        while reader.peek() != ")":
            value = reader.take()
            if value in ("input", "output", "inout"):
                direction = value
                continue
            if value in ("wire", "logic", "reg", ","):
                continue
            if value == "[":
                reader.index -= 1
                width = reader.range()
                name = reader.take()
                module.ranges[name] = width
                value = name
            module.ports.append(value)
            if direction:
                module.directions[value] = direction
        reader.take(")")
    reader.take(";")


def read_declaration(reader, module):
    kind = reader.take()
    width = None
    while reader.peek() in ("wire", "logic", "reg", "signed"):
        reader.take()
    if reader.peek() == "[":
        width = reader.range()
    while True:
        name = reader.take()
        if width is not None:
            module.ranges[name] = width
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        if reader.peek() == "[":
            raise NetlistError(f"{reader.path}:{reader.line()}: memory {name} in a netlist")
        if reader.peek() == "=":
            raise NetlistError(f"{reader.path}:{reader.line()}: initialised net {name}")
        if reader.peek() != ",":
            break
        reader.take(",")
    reader.take(";")


def read_instance(reader, module):
    line = reader.line()
    cell = reader.take()
    if reader.peek() == "#":
        reader.take("#")
        depth = 0
        while True:
            value = reader.take()
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                break
    name = reader.take()
    if not re.match(r"[A-Za-z_\\]", cell) or not re.match(r"[A-Za-z_\\]", name):
        raise NetlistError(f"{reader.path}:{line}: cannot read the statement at '{cell} {name}'")
    reader.take("(")
    pins = {}
    while reader.peek() != ")":
        if reader.peek() != ".":
            raise NetlistError(f"{reader.path}:{line}: instance {name} connects pins by order")
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        pins[pin] = reader.expression(module.ranges)
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(cell, name, pins))


def cell_pins(model_paths):
    """Pin directions of every cell model, from its port declarations."""
    directions = {}
    pattern = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.DOTALL)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|\binput\b|\boutput\b|\binout\b)")
    for path in model_paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in pattern.finditer(text):
            pins = {}
            for kind, names in declaration.findall(match.group(2)):
                for name in re.split(r"[\s,]+", names.strip()):
                    if name and name not in ("logic", "wire", "reg"):
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions
