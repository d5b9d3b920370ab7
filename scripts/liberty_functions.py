"""Cell functions read from Liberty files, for the ECO scripts.

Each cell becomes a Cell with its pin directions, the function of every
combinational output, the register model of an ff group (state variable,
next state, outputs in terms of the state) and the clock gate flag. Bus
pins of macros keep their width. Gzipped files are read as they are.
"""

import gzip
import re

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.functions = {}
        self.bus_width = {}
        self.state = None
        self.state_complement = None
        self.next_state = None
        self.clock_gate = False

    @property
    def register(self):
        return self.next_state is not None

    @property
    def combinational(self):
        return not self.register and not self.clock_gate and bool(self.functions) \
            and all(pin in self.functions for pin in self.outputs)


def parse_expression(text):
    """Parses a Liberty function into a nested tuple: ('var', name),
    ('const', 0|1), ('not', e), ('and', a, b), ('or', a, b), ('xor', a, b).
    Postfix ' is a complement and juxtaposition an AND."""
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("sym", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("sym", "+"), ("sym", "|")):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("sym", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("sym", "*"), ("sym", "&")):
                take()
                left = ("and", left, parse_unary())
            elif kind in ("var", "const") or (kind, value) in (("sym", "("), ("sym", "!")):
                left = ("and", left, parse_unary())
            else:
                return left

    def parse_unary():
        kind, value = take()
        if (kind, value) == ("sym", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("sym", "("):
            node = parse_or()
            if take() != ("sym", ")"):
                raise ValueError(f"unbalanced function: {text}")
        elif kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ValueError(f"cannot read function: {text}")
        while peek() == ("sym", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function: {text}")
    return tree


def python_source(tree, ones="ONES"):
    """numpy source of a tree over word arrays; names are looked up as given."""
    kind = tree[0]
    if kind == "var":
        return f"v['{tree[1]}']"
    if kind == "const":
        return ones if tree[1] else f"(~{ones})"
    if kind == "not":
        return f"(~{python_source(tree[1], ones)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(tree[1], ones)} {operator} {python_source(tree[2], ones)})"


def read_liberty(path, cells=None):
    """Adds the cells of one Liberty file to the dict cells and returns it."""
    cells = {} if cells is None else cells
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")

    types = {}
    stack = []
    cell = None
    group_pin = None
    for line in text.split("\n"):
        line = line.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell":
                cell = Cell(argument)
                cells[argument] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                group_pin = {"name": argument, "bus": kind == "bus"}
            elif kind == "ff" and cell is not None:
                names = [name.strip() for name in argument.split(",")]
                cell.state = names[0]
                cell.state_complement = names[1] if len(names) > 1 else None
            elif kind == "type":
                types[argument] = {}
            if line.endswith("}"):
                stack.pop()
                if kind in ("pin", "bus") and group_pin is not None:
                    finish_pin(cell, group_pin, types)
                    group_pin = None
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, argument = stack[-1]
            if kind == "type" and key in ("bit_width", "bit_from", "bit_to"):
                types[argument][key] = int(value)
            elif cell is not None and group_pin is not None and kind in ("pin", "bus") and len(stack) == 3:
                group_pin[key] = value
            elif cell is not None and kind == "ff":
                if key == "next_state":
                    cell.next_state = parse_expression(value)
            elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
        for _ in range(line.count("}") - line.count("{")):
            if not stack:
                break
            kind, argument = stack.pop()
            if kind in ("pin", "bus") and group_pin is not None and len(stack) == 2:
                finish_pin(cell, group_pin, types)
                group_pin = None
            elif kind == "cell":
                cell = None
    return cells


def finish_pin(cell, pin, types):
    name = pin["name"]
    direction = pin.get("direction")
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs.append(name)
    elif direction == "inout":
        cell.inputs.append(name)
    if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
        cell.clock_pins.add(name)
    if pin["bus"]:
        width = types.get(pin.get("bus_type"), {}).get("bit_width", 1)
        cell.bus_width[name] = width
    if direction == "output" and "function" in pin:
        cell.functions[name] = parse_expression(pin["function"])


def read_libraries(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    return cells
