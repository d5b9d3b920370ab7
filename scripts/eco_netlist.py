"""Flat gate netlists for the ECO scripts: reading, bit-parallel simulation
and writing back with edits.

A netlist is read into nets, ports and instances. Its model gives every net
a driver (an input port, a cell output or a free variable) and evaluates the
combinational cells level by level on numpy words, each bit one pattern.
Registers, macros, clock gates and cells named as cut points are not
evaluated: their outputs are variables, shared between two netlists by name.
"""

import re
import zlib

import numpy as np

from liberty_functions import python_source

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhH][0-9a-fA-F_]+|[(){},.:\[\]=]|\d+")
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*(\[\d+\])?$")
CONSTANTS = {"1'b0": 0, "1'b1": 1}
SCAN_OUT = "scan_out"


def clean(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def verilog_name(name):
    """The netlist spelling of an instance or net name."""
    if name in CONSTANTS or SIMPLE.match(name):
        return name
    return "\\" + name + " "


class Instance:
    __slots__ = ("name", "master", "pins", "statement")

    def __init__(self, name, master, pins, statement):
        self.name = name
        self.master = master
        self.pins = pins
        self.statement = statement


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            raise SystemExit(f"{path}: no module header")
        self.module = clean(header.group(1))
        self.header_ports = [clean(port.strip()) for port in header.group(2).split(",") if port.strip()]
        body = text[header.end():text.rindex("endmodule")]

        self.net_index = {}
        self.net_names = []
        self.buses = {}
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.aliases = []
        self.statements = []
        for statement in body.split(";"):
            stripped = statement.strip()
            if not stripped:
                continue
            self.statements.append(stripped)
            keyword = stripped.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, stripped)
            elif keyword == "assign":
                left, right = stripped[len("assign"):].split("=", 1)
                for a, b in zip(self.bits(clean(left.strip())), self.bits(clean(right.strip()))):
                    self.aliases.append((a, b))
            else:
                self.read_instance(stripped, len(self.statements) - 1)

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [self.net(f"{name}[{bit}]") for bit in range(high, low + step, step)]
        return [self.net(name)]

    def declare(self, keyword, statement):
        rest = statement[len(keyword):].strip()
        width = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest, re.S)
        names = width.group(3) if width else rest
        for name in names.split(","):
            name = clean(name.strip())
            if not name:
                continue
            if width:
                self.buses[name] = (int(width.group(1)), int(width.group(2)))
            if keyword != "wire":
                self.ports[name] = keyword
                self.port_order.append(name)
            self.bits(name)

    def read_instance(self, statement, number):
        tokens = [clean(token) for token in TOKEN.findall(statement)]
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"{self.path}: cannot read the statement '{statement[:80]}'")
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            assert tokens[position + 2] == "(", statement[:80]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.extend(self.bits(tokens[position]))
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.extend(self.bits(tokens[position]))
                position += 1
            assert tokens[position] == ")", statement[:80]
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            if nets:
                pins[pin] = nets
        self.instances.append(Instance(name, master, pins, number))

    def port_bits(self, direction):
        found = []
        for name in self.port_order:
            if self.ports[name] == direction:
                for index in self.bits(name):
                    found.append((self.net_names[index], index))
        return found


def group_of(name):
    """The bus or register group of a variable, for the word densities."""
    name = re.sub(r"\$[^/]*", "", name)
    return re.sub(r"\[\d+\]", "", name)


class Stimulus:
    """Words of the free variables. Every bus (group) takes in each word a
    density of its own: uniform, sparse (1 in 4 to 1 in 32) or dense, so
    that wide decodes and saturations are reached."""

    def __init__(self, words, seed):
        self.random_words = words
        self.words = words
        self.seed = seed
        self.cache = {}
        self.group_plan = {}
        self.patterns = []

    def add_patterns(self, patterns):
        """Adds words whose bits follow the given assignments (name -> bit),
        one pattern a bit, with uniform bits for every other variable."""
        self.patterns.extend(patterns)
        self.words = self.random_words + (len(self.patterns) + 63) // 64
        self.cache = {}

    def plan(self, group):
        plan = self.group_plan.get(group)
        if plan is None:
            rng = np.random.default_rng([self.seed, zlib.crc32(group.encode()), 1])
            kinds = rng.choice(6, size=self.random_words, p=[0.4, 0.1, 0.1, 0.1, 0.15, 0.15])
            plan = self.group_plan[group] = kinds
        return plan

    def value(self, name):
        word = self.cache.get(name)
        if word is not None:
            return word
        rng = np.random.default_rng([self.seed, zlib.crc32(name.encode()), 2])
        draws = rng.integers(0, 2**64, size=(5, self.random_words), dtype=np.uint64)
        kinds = self.plan(group_of(name))
        uniform = draws[0]
        sparse2 = draws[0] & draws[1]
        sparse3 = sparse2 & draws[2]
        sparse5 = sparse3 & draws[3] & draws[4]
        word = np.where(kinds == 0, uniform,
               np.where(kinds == 1, sparse2,
               np.where(kinds == 2, sparse5,
               np.where(kinds == 3, ~sparse2,
               np.where(kinds == 4, ~sparse5, sparse3)))))
        if self.patterns:
            extra = rng.integers(0, 2**64, size=self.words - self.random_words, dtype=np.uint64)
            for index, pattern in enumerate(self.patterns):
                bit = pattern.get(name)
                if bit is not None:
                    mask = np.uint64(1 << (index % 64))
                    if bit:
                        extra[index // 64] |= mask
                    else:
                        extra[index // 64] &= ~mask
            word = np.concatenate([word, extra])
        self.cache[name] = word
        return word


class Model:
    """The simulation model of one netlist.

    registers: name -> (instance, cell); boxes: macro and clock gate
    instances by name; variables: net -> variable name (or a constant).
    Instances of cut_points (a function of the instance name) have their
    outputs as variables named by the instance."""

    def __init__(self, netlist, cells, constants=None, cut_point=None, ignored=None, side="x"):
        self.netlist = netlist
        self.cells = cells
        self.side = side
        constants = constants or {}
        nets = len(netlist.net_names)
        parent = list(range(nets))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for a, b in netlist.aliases:
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb
        self.root = [find(index) for index in range(nets)]

        self.driver = {}
        self.sinks = {}
        self.variable = {}
        self.gates = []
        self.registers = {}
        self.boxes = {}
        self.skipped = []
        self.spares = []
        self.dropped = {}

        for name, index in netlist.port_bits("input"):
            root = self.root[index]
            port = name
            if re.sub(r"\[\d+\]$", "", port) in constants:
                self.variable[root] = ("const", constants[re.sub(r"\[\d+\]$", "", port)])
            else:
                self.variable[root] = ("var", "port:" + port)
            self.driver[root] = ("port", port)
        for name, value in CONSTANTS.items():
            if name in netlist.net_index:
                self.variable[self.root[netlist.net_index[name]]] = ("const", value)

        for number, instance in enumerate(netlist.instances):
            if not instance.pins:
                self.dropped[instance.master] = self.dropped.get(instance.master, 0) + 1
                continue
            cell = cells.get(instance.master)
            if cell is None:
                raise SystemExit(f"{netlist.path}: no Liberty cell for {instance.master} ({instance.name})")
            pins = {pin: [self.root[i] for i in nets] for pin, nets in instance.pins.items()}
            for pin, nets in pins.items():
                if pin in cell.inputs:
                    for bit, net in enumerate(nets):
                        self.sinks.setdefault(net, []).append((number, pin, bit))
            if ignored and ignored(instance.name):
                self.spares.append(number)
                self.set_outputs(number, cell, pins, lambda pin, bit: ("var", f"{side}:spare:{instance.name}/{pin}"))
                continue
            if cut_point and cut_point(instance.name):
                if cell.outputs and all(pin in cell.functions for pin in cell.outputs) and not cell.inputs:
                    self.set_outputs(number, cell, pins, lambda pin, bit: ("var", "cut:" + instance.name))
                    continue
            if cell.register:
                self.registers[instance.name] = (number, cell)
                state = "reg:" + instance.name
                for pin in cell.outputs:
                    if pin in pins:
                        tree = cell.functions[pin]
                        if tree == ("var", cell.state):
                            self.set_output(pins[pin][0], number, pin, ("var", state))
                        elif tree == ("var", cell.state_complement):
                            self.set_output(pins[pin][0], number, pin, ("nvar", state))
                        else:
                            raise SystemExit(f"{instance.master}: output {pin} is not the state")
                continue
            if cell.combinational:
                if not any(pin in pins for pin in cell.outputs):
                    self.skipped.append(number)
                    continue
                self.gates.append(number)
                for pin in cell.outputs:
                    if pin in pins:
                        self.set_output(pins[pin][0], number, pin, None)
                continue
            self.boxes[instance.name] = (number, cell)
            kind = "cg" if cell.clock_gate else "box"
            self.set_outputs(number, cell, pins, lambda pin, bit: ("var", f"{kind}:{instance.name}/{pin}[{bit}]"))
        self.pins = {number: {pin: [self.root[i] for i in nets] for pin, nets in netlist.instances[number].pins.items()}
                     for number in range(len(netlist.instances))}

    def set_output(self, net, number, pin, variable):
        if net in self.driver:
            raise SystemExit(f"{self.netlist.path}: net {self.netlist.net_names[net]} has two drivers")
        self.driver[net] = ("cell", number, pin)
        if variable is not None:
            self.variable[net] = variable

    def set_outputs(self, number, cell, pins, name):
        for pin in cell.outputs:
            for bit, net in enumerate(pins.get(pin, [])):
                self.set_output(net, number, pin, name(pin, bit))

    def order(self):
        """Combinational gates in levels; raises on a loop."""
        level = {}
        gate_of = {}
        for number in self.gates:
            for pin in self.cells[self.netlist.instances[number].master].outputs:
                for net in self.pins[number].get(pin, []):
                    gate_of[net] = number
        inputs = {}
        for number in self.gates:
            cell = self.cells[self.netlist.instances[number].master]
            inputs[number] = [gate_of[net] for pin in cell.inputs for net in self.pins[number].get(pin, [])
                              if net in gate_of]
        state = {}
        for start in self.gates:
            if start in level:
                continue
            stack = [(start, 0)]
            while stack:
                number, index = stack.pop()
                if index == 0:
                    if state.get(number) == 1:
                        raise SystemExit(f"{self.netlist.path}: combinational loop at {self.netlist.instances[number].name}")
                    state[number] = 1
                children = inputs[number]
                while index < len(children) and children[index] in level:
                    index += 1
                if index < len(children):
                    child = children[index]
                    if state.get(child) == 1:
                        raise SystemExit(f"{self.netlist.path}: combinational loop at {self.netlist.instances[number].name}")
                    stack.append((number, index + 1))
                    stack.append((child, 0))
                else:
                    level[number] = 1 + max((level[c] for c in children), default=0)
                    state[number] = 2
        self.level = level
        self.gate_of = gate_of
        return level


_compiled = {}


def function_of(cell, pin):
    key = (cell.name, pin)
    code = _compiled.get(key)
    if code is None:
        code = _compiled[key] = eval("lambda v, ONES: " + python_source(cell.functions[pin]))
    return code


class Simulation:
    """Signatures of every net of a model under one stimulus."""

    def __init__(self, model, stimulus, extra=None):
        self.model = model
        words = stimulus.words
        self.ones = np.full(words, np.uint64(2**64 - 1), dtype=np.uint64)
        nets = len(model.netlist.net_names)
        self.values = np.zeros((nets, words), dtype=np.uint64)
        for net, (kind, *rest) in model.variable.items():
            self.values[net] = self.leaf(kind, rest[0], stimulus)
        undriven = [net for net in range(nets)
                    if model.root[net] == net and net not in model.driver and net not in model.variable]
        for net in undriven:
            self.values[net] = stimulus.value(f"{model.side}:open:{model.netlist.net_names[net]}")
        if not hasattr(model, "level"):
            model.order()
        groups = {}
        for number in model.gates:
            groups.setdefault((model.level[number], model.netlist.instances[number].master), []).append(number)
        for (level, master), numbers in sorted(groups.items()):
            self.evaluate(numbers, model.cells[master])
        for net in range(nets):
            if model.root[net] != net:
                self.values[net] = self.values[model.root[net]]

    def leaf(self, kind, value, stimulus):
        if kind == "const":
            return self.ones.copy() if value else np.zeros_like(self.ones)
        word = stimulus.value(value)
        return ~word if kind == "nvar" else word

    def evaluate(self, numbers, cell):
        model = self.model
        pins = [model.pins[n] for n in numbers]
        v = {}
        for pin in cell.inputs:
            v[pin] = self.values[[p[pin][0] for p in pins]]
        for pin in cell.outputs:
            targets = [(row, p[pin][0]) for row, p in enumerate(pins) if pin in p]
            if not targets:
                continue
            result = function_of(cell, pin)(v, self.ones)
            rows = [row for row, _ in targets]
            self.values[[net for _, net in targets]] = result[rows] if len(rows) != len(numbers) else result

    def tree_value(self, tree, pins, overrides=None):
        """Value of a Liberty tree whose variables are pins of an instance."""
        kind = tree[0]
        if kind == "var":
            if overrides and tree[1] in overrides:
                return overrides[tree[1]]
            return self.values[pins[tree[1]][0]]
        if kind == "const":
            return self.ones if tree[1] else np.zeros_like(self.ones)
        if kind == "not":
            return ~self.tree_value(tree[1], pins, overrides)
        a = self.tree_value(tree[1], pins, overrides)
        b = self.tree_value(tree[2], pins, overrides)
        return a & b if kind == "and" else a | b if kind == "or" else a ^ b


def compare_points(model, paired_registers, paired_boxes):
    """Compare points of a model: (name, kind, instance, pin, bit, net)."""
    points = []
    for name in sorted(paired_registers):
        number, cell = model.registers[name]
        points.append(("reg:" + name, "reg", number, None, 0, None))
    for name, index in model.netlist.port_bits("output"):
        if re.sub(r"\[\d+\]$", "", name) == SCAN_OUT:
            continue
        points.append(("out:" + name, "out", None, None, 0, model.root[index]))
    for name in sorted(paired_boxes):
        number, cell = model.boxes[name]
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            for bit, net in enumerate(model.pins[number].get(pin, [])):
                points.append((f"pin:{name}/{pin}[{bit}]", "pin", number, pin, bit, net))
    return points


def point_value(simulation, point):
    name, kind, number, pin, bit, net = point
    if kind == "reg":
        cell = simulation.model.cells[simulation.model.netlist.instances[number].master]
        return simulation.tree_value(cell.next_state, simulation.model.pins[number])
    return simulation.values[net]


class Cnf:
    """CNF of cones of one or more models over shared variables, for the
    SAT solver (z3 reads DIMACS)."""

    def __init__(self, cone_limit=4000):
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.memo = {}
        self.cone_limit = cone_limit

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = self.fresh()
        return self.leaves[name]

    def constant(self, value):
        literal = self.fresh()
        self.clauses.append([literal if value else -literal])
        return literal

    def tree(self, tree, literal_of):
        kind = tree[0]
        if kind == "var":
            return literal_of(tree[1])
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            return -self.tree(tree[1], literal_of)
        a, b = self.tree(tree[1], literal_of), self.tree(tree[2], literal_of)
        return self.gate(kind, a, b)

    def gate(self, kind, a, b):
        out = self.fresh()
        if kind == "and":
            self.clauses.extend([[-out, a], [-out, b], [out, -a, -b]])
        elif kind == "or":
            self.clauses.extend([[out, -a], [out, -b], [-out, a, b]])
        else:
            self.clauses.extend([[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]])
        return out

    def net(self, model, net):
        """Literal of a net of a model; None where the cone is too large."""
        key = (id(model), net)
        if key in self.memo:
            return self.memo[key]
        order = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or (id(model), current) in self.memo:
                continue
            seen.add(current)
            driver = model.driver.get(current)
            if current in model.variable or not driver or driver[0] != "cell" or driver[1] not in model.level:
                continue
            order.append(current)
            if len(order) > self.cone_limit:
                return None
            number = driver[1]
            cell = model.cells[model.netlist.instances[number].master]
            stack.extend(model.pins[number][pin][0] for pin in cell.inputs)
        for current in seen:
            if (id(model), current) in self.memo or current in order:
                continue
            leaf = model.variable.get(current)
            if leaf is None:
                literal = self.leaf(f"{model.side}:open:{model.netlist.net_names[current]}")
            elif leaf[0] == "const":
                literal = self.constant(leaf[1])
            else:
                literal = self.leaf(leaf[1]) * (-1 if leaf[0] == "nvar" else 1)
            self.memo[(id(model), current)] = literal
        for current in sorted(order, key=lambda c: model.level[model.driver[c][1]]):
            _, number, pin = model.driver[current]
            cell = model.cells[model.netlist.instances[number].master]
            pins = model.pins[number]
            self.memo[(id(model), current)] = self.tree(cell.functions[pin],
                                                         lambda name: self.memo[(id(model), pins[name][0])])
        return self.memo[key]

    def point(self, model, point):
        name, kind, number, pin, bit, net = point
        if kind != "reg":
            return self.net(model, net)
        cell = model.cells[model.netlist.instances[number].master]
        pins = model.pins[number]
        literals = {}
        for p in cell.inputs:
            if p in pins:
                literal = self.net(model, pins[p][0])
                if literal is None:
                    return None
                literals[p] = literal
        return self.tree(cell.next_state, lambda name: literals[name])

    def solve(self, assumptions, folder, solver="z3"):
        """An assignment of the leaves (name -> bit) or None if unsatisfiable."""
        import os
        import subprocess
        path = os.path.join(folder, "miter.cnf")
        clauses = self.clauses + [[literal] for literal in assumptions]
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run([solver, "-dimacs", "-T:60", path], capture_output=True, text=True)
        lines = result.stdout.split("\n")
        if lines[0].strip() == "s UNSATISFIABLE":
            return None
        if lines[0].strip() != "s SATISFIABLE":
            raise SystemExit(f"SAT solver gave no answer: {result.stdout[:200]}")
        literals = set()
        for line in lines[1:]:
            if line.startswith("v "):
                literals.update(int(word) for word in line[2:].split())
        return {name: 1 if number in literals else 0 for name, number in self.leaves.items()}
