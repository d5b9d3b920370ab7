#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and proves them by a shift simulation."""

import argparse
import hashlib
import random
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.X | re.S)
NAME_KINDS = ("word", "escaped")
DIRECTIONS = ("input", "output", "inout")
NET_KEYWORDS = ("wire", "tri", "supply0", "supply1", "reg", "logic", "wand", "wor")
PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|not|buf|altos_\w+)\s*\(([^;]*)\)\s*;", re.M)
REPORTED_ERRORS = 12

# Registers' outputs are delayed in simulation, so that a zero-delay clock
# tree (buffers, gates) cannot race the next register of a chain.
CLOCK_TO_Q = "0.02"


class NetlistError(Exception):
    pass


# netlist reading

@dataclass
class Instance:
    cell: str
    name: str
    span: tuple
    pins: dict = field(default_factory=dict)
    spans: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [(port, bit) for port in self.ports
                if direction is None or self.directions[port] == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.tokens = [(m.lastgroup, m.group(m.lastgroup), m.start(), m.end())
                       for m in TOKEN.finditer(self.text) if m.lastgroup != "skip"]
        self.index = 0

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            depth += (value == opening) - (value == closing)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take()
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value, _, _ = self.take()
                if kind in NAME_KINDS:
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            value = self.peek()[1]
            if value in DIRECTIONS:
                self.declaration(module, self.take()[1])
            elif value in NET_KEYWORDS:
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.assign(module)
            elif self.peek()[0] in NAME_KINDS:
                module.instances.append(self.instance(module))
            else:
                self.fail(f"cannot read '{value}'")
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        while self.peek()[1] in NET_KEYWORDS or self.peek()[1] in ("signed", "unsigned"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
            if self.take()[1] == ";":
                break

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in NAME_KINDS:
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return module.bits(value)
        self.fail(f"cannot read the expression at '{value}'")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        start = self.peek()[2]
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        instance = Instance(cell, self.take()[1], None)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            first = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            last = self.tokens[self.index - 1][3] if bits else first
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (first, last)
        self.take(")")
        end = self.take(";")[3]
        instance.span = (start, end)
        return instance


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width, body = text.split("'")
    base, digits = body.lstrip("sS")[0].lower(), body.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit:
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


def read_netlist(path):
    if not Path(path).is_file():
        raise NetlistError(f"{path}: no such netlist")
    parser = Parser(path)
    return parser, parser.modules()


# cell library

@dataclass
class Cell:
    name: str
    model: str
    ports: list
    directions: dict
    kind: str = "logic"
    sequential: bool = False

    def output(self):
        return next(port for port in self.ports if self.directions[port] == "output")


def read_cells(files, rename):
    suffix, model_suffix = rename
    cells = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            model, port_list, body = match.groups()
            if not model.endswith(model_suffix):
                continue
            ports = [p.strip() for p in (port_list or "").split(",") if p.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = direction
            function = body.split("specify")[0]
            gates = PRIMITIVE.findall(function)
            cell = Cell(model[:-len(model_suffix)] + suffix, model, ports, directions)
            inputs = [p for p in ports if directions.get(p) == "input"]
            outputs = [p for p in ports if directions.get(p) == "output"]
            if len(gates) == 1 and len(inputs) == 1 and len(outputs) == 1:
                kind, terminals = gates[0][0], [t.strip() for t in gates[0][1].split(",")]
                if terminals == [outputs[0], inputs[0]] and kind in ("buf", "not"):
                    cell.kind = "buffer" if kind == "buf" else "inverter"
            if {"SI", "SE", "CLK"} <= set(inputs):
                cell.kind = "scan"
            elif "GCLK" in outputs:
                cell.kind = "clock_gate"
            cell.sequential = any(gate.startswith("altos_") for gate, _ in gates)
            cells[cell.name] = cell
    return cells


def read_model_ports(files):
    """Modules of the project's own models, with loosely read port directions."""
    models = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.M | re.S):
            name, header = match.groups()
            directions = {port: direction for direction, port in re.findall(
                r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)", header)}
            models[name] = directions
    return models


# chain tracing

@dataclass
class Chain:
    index: int
    start: str
    end: str
    registers: list = field(default_factory=list)
    parity: int = 0
    through: list = field(default_factory=list)
    length: int = 0
    error: str = ""

    @property
    def own(self):
        return len(self.registers)


class Design:
    """One module of the netlist with its connectivity, blocks traced beforehand."""

    def __init__(self, module, cells, blocks, scan_in, scan_out, scan_enable):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.loads = {}
        self.assign_loads = {}
        self.pins = {}
        self.drivers = {}
        for instance in module.instances:
            bits = self.instance_bits(instance)
            self.pins[instance.name] = bits
            for pin, (net, direction) in bits.items():
                if net.startswith("'"):
                    continue
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for left, right in module.assigns:
            self.assign_loads.setdefault(right, []).append(left)
            self.drivers.setdefault(left, ("assign", right))

    def instance_bits(self, instance):
        if instance.cell in self.blocks:
            block = self.blocks[instance.cell].module
            bits = {}
            for pin, nets in instance.pins.items():
                names = block.bits(pin) if pin in block.ranges else [pin]
                if len(names) != len(nets):
                    raise NetlistError(f"{instance.name}: pin {pin} has {len(nets)} bits, {len(names)} expected")
                for name, net in zip(names, nets):
                    bits[name] = (net, block.directions.get(re.sub(r"\[\d+\]$", "", name), "input"))
            return bits
        cell = self.cells.get(instance.cell)
        directions = cell.directions if cell else {}
        return {pin: (nets[0], directions.get(pin, "input")) for pin, nets in instance.pins.items() if nets}

    def net_of(self, instance, pin):
        entry = self.pins[instance.name].get(pin)
        return entry[0] if entry else None

    def kind(self, instance):
        if instance.cell in self.blocks:
            return "block"
        cell = self.cells.get(instance.cell)
        return cell.kind if cell else "other"

    def fanout(self, net, endpoint, ends=()):
        """Endpoints reached from a net through buffers, inverters and assignments, with their parity."""
        found = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, parity = queue.pop()
            if current in ends:
                found.append(("port", current, parity))
            for instance, pin in self.loads.get(current, ()):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    cell = self.cells[instance.cell]
                    following = self.net_of(instance, cell.output())
                    if following and following not in seen:
                        seen.add(following)
                        queue.append((following, parity ^ (kind == "inverter")))
                elif endpoint(instance, pin, kind):
                    found.append((instance, pin, parity))
            for left in self.assign_loads.get(current, ()):
                if left not in seen:
                    seen.add(left)
                    queue.append((left, parity))
        return found

    def describe(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return f"net {net} (no driver)"
        if driver[0] == "assign":
            return f"net {net} (assigned from {driver[1]})"
        return f"net {net} (driven by {driver[0].name}/{driver[1]})"

    def trace(self):
        inputs = [bit for port, bit in self.module.port_bits("input") if port == self.scan_in]
        outputs = [bit for port, bit in self.module.port_bits("output") if port == self.scan_out]
        if not inputs or len(inputs) != len(outputs):
            raise NetlistError(f"{self.module.name}: {len(inputs)} {self.scan_in} and {len(outputs)} {self.scan_out} bits")
        inputs = sorted(inputs, key=bit_index)
        outputs = sorted(outputs, key=bit_index)
        scan_registers = [i for i in self.module.instances if self.kind(i) == "scan"]
        owner = {}
        chains = []

        def is_link(instance, pin, kind):
            return (kind == "scan" and pin == "SI") or (kind == "block" and pin.startswith(self.scan_in + "["))

        for index, (start, end) in enumerate(zip(inputs, outputs)):
            chain = Chain(index, start, end)
            chains.append(chain)
            net = start
            while not chain.error:
                links = self.fanout(net, is_link, outputs)
                if not links:
                    chain.error = f"open: {self.describe(net)} reaches no SI pin and no {self.scan_out} port"
                    break
                if len(links) > 1:
                    names = ", ".join(link_name(link) for link in links)
                    chain.error = f"fork: {self.describe(net)} reaches {names}"
                    break
                target, pin, parity = links[0]
                chain.parity ^= parity
                if target == "port":
                    if pin != end:
                        chain.error = f"ends at {pin} instead of {end}"
                    break
                if self.kind(target) == "block":
                    block = self.blocks[target.cell]
                    inner = block.chains[bit_index(pin)]
                    chain.through.append((target.name, inner.index, inner.length))
                    chain.length += inner.length
                    chain.parity ^= inner.parity
                    net = self.net_of(target, f"{self.scan_out}[{inner.index}]")
                    if net is None:
                        chain.error = f"{target.name}/{self.scan_out}[{inner.index}] is not connected"
                    continue
                if target.name in owner:
                    chain.error = f"loop: {target.name} is reached twice (first in chain {owner[target.name]})"
                    break
                owner[target.name] = index
                chain.registers.append(target.name)
                chain.length += 1
                output = "QN" if "QN" in self.cells[target.cell].ports else "Q"
                chain.parity ^= output == "QN"
                net = self.net_of(target, output)
                if net is None:
                    chain.error = f"{target.name}/{output} is not connected"
        unchained = [i.name for i in scan_registers if i.name not in owner]
        return chains, unchained

    def scan_enable_faults(self):
        """Scan registers, clock gates and blocks whose SE is not driven from scan_en."""
        reached = {}

        def is_enable(instance, pin, kind):
            return (kind in ("scan", "clock_gate") and pin == "SE") or (kind == "block" and pin == self.scan_enable)

        for instance, pin, parity in self.fanout(self.scan_enable, is_enable):
            reached[instance.name] = parity
        faults = []
        for instance in self.module.instances:
            kind = self.kind(instance)
            if kind not in ("scan", "clock_gate", "block"):
                continue
            if instance.name not in reached:
                pin = self.scan_enable if kind == "block" else "SE"
                net = self.net_of(instance, pin)
                if net is None:
                    source = "no net"
                elif net.startswith("'"):
                    source = f"constant 1'b{net[1:]}"
                else:
                    source = self.describe(net)
                faults.append(f"{instance.name}/{pin} is not on {self.scan_enable} but on {source}")
            elif reached[instance.name]:
                faults.append(f"{instance.name} sees {self.scan_enable} inverted")
        return faults, len(reached)


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def link_name(link):
    target, pin, _ = link
    return pin if target == "port" else f"{target.name}/{pin}"


@dataclass
class Level:
    name: str
    path: Path
    parser: Parser
    module: Module
    design: Design
    chains: list
    unchained: list
    enable_faults: list
    enables: int

    @property
    def faults(self):
        found = [f"chain {c.index} ({c.start} to {c.end}): {c.error}" for c in self.chains if c.error]
        if self.unchained:
            found.append(f"{len(self.unchained)} scan registers on no chain: "
                         + ", ".join(self.unchained[:REPORTED_ERRORS])
                         + (" ..." if len(self.unchained) > REPORTED_ERRORS else ""))
        found += self.enable_faults[:REPORTED_ERRORS]
        if len(self.enable_faults) > REPORTED_ERRORS:
            found.append(f"... {len(self.enable_faults) - REPORTED_ERRORS} more cells off {self.design.scan_enable}")
        return found


def trace_level(path, top, cells, blocks, options):
    parser, modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    module = modules[top]
    design = Design(module, cells, blocks, options.scan_in, options.scan_out, options.scan_enable)
    chains, unchained = design.trace()
    enable_faults, enables = design.scan_enable_faults()
    return Level(top, Path(path), parser, module, design, chains, unchained, enable_faults, enables)


def pairing_faults(level):
    """Chain c of the top must run through block c / n, that block's chain c mod n."""
    faults = []
    for chain in level.chains:
        if chain.error:
            continue
        if len(chain.through) != 1:
            faults.append(f"chain {chain.index} passes {len(chain.through)} block chains")
            continue
        name, inner, _ = chain.through[0]
        width = len(level.design.blocks[next(i.cell for i in level.module.instances if i.name == name)].chains)
        number = re.search(r"(\d+)$", name)
        if not number or int(number.group(1)) != chain.index // width or inner != chain.index % width:
            faults.append(f"chain {chain.index} runs through {name} chain {inner}, "
                          f"not block {chain.index // width} chain {chain.index % width}")
    return faults


# report

def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def chain_table(level):
    lines = [f"Scan chains of {level.name} in {level.path} (sha256 {digest(level.path)})", ""]
    blocks = any(chain.through for chain in level.chains)
    middle = f"  {'own':>5}  {'through':<16}" if blocks else ""
    lines.append(f"{'chain':>5}  {'length':>6}  {'parity':>8}{middle}  {'first register':<40}  last register")
    for chain in level.chains:
        if chain.error:
            lines.append(f"{chain.index:>5}  broken: {chain.error}")
            continue
        parity = "inverts" if chain.parity else "keeps"
        first = chain.registers[0] if chain.registers else "-"
        last = chain.registers[-1] if chain.registers else "-"
        through = ", ".join(f"{name}/{inner}" for name, inner, _ in chain.through) or "-"
        middle = f"  {chain.own:>5}  {through:<16}" if blocks else ""
        lines.append(f"{chain.index:>5}  {chain.length:>6}  {parity:>8}{middle}  {first:<40}  {last}")
    whole = [chain.length for chain in level.chains if not chain.error]
    if whole:
        lines += ["", f"lengths {min(whole)} to {max(whole)} (spread {max(whole) - min(whole)}), "
                      f"{sum(c.own for c in level.chains)} own scan registers on chains, "
                      f"{level.enables} cells on {level.design.scan_enable}"]
    return lines


# testbench

def stream(chains, cycles, seed):
    generator = random.Random(seed)
    stimulus = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    expected, compared = [], []
    for cycle in range(cycles):
        row, mask = [], []
        for position, chain in enumerate(chains):
            source = cycle - chain.length + 1
            if 0 <= source < cycles:
                row.append(stimulus[source][position] ^ chain.parity)
                mask.append(1)
            else:
                row.append(0)
                mask.append(0)
        expected.append(row)
        compared.append(mask)
    return stimulus, expected, compared


def write_memory(path, rows):
    path.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))


def declare(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return f"[{msb}:{lsb}] "
    return ""


def write_bench(folder, level, chains, options, cycles):
    module = level.module
    stimulus, expected, compared = stream(chains, cycles, options.seed)
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
        write_memory(folder / f"{name}.mem", rows)
    holds = dict(item.split("=") for item in options.hold)
    ranges = module.ranges.get(options.scan_in)
    if ranges and min(ranges) != 0:
        raise NetlistError(f"{options.scan_in} must count from bit 0")
    half = options.period / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int CYCLES = {cycles};",
             "  localparam int REPORTED = 8;", ""]
    for port in module.ports:
        direction = module.directions[port]
        width = declare(module, port)
        if direction != "input":
            lines.append(f"  wire {width}{port};")
        elif port == options.clock:
            lines.append(f"  logic {port} = 1'b0;")
        elif port == options.scan_enable:
            lines.append(f"  logic {port} = 1'b1;")
        elif port == options.scan_in:
            lines.append(f"  logic {width}{port};")
        elif port in holds:
            lines.append(f"  logic {width}{port} = '{holds.pop(port)};")
        else:
            lines.append(f"  logic {width}{port} = '0;")
    if holds:
        raise NetlistError(f"{module.name} has no port {', '.join(holds)}")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [
        "",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  logic [CHAINS-1:0] expected [CYCLES];",
        "  logic [CHAINS-1:0] compared [CYCLES];",
        "  int bits [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int total;",
        "",
        f"  {module.name} dut (\n{connections}\n  );",
        "",
        f"  always #{half:g} {options.clock} = ~{options.clock};",
        "",
        "  // scan_in changes and scan_out is read at the falling edge",
        "  initial begin",
        f"    $readmemb(\"{(folder / 'stimulus.mem').resolve()}\", stimulus);",
        f"    $readmemb(\"{(folder / 'expected.mem').resolve()}\", expected);",
        f"    $readmemb(\"{(folder / 'compared.mem').resolve()}\", compared);",
        f"    {options.scan_in} = stimulus[0];",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(negedge {options.clock});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (compared[cycle][chain]) begin",
        "          bits[chain]++;",
        f"          if ({options.scan_out}[chain] !== expected[cycle][chain]) begin",
        "            if (mismatches[chain] < REPORTED)",
        f"              $display(\"scan chain %0d: cycle %0d: {options.scan_out} %b, expected %b\",",
        f"                       chain, cycle, {options.scan_out}[chain], expected[cycle][chain]);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        f"      if (cycle + 1 < CYCLES) {options.scan_in} = stimulus[cycle + 1];",
        "    end",
        "",
        "    total = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan chain %0d: %0d bits compared, %0d mismatches\", chain, bits[chain], mismatches[chain]);",
        "      total += mismatches[chain];",
        "    end",
        "    if (total != 0) $error(\"scan shift: %0d mismatches\", total);",
        "    else $display(\"scan shift: every bit matched\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = folder / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench, [sum(row[index] for row in compared) for index in range(len(chains))]


def write_wrappers(path, cells, used, provided):
    """Cells of the netlist's flavour as wrappers of the kit's models."""
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for name in sorted(used):
        if name in provided:
            continue
        cell = cells.get(name)
        if cell is None:
            missing.append(name)
            continue
        if not cell.ports:
            lines += [f"module {name};", "endmodule", ""]
            continue
        lines.append(f"module {name} ({', '.join(cell.ports)});")
        for port in cell.ports:
            lines.append(f"  {cell.directions[port]} {port};")
        delayed = [p for p in cell.ports if cell.sequential and cell.directions[p] == "output" and p != "GCLK"]
        for port in delayed:
            lines.append(f"  wire {port}_kit;")
        links = ", ".join(f".{p}({p}_kit)" if p in delayed else f".{p}({p})" for p in cell.ports)
        lines.append(f"  {cell.model} kit ({links});")
        for port in delayed:
            lines.append(f"  assign #{CLOCK_TO_Q} {port} = {port}_kit;")
        lines += ["endmodule", ""]
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    path.write_text("\n".join(lines))


def simulate(folder, command, sources, top, log):
    listing = folder / "sources.f"
    listing.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    words = [word.replace("{files}", str(listing.resolve())).replace("{top}", top) for word in shlex.split(command)]
    began = time.monotonic()
    with open(log, "w") as handle:
        handle.write("$ " + shlex.join(words) + "\n")
        handle.flush()
        try:
            returned = subprocess.run(words, cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"cannot start the simulator: {error}\n")
            returned = 127
    return returned, time.monotonic() - began


def judge(log, returned, counts):
    """Per chain: (compared, mismatches) from the bench's report, and the faults found."""
    text = Path(log).read_text(errors="replace")
    faults = []
    results = {}
    for chain, bits, mismatches in re.findall(r"^scan chain (\d+): (\d+) bits compared, (\d+) mismatches$", text, re.M):
        results[int(chain)] = (int(bits), int(mismatches))
    for chain, count in enumerate(counts):
        if chain not in results:
            faults.append(f"chain {chain}: no result in the simulation log")
            continue
        bits, mismatches = results[chain]
        if bits != count:
            faults.append(f"chain {chain}: {bits} bits compared, {count} expected")
        if mismatches:
            first = re.search(rf"^scan chain {chain}: cycle (\d+): .*$", text, re.M)
            faults.append(f"chain {chain}: {mismatches} of {bits} bits wrong"
                          + (f", first at cycle {first.group(1)}" if first else ""))
    if returned != 0:
        faults.append(f"the simulator exited with {returned}")
    if not faults and "scan shift: every bit matched" not in text:
        faults.append("the bench did not report its end")
    return results, faults


# levels and runs

def load_levels(options):
    cells = read_cells(options.cells, options.rename.split("="))
    models = read_model_ports(options.models)
    for name, directions in models.items():
        if name in cells:
            cells[name].directions.update(directions)
        else:
            cells[name] = Cell(name, name, list(directions), directions)
    blocks = {}
    for item in options.block:
        name, path = item.split("=", 1)
        blocks[name] = trace_level(path, name, cells, {}, options)
    return cells, models, blocks


def sources_for(level, blocks, cells, models, options, folder):
    used = {i.cell for i in level.module.instances}
    for block in blocks.values():
        used |= {i.cell for i in block.module.instances}
    used -= set(blocks)
    wrappers = folder / "cells.v"
    write_wrappers(wrappers, cells, used, set(models))
    return [wrappers, *options.cells, *options.models, *[b.path for b in blocks.values()], level.path]


def shift(level, chains, blocks, cells, models, options, folder, netlist=None):
    """Bench for the given chains on a netlist (the level's own by default); faults found."""
    folder.mkdir(parents=True, exist_ok=True)
    cycles = options.lengths * max(max(c.length for c in chains), 1)
    bench, counts = write_bench(folder, level, chains, options, cycles)
    sources = sources_for(level, blocks, cells, models, options, folder)
    if netlist:
        sources[-1] = netlist
    log = folder / "simulation.log"
    returned, seconds = simulate(folder, options.simulate, [*sources, bench], "scan_shift_tb", log)
    results, faults = judge(log, returned, counts)
    return results, faults, seconds, cycles


def run(options):
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    faults = []
    began = time.monotonic()
    try:
        cells, models, blocks = load_levels(options)
        for block in blocks.values():
            lines += chain_table(block) + [""]
            faults += [f"{block.name}: {fault}" for fault in block.faults]
        level = trace_level(options.netlist, options.top, cells, blocks, options)
    except NetlistError as error:
        return finish(folder, lines, [str(error)])
    lines += chain_table(level) + [""]
    faults += [f"{level.name}: {fault}" for fault in level.faults]
    if options.pair_blocks and blocks:
        faults += [f"{level.name}: {fault}" for fault in pairing_faults(level)]
    traced = time.monotonic() - began
    lines.append(f"trace: {traced:.1f} s")
    if faults:
        lines.append("shift simulation not run, the trace failed")
        return finish(folder, lines, faults)

    results, simulated, seconds, cycles = shift(level, level.chains, blocks, cells, models, options,
                                                folder / "shift")
    lines.append(f"shift simulation: {cycles} cycles at {options.period:g} ns, seed {options.seed}, {seconds:.1f} s")
    for chain in level.chains:
        bits, mismatches = results.get(chain.index, (0, "-"))
        lines.append(f"  chain {chain.index:>2}: {bits} bits compared, {mismatches} mismatches")
    return finish(folder, lines, simulated)


def finish(folder, lines, faults):
    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults] or ["PASS"]
    report = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


# negative test

def edit(level, changes, path):
    """Copy of the level's netlist with pin connections replaced: [(instance, pin, text)]."""
    text = level.parser.text
    spans = sorted(((instance.spans[pin], new) for instance, pin, new in changes), reverse=True)
    for (first, last), new in spans:
        text = text[:first] + new + text[last:]
    path.write_text(text)
    return path


def source_text(level, instance, pin):
    first, last = instance.spans[pin]
    return level.parser.text[first:last]


def test(options):
    """The trace and the simulation must both fail on broken copies of a good netlist."""
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        cells, models, blocks = load_levels(options)
        good = trace_level(options.netlist, options.top, cells, blocks, options)
    except NetlistError as error:
        return finish(folder, lines, [str(error)])
    if good.faults:
        return finish(folder, lines, ["the good netlist does not trace: " + good.faults[0]])
    instances = {i.name: i for i in good.module.instances}
    outcomes = []

    # one SI moved three registers up its chain
    chain = next((c for c in good.chains if c.own >= 8), None)
    if chain is None:
        return finish(folder, lines, ["no chain of 8 registers or more to break"])
    moved = instances[chain.registers[chain.own // 2]]
    source = instances[chain.registers[chain.own // 2 - 3]]
    bad = edit(good, [(moved, "SI", source_text(good, source, "QN"))], folder / "si_moved.v")
    lines.append(f"case si_moved: {moved.name}/SI moved to the output of {source.name} (chain {chain.index})")
    outcomes.append(check_case(lines, "si_moved", bad, good, blocks, cells, models, options, folder,
                               expect_trace=moved.name, expect_chains={chain.index}))

    # one clock gate's SE tied low
    gate = next((i for i in good.module.instances if good.design.kind(i) == "clock_gate"), None)
    if gate is not None:
        bad = edit(good, [(gate, "SE", "1'b0")], folder / "gate_se_low.v")
        lines.append(f"case gate_se_low: {gate.name}/SE tied low")
        outcomes.append(check_case(lines, "gate_se_low", bad, good, blocks, cells, models, options, folder,
                                   expect_trace=gate.name, expect_chains=None))
    faults = [fault for outcome in outcomes for fault in outcome]
    return finish(folder, lines, faults)


def check_case(lines, name, bad, good, blocks, cells, models, options, folder, expect_trace, expect_chains):
    faults = []
    try:
        traced = trace_level(bad, options.top, cells, blocks, options)
        found = traced.faults
    except NetlistError as error:
        found = [str(error)]
    lines += [f"  trace: {fault}" for fault in found[:4]]
    if not any(expect_trace in fault for fault in found):
        faults.append(f"{name}: the trace did not name {expect_trace}")

    # the bench expects the good netlist's chains
    results, simulated, seconds, _ = shift(good, good.chains, blocks, cells, models, options,
                                           folder / name, netlist=bad)
    lines += [f"  simulation ({seconds:.1f} s): {fault}" for fault in simulated[:6]]
    wrong = {chain for chain, (_, mismatches) in results.items() if mismatches}
    if not wrong:
        faults.append(f"{name}: the simulation found no wrong bit")
    elif expect_chains is not None and wrong != expect_chains:
        faults.append(f"{name}: wrong bits on chains {sorted(wrong)}, expected on {sorted(expect_chains)} only")
    if len(results) != len(good.chains):
        faults.append(f"{name}: the simulation reported {len(results)} of {len(good.chains)} chains")
    lines.append(f"  {name}: " + ("failed as it must" if not faults else "NOT caught"))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("run", "test"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block linked in with its own stitched netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--rename", default="_ASAP7_75t_L=_ASAP7_75t_R",
                        help="suffix of the netlist's cells and of the models that stand for them")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, default=10.0, help="ns")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--lengths", type=int, default=4, help="pattern length in chain lengths")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pair-blocks", action="store_true",
                        help="chain c must pass block c / n, its chain c mod n")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    sys.exit(run(options) if options.mode == "run" else test(options))


if __name__ == "__main__":
    main()
