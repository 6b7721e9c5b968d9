# Structural Verilog reader for the project's own netlist checks

import re

ASAP7_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "line_comment", "block_comment", "attribute"):
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == "symbol" and token[1] == ";":
            yield statement
            statement = []
        elif token[0] == "name" and token[1] == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"line {statement[0][2]}: statement without ';' at the end of the file")


class Cursor:
    def __init__(self, statement):
        self.tokens = statement
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"line {self.tokens[-1][2]}: statement ends early")
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)


def parse_range(cursor):
    cursor.take("[")
    msb = int(cursor.take()[1])
    cursor.take(":")
    lsb = int(cursor.take()[1])
    cursor.take("]")
    return msb, lsb


def parse_expression(cursor):
    """Bits of a connection or assignment, most significant first."""
    kind, value, line = cursor.peek()
    if value == "{":
        cursor.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(cursor))
            if cursor.peek()[1] == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    if kind == "number":
        cursor.take()
        return constant_bits(value, line)
    if kind in ("name", "escaped"):
        cursor.take()
        if cursor.peek()[1] == "[":
            cursor.take("[")
            high = int(cursor.take()[1])
            if cursor.peek()[1] == ":":
                cursor.take(":")
                low = int(cursor.take()[1])
                cursor.take("]")
                step = -1 if high >= low else 1
                return [("net", value, index) for index in range(high, low + step, step)]
            cursor.take("]")
            return [("net", value, high)]
        return [("net", value, None)]
    raise NetlistError(f"line {line}: cannot read expression at {value!r}")


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [("const", "0", None)] * 32 if text == "0" else [("const", bit, None) for bit in format(int(text), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        if not digits.isdigit():
            raise NetlistError(f"line {line}: unsupported constant {text}")
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [("const", bit, None) for bit in bits]


def parse(path):
    """All modules of a netlist file, by name. Raises NetlistError on anything it cannot read."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in split_statements(tokenize(text)):
        if not statement:
            continue
        cursor = Cursor(statement)
        kind, word, line = cursor.peek()
        if word == "endmodule" and kind == "name":
            if module is None:
                raise NetlistError(f"line {line}: endmodule outside a module")
            modules[module.name] = module
            module = None
            cursor.take()
            if not cursor.done():
                statement = statement[1:]
                cursor = Cursor(statement)
                kind, word, line = cursor.peek()
            else:
                continue
        if word == "module" and kind == "name":
            if module is not None:
                raise NetlistError(f"line {line}: module inside module {module.name}")
            cursor.take()
            module = Module(cursor.take()[1])
            if cursor.peek()[1] == "(":
                cursor.take("(")
                while cursor.peek()[1] != ")":
                    token = cursor.take()
                    if token[1] in DECLARATIONS or token[1] in (",", "[", "]", ":") or token[0] == "number":
                        continue
                    module.ports.append(token[1])
                cursor.take(")")
            if not cursor.done():
                raise NetlistError(f"line {line}: unread text in the header of module {module.name}")
            continue
        if module is None:
            raise NetlistError(f"line {line}: text outside a module: {word!r}")
        if kind == "name" and word in DECLARATIONS:
            direction = None
            while cursor.peek()[0] == "name" and cursor.peek()[1] in DECLARATIONS:
                token = cursor.take()[1]
                if token in ("input", "output", "inout"):
                    direction = token
            width = None
            if cursor.peek()[1] == "[":
                width = parse_range(cursor)
            while not cursor.done():
                name = cursor.take()
                if name[0] not in ("name", "escaped"):
                    raise NetlistError(f"line {name[2]}: cannot read declaration at {name[1]!r}")
                if width is not None:
                    module.widths[name[1]] = width
                if direction:
                    module.directions[name[1]] = direction
                if cursor.peek()[1] == "=":
                    cursor.take("=")
                    module.assigns.append(([("net", name[1], None)], parse_expression(cursor)))
                if not cursor.done():
                    cursor.take(",")
            continue
        if kind == "name" and word == "assign":
            cursor.take()
            while True:
                left = parse_expression(cursor)
                cursor.take("=")
                right = parse_expression(cursor)
                module.assigns.append((left, right))
                if cursor.done():
                    break
                cursor.take(",")
            continue
        if kind in ("name", "escaped"):
            cell = cursor.take()[1]
            if cursor.peek()[1] == "#":
                depth = 0
                cursor.take("#")
                while True:
                    token = cursor.take()[1]
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            name_token = cursor.take()
            if name_token[0] not in ("name", "escaped"):
                raise NetlistError(f"line {name_token[2]}: cannot read instance of {cell}")
            pins = {}
            cursor.take("(")
            position = 0
            while cursor.peek()[1] != ")":
                if cursor.peek()[1] == ".":
                    cursor.take(".")
                    pin = cursor.take()[1]
                    cursor.take("(")
                    pins[pin] = [] if cursor.peek()[1] == ")" else parse_expression(cursor)
                    cursor.take(")")
                else:
                    pins[position] = parse_expression(cursor)
                position += 1
                if cursor.peek()[1] == ",":
                    cursor.take(",")
            cursor.take(")")
            if not cursor.done():
                raise NetlistError(f"line {line}: unread text after instance {name_token[1]}")
            module.instances.append(Instance(cell, name_token[1], pins, line))
            continue
        raise NetlistError(f"line {line}: cannot read statement starting {word!r}")
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if not modules:
        raise NetlistError("no module in the file")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"module {name} is not in the netlist")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


def bit_names(module, bits):
    """Scalar names of the bits of an expression, whole vectors expanded by their declared range."""
    names = []
    for kind, value, index in bits:
        if kind == "const":
            names.append("1'b" + value)
        elif index is None and value in module.widths:
            msb, lsb = module.widths[value]
            step = -1 if msb >= lsb else 1
            names.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
        elif index is None:
            names.append(value)
        else:
            names.append(f"{value}[{index}]")
    return names


def flatten_counts(modules, top):
    """Leaf cell counts under the top, submodules multiplied out."""
    counts = {}

    def visit(module, factor, trail):
        for instance in module.instances:
            if instance.cell in modules:
                if instance.cell in trail:
                    raise NetlistError(f"module {instance.cell} instantiates itself")
                visit(modules[instance.cell], factor, trail | {instance.cell})
            else:
                counts[instance.cell] = counts.get(instance.cell, 0) + factor

    visit(top, 1, {top.name})
    return counts
