"""Power of one routed level split by unit, kind and cell class, from the sign-off run's instance table."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KINDS = ("internal", "switching", "leakage")
CLOCK_TREE = "clock tree"
FILL = "fill and tap"
SCAN = "scan ports"
UNLOADED = "unloaded logic"
TILES = "tiles"
SPARES = "spare cells"
SPARE_NAMES = r"^spare_\d+_[a-z0-9]+_\d+$"

# Units by the registers, clock gates and macros they hold, first match wins.
# Output ports and the pins of placed blocks are endpoints too.
LANE = r"^g_lane\[\d+\]\.u_lane\."
RULES = {
    "cfo_tile": {
        "cells": [
            (SPARES, SPARE_NAMES),
            ("lane symbol delay", LANE + r"symbol_(input|delay|slot|read)\["),
            ("lane symbol delay", r"^(slot_pointer\[|g_slot\[\d+\]\.)"),
            ("lane phase", LANE + r"table_phase\["),
            ("lane sine and cosine table", LANE + r"(sine|cosine)\["),
            ("lane products", LANE + r"((i_cosine|q_sine|q_cosine|i_sine|rotated_i|rotated_q)\[|round_[iq]\$)"),
            ("lane sums, rounding, saturation", LANE + r"result\["),
            ("lane output register", LANE + r"out_data\["),
            ("fourth power, stage 8", r"^u_fourth_power\.(square_real\[|square_imaginary\[|g_gate\[8\]\.)"),
            ("fourth power, stages 9 and 10", r"^u_fourth_power\."),
            ("differential product sums", r"^u_diff_product\."),
            ("port and control registers", r"^(reset_n\$|phase\[|frequency\[|estimate_last\$|beat_valid\$|window_open\$)"),
            ("window tags", r"^window_(started|beat\[|paired\[|open_tag\[)"),
        ],
        "ports": [
            ("lane output register", r"^out_data\["),
            ("fourth power, stages 9 and 10", r"^est_p\["),
            ("differential product sums", r"^est_d\["),
            (SCAN, r"^scan_out\["),
        ],
        "blocks": [],
    },
    "alpheratz_cfo": {
        "cells": [
            (SPARES, SPARE_NAMES),
            ("feeders", r"^(in_data_q\[|in_valid_q\$|valid_stage\[|out_valid_q\$|out_data_q\[)"),
            ("reset tree", r"^(u_reset\.|stream_reset_n\$)"),
            ("NCO", r"^u_nco\."),
            ("window", r"^u_est\.u_window\."),
            ("capture", r"^u_est\.(u_capture|u_cap[01])\."),
            ("FFT", r"^u_est\.u_spectrum\.(u_fft[01]\.|u_butterfly\.|u_twiddle\.|u_hann\.|previous_point\[|read_bank_delay\["
                    r"|result_delay\[|result_second_delay\[|held_bottom\[|exponent\[|window_point\[)"),
            ("spectrum and peak search", r"^u_est\.u_spectrum\."),
            ("estimator sums", r"^u_est\.u_sums\."),
            ("CORDIC", r"^u_est\.u_cordic\."),
            ("loop filter", r"^u_est\.u_loop\."),
            ("estimator control", r"^u_est\."),
            ("packet chain", r"^u_packet\."),
            ("register file", r"^u_registers\."),
        ],
        "ports": [
            ("feeders", r"^(out_data\[|out_valid$)"),
            ("packet chain", r"^pkt_out_"),
            (SCAN, r"^scan_out\["),
        ],
        "blocks": [
            ("feeders", r"^in_data$"),
            ("NCO", r"^(in_valid|tile_phase|freq)$"),
            ("window", r"^(est_en|est_last)$"),
            ("reset tree", r"^rst_n$"),
            (SCAN, r"^(scan_en|scan_in)$"),
        ],
    },
}

# Cell classes by the names the flow gives them
REPAIR = [
    ("hold", r"^hold"),
    ("setup repair", r"^(rebuffer|split|clone)"),
    ("slew, load, length repair", r"^(load_slew|max_length|wire[0-9]|fanout)"),
    ("port buffers", r"^(input|output)[0-9_]"),
    ("scan-enable tree", r"^scan_en_buffer"),
]
REVISION = ("revision ties", r"\.u_revision\.g_bit\[\d+\]\.u_(high|low)$")
TREE_NAMES = r"^(clkbuf|clkload|clock_[a-z_]*buffer)"
PHYSICAL = r"^(FILLER|TAPCELL|DECAP)"


class Judge:
    def __init__(self, design):
        self.design = design
        self.passed = 0
        self.failed = 0

    def __call__(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            for line in list(details)[:10]:
                print(f"      {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def finish(self):
        print(f"power split {self.design}: {self.passed} passed, {self.failed} failed")
        return int(self.failed > 0 or self.passed == 0)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{'
    r'|\bdirection\s*:\s*"?(\w+)"?'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\bclock\s*:\s*"?(true)"?'
    r'|\b(ff|latch)\s*\('
    r'|\b(clock_gating_integrated_cell)\b'
    r'|([{}])')


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, direction, function, clock, storage, gating, brace = match.groups()
        if group:
            if group == "cell":
                cells[name] = {"pins": {}, "functions": {}, "clocks": set(), "sequential": False, "gate": False,
                               "library": path.name}
                stack.append(("cell", name))
            elif group == "pin" and stack and stack[-1][0] == "bus":
                stack.append(("bit", stack[-1][1]))
            else:
                stack.append((group, name))
            continue
        if brace == "{":
            stack.append(("group", None))
            continue
        if brace == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
        pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus", "bit")), None)
        if cell is None:
            continue
        entry = cells[cell]
        if direction and pin and stack[-1][0] in ("pin", "bus", "bit"):
            entry["pins"].setdefault(pin, direction)
            entry["pins"].setdefault(re.sub(r"\[\d+\]$", "", pin), direction)
        elif function is not None and pin and stack[-1][0] in ("pin", "bus", "bit"):
            entry["functions"][pin] = function
        elif clock and pin:
            entry["clocks"].add(pin)
        elif storage and stack[-1][0] == "cell":
            entry["sequential"] = True
        elif gating and stack[-1][0] == "cell":
            entry["gate"] = True
    if stack:
        raise ValueError(f"{path}: unbalanced braces")


# Verilog

IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"
CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r"|\d+'[bhd][0-9a-fA-FxXzZ]+|)\s*\)\s*(,|$)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|\d+'[bhd][0-9a-fA-F]+)$", re.S)


def net_name(text):
    text = text.strip()
    if re.match(r"^\d+'", text):
        return None
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, design):
    text = path.read_text()
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header or header.group(1) != design:
        raise ValueError(f"{path}: no module {design}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"{path}: no endmodule")
    ports = {}
    instances = {}
    aliases = []
    unparsed = []
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in (net_name(part) for part in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = kind
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            unparsed.append(statement[:100])
            continue
        cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = []
        position = 0
        while position < len(body) and body[position:].strip():
            connection = CONNECTION.match(body, position)
            if not connection:
                unparsed.append(f"{name}: {body[position:position + 80]}")
                break
            position = connection.end()
            pin, value = connection.group(1), connection.group(2)
            if value.startswith("{"):
                for net in (net_name(part) for part in value[1:-1].split(",")):
                    if net:
                        pins.append((pin, net))
            elif value and net_name(value):
                pins.append((pin, net_name(value)))
        if name in instances:
            unparsed.append(f"{name}: placed twice")
        instances[name] = (cell, pins)
    return ports, instances, aliases, unparsed


# Sign-off run's data

def read_instance_table(path):
    table = {}
    unparsed = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            unparsed.append(f"1: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or fields[0] in table:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if min(values[0], values[2]) < 0 or abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                    raise ValueError
            except ValueError:
                unparsed.append(f"{number}: {line.rstrip()[:100]}")
                continue
            table[fields[0]] = (fields[1], values[:3])
    return table, unparsed


def read_activity(path):
    activity = {}
    unparsed = []
    depth = 0
    skipped = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth > 0 or (skipped == 0 and line.startswith("foreach ")):
                skipped = skipped or number
                depth += line.count("{") - line.count("}")
                continue
            if re.match(r"^\s*(#.*)?$", line):
                continue
            match = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
            try:
                density, duty = float(match.group(2)), float(match.group(3))
                if density < 0 or not 0 <= duty <= 1:
                    raise ValueError
            except (AttributeError, ValueError):
                unparsed.append(f"{number}: {line[:100]}")
                continue
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if depth != 0:
        unparsed.append(f"{skipped}: applier block not closed")
    return activity, unparsed, skipped


def signoff_figures(path):
    figures = json.loads(path.read_text())["figures"]
    return {key: float(figures[key]) for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(RULES))
    parser.add_argument("--build", type=Path, required=True, help="folder holding cfo_tile/ and alpheratz_cfo/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True, help="the ASAP7 platform folder")
    parser.add_argument("--limits", type=Path, required=True, help="the top's limits, for the SRAMs' stated power")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--instances", type=Path)
    parser.add_argument("--activity", type=Path)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    design = args.design
    level = args.build / design
    netlist_path = args.netlist or level / "final.v"
    table_path = args.instances or level / "signoff/power/instances.tsv"
    activity_path = args.activity or level / "signoff/activity/activity.tcl"
    report_path = level / "signoff/report.json"
    kit = args.kit / "lib/NLDM"
    libraries = [kit / f"asap7sc7p5t_{group}" for group in (
        "AO_LVT_TT_nldm_211120.lib.gz", "INVBUF_LVT_TT_nldm_220122.lib.gz", "OA_LVT_TT_nldm_211120.lib.gz",
        "SIMPLE_LVT_TT_nldm_211120.lib.gz", "SEQ_LVT_TT_nldm_220123.lib")]
    macro_libraries = [kit / f"{name}.lib" for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")]
    block_libraries = [args.build / "cfo_tile/cfo_tile_tt.lib"] if design == "alpheratz_cfo" else []
    tile_report = args.build / "cfo_tile/signoff/report.json"
    judge = Judge(design)
    args.out.mkdir(parents=True, exist_ok=True)

    needed = [netlist_path, table_path, activity_path, report_path, args.limits, *libraries, *macro_libraries,
              *block_libraries] + ([tile_report] if design == "alpheratz_cfo" else [])
    missing = [path for path in needed if not path.is_file()]
    for path in missing:
        judge(False, f"{path} is missing")
    if missing:
        return judge.finish()

    # Liberty: directions, clock pins, buffers and storage
    cells = {}
    try:
        for path in libraries:
            read_liberty(path, cells)
        standard = set(cells)
        for path in macro_libraries:
            read_liberty(path, cells)
        macros = set(cells) - standard
        for path in block_libraries:
            read_liberty(path, cells)
        blocks = set(cells) - standard - macros
    except (ValueError, OSError) as error:
        judge(False, f"Liberty: {error}")
        return judge.finish()

    # Netlist
    ports, instances, aliases, unparsed = read_netlist(netlist_path, design)
    judge(not unparsed, f"netlist: {len(instances)} instances, {len(ports)} port bits, {len(aliases)} assigns, "
          f"every statement read", unparsed)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells and not re.match(PHYSICAL, cell)})
    judge(not unknown, f"every cell type in the TT Liberty ({len(unknown)} without)", unknown)
    if judge.failed:
        return judge.finish()

    # Nets, with the assigns folded in: every pin and port on a net, and its driver.
    canonical = {}

    def root(net):
        while canonical.get(net, net) != net:
            net = canonical[net]
        return net

    for left, right in aliases:
        if right is not None:
            canonical[root(left)] = root(right)
    loads = defaultdict(list)
    drivers = defaultdict(list)
    bad_pins = []
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            if pins:
                bad_pins.append(f"{name} ({cell}) has pins but no Liberty")
            continue
        directions = cells[cell]["pins"]
        for pin, net in pins:
            direction = directions.get(pin)
            if direction == "input":
                loads[root(net)].append((name, pin))
            elif direction == "output":
                drivers[root(net)].append((name, pin))
            else:
                bad_pins.append(f"{name}.{pin} ({cell}): direction {direction}")
    port_nets = defaultdict(list)
    for port, direction in ports.items():
        port_nets[root(port)].append(port)
        if direction == "input":
            drivers[root(port)].append((None, port))
        elif direction != "output":
            bad_pins.append(f"port {port}: {direction}")
    judge(not bad_pins, "every pin and port an input or an output", bad_pins)
    if judge.failed:
        return judge.finish()

    def kind(name):
        cell = instances[name][0]
        if re.match(PHYSICAL, cell) and not instances[name][1]:
            return "physical"
        if cell in macros:
            return "macro"
        if cell in blocks:
            return "block"
        entry = cells[cell]
        if entry["gate"]:
            return "gate"
        if entry["sequential"]:
            return "register"
        return "logic"

    kinds = {name: kind(name) for name in instances}

    def is_buffer(cell):
        entry = cells[cell]
        inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in entry["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = entry["functions"].get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})")

    # Clock network, from the clock port through buffers, inverters and clock
    # gates to the clock pins of registers, macros and blocks
    clock_cells = set()
    clock_nets = set()
    other_loads = []
    front = [root(args.clock)] if args.clock in ports else []
    judge(bool(front), f"clock port {args.clock}")
    while front:
        net = front.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell = instances[name][0]
            sort = kinds[name]
            if sort in ("register", "macro", "block") and pin in cells[cell]["clocks"] | {"clk", "CLK"}:
                continue
            if (sort == "gate" and pin in cells[cell]["clocks"]) or (sort == "logic" and is_buffer(cell)):
                clock_cells.add(name)
                front.extend(root(net) for output, net in instances[name][1]
                             if cells[cell]["pins"].get(output) == "output")
                continue
            other_loads.append(f"{name}.{pin} ({cell})")
    judge(not other_loads, f"clock network: {len(clock_nets)} nets, {len(clock_cells)} buffers and gates, "
          f"no other load ({len(other_loads)})", other_loads)
    stray_tree = sorted(name for name in instances if re.match(TREE_NAMES, name) and name not in clock_cells)
    judge(not stray_tree, f"every clock-tree buffer by name on the clock network ({len(stray_tree)} off it)", stray_tree)

    # Units of the endpoints: registers, clock gates and macros by name,
    # blocks by pin, output ports by name.
    rules = RULES[design]

    def first(table, text):
        return next((unit for unit, pattern in table if re.search(pattern, text)), None)

    def endpoint(name, pin):
        if kinds[name] == "block":
            return first(rules["blocks"], pin)
        return first(rules["cells"], name)

    # Forward walk: every logic cell takes the units of the endpoints that
    # its outputs reach through other logic cells.
    reached = {}
    loops = []
    unknown_endpoints = set()
    interned = {}

    def targets(name):
        cell = instances[name][0]
        for pin, net in instances[name][1]:
            if cells[cell]["pins"].get(pin) != "output":
                continue
            net = root(net)
            for port in port_nets.get(net, ()):
                if ports[port] == "output":
                    unit = first(rules["ports"], port)
                    if unit is None:
                        unknown_endpoints.add(f"port {port}")
                    yield ("unit", unit)
            for load, load_pin in loads[net]:
                if kinds[load] == "logic" and load not in clock_cells:
                    yield ("cell", load)
                else:
                    unit = endpoint(load, load_pin)
                    if unit is None:
                        unknown_endpoints.add(f"{load}.{load_pin}")
                    yield ("unit", unit)

    for start in instances:
        if kinds[start] != "logic" or start in clock_cells or start in reached:
            continue
        stack = [(start, targets(start), set())]
        visiting = {start}
        while stack:
            name, iterator, units = stack[-1]
            advanced = False
            for kind_of, value in iterator:
                if kind_of == "unit":
                    if value is not None:
                        units.add(value)
                elif value in reached:
                    units.update(reached[value])
                elif value in visiting:
                    loops.append(f"{name} -> {value}")
                else:
                    visiting.add(value)
                    stack.append((value, targets(value), set()))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            visiting.discard(name)
            key = frozenset(units)
            reached[name] = interned.setdefault(key, key)
            if stack:
                stack[-1][2].update(key)
    judge(not loops, f"no combinational loop ({len(loops)})", loops)
    judge(not unknown_endpoints, f"every endpoint of the logic in a unit ({len(unknown_endpoints)} not)",
          sorted(unknown_endpoints))

    # Unit and class of every instance
    assignment = {}
    classes = {}
    unassigned = []
    for name, sort in kinds.items():
        cell = instances[name][0]
        short = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
        if sort == "block":
            assignment[name] = (TILES,)
            classes[name] = TILES
        elif sort == "physical":
            assignment[name] = (FILL,)
            classes[name] = FILL
        elif name in clock_cells:
            assignment[name] = (CLOCK_TREE,)
            classes[name] = "clock gates" if sort == "gate" else "clock tree"
        elif sort == "gate":
            unassigned.append(f"{name}: clock gate off the clock network")
        elif sort == "macro":
            assignment[name] = (f"SRAM {name}",)
            classes[name] = f"SRAM {cell}"
        elif re.match(SPARE_NAMES, name):
            # Spare cells are a unit of their own, the flop with its gates,
            # whatever their cones reach.
            assignment[name] = (SPARES,)
            classes[name] = "spare flop" if sort == "register" else "spare gates and ties"
        elif sort == "register":
            unit = first(rules["cells"], name)
            if unit is None:
                unassigned.append(f"{name}: register in no unit")
                continue
            assignment[name] = (unit,)
            classes[name] = f"register {short}"
        else:
            # A cell whose cone ends in no load at all, such as an unused tie
            # cell, is counted apart rather than failed.
            units = reached.get(name, frozenset()) or {UNLOADED}
            assignment[name] = tuple(sorted(units))
            classes[name] = first(REPAIR + [REVISION], name) or "logic"
    judge(not unassigned, f"every instance in a unit and a class ({len(unassigned)} not)", unassigned)

    # Power from the sign-off run's instance table
    table, unparsed = read_instance_table(table_path)
    judge(not unparsed, f"instance table: {len(table)} rows, every line read, each total the sum of its parts", unparsed)
    leaves = set(instances)
    absent = sorted(leaves - set(table))
    extra = sorted(set(table) - leaves)
    other_cell = sorted(name for name in leaves & set(table) if table[name][0] != instances[name][0])
    judge(not absent and not extra and not other_cell,
          f"instance table and netlist hold the same {len(leaves)} cells ({len(absent)} not in the table, "
          f"{len(extra)} not in the netlist, {len(other_cell)} of another cell)",
          [f"not in the table: {name}" for name in absent[:4]] + [f"not in the netlist: {name}" for name in extra[:4]]
          + [f"other cell: {name}" for name in other_cell[:2]])

    block_power = sum(sum(table[name][1]) for name, sort in kinds.items() if sort == "block" and name in table)
    if any(sort == "block" for sort in kinds.values()):
        judge(block_power == 0.0, f"placed blocks without power in the table ({mw(block_power)} mW), "
              "since each counts with its own run")

    activity, unparsed, skipped = read_activity(activity_path)
    judge(not unparsed, f"activity: {len(activity)} entries, every line read"
          + (f", applier block from line {skipped} skipped" if skipped else ""), unparsed)
    if judge.failed:
        return judge.finish()

    level_power = [sum(table[name][1][index] for name in leaves) for index in range(3)]
    unit_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    unit_shared = defaultdict(float)
    unit_cells = defaultdict(float)
    unit_registers = defaultdict(int)
    class_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    class_cells = defaultdict(int)
    matrix = defaultdict(float)
    shared_groups = defaultdict(lambda: [0, 0.0])
    for name in sorted(leaves):
        power = table[name][1]
        units = assignment[name]
        share = 1.0 / len(units)
        for unit in units:
            for index in range(3):
                unit_power[unit][index] += power[index] * share
            unit_cells[unit] += share
            matrix[(unit, classes[name])] += sum(power) * share
            if len(units) > 1:
                unit_shared[unit] += sum(power) * share
        if kinds[name] == "register":
            unit_registers[units[0]] += 1
        if len(units) > 1:
            group = shared_groups[" + ".join(units)]
            group[0] += 1
            group[1] += sum(power)
        for index in range(3):
            class_power[classes[name]][index] += power[index]
        class_cells[classes[name]] += 1

    level_total = sum(level_power)
    unit_total = sum(sum(values) for values in unit_power.values())
    class_total = sum(sum(values) for values in class_power.values())
    kinds_match = all(abs(sum(unit_power[unit][index] for unit in unit_power) - level_power[index])
                      <= 1e-9 * level_total for index in range(3))
    judge(abs(unit_total - level_total) <= 1e-9 * level_total and kinds_match
          and abs(class_total - level_total) <= 1e-9 * level_total,
          f"units and classes add up to the level: {mw(unit_total)} and {mw(class_total)} of {mw(level_total)} mW")

    # Against sign-off's own figures
    figures = signoff_figures(report_path)
    signoff_own = [figures[f"{kind}_power_mw"] * 1e-3 for kind in KINDS]
    differences = [ours - theirs for ours, theirs in zip(level_power, signoff_own)]
    judge(all(abs(difference) <= 1e-3 * sum(signoff_own) for difference in differences),
          f"level against sign-off's internal, switching and leakage: {mw(level_total)} mW here, "
          f"{mw(sum(signoff_own))} mW at sign-off ({(level_total / sum(signoff_own) - 1) * 100:+.4f}%)")
    lines = []
    macro_lines = []
    if design == "alpheratz_cfo":
        tile_mw = signoff_figures(tile_report)["power_mw"]
        tiles = sum(1 for sort in kinds.values() if sort == "block")
        stated = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
        srams = [instances[name][0] for name, sort in kinds.items() if sort == "macro"]
        stated_mw = sum(stated.get(cell, 0.0) for cell in srams)
        macro_mw = level_total * 1e3 + tiles * tile_mw + stated_mw
        judge(abs(macro_mw - figures["power_mw"]) <= 1e-3 * figures["power_mw"],
              f"macro: own {mw(level_total)} + {tiles} tiles x {tile_mw:.3f} + stated SRAM {stated_mw:.3f} = "
              f"{macro_mw:.3f} mW, {figures['power_mw']:.3f} mW at sign-off "
              f"({(macro_mw / figures['power_mw'] - 1) * 100:+.4f}%)")
        macro_lines = [f"macro: own cells {mw(level_total)} mW, {tiles} tiles at {tile_mw:.3f} mW "
                       f"({tiles * tile_mw:.3f} mW), stated SRAM power {stated_mw:.3f} mW "
                       f"({len(srams)} SRAMs in {args.limits}), {macro_mw:.3f} mW against {figures['power_mw']:.3f} mW "
                       "at sign-off"]

    # Tables
    order = [unit for unit, _ in rules["cells"]] + [unit for unit, _ in rules["ports"] + rules["blocks"]]
    order = list(dict.fromkeys(order + [CLOCK_TREE] + sorted(u for u in unit_power if u.startswith("SRAM ")) + [TILES, UNLOADED, FILL]))
    strays = sorted(set(unit_power) - set(order))
    judge(not strays, f"every unit in the report's order ({len(strays)} not)", strays)
    order = [unit for unit in order if unit in unit_power]
    shared_total = sum(group[1] for group in shared_groups.values())

    with open(args.out / f"{design}.units.tsv", "w") as handle:
        handle.write(f"# generated by scripts/power_split.py from {table_path} and {netlist_path}, W at TT\n")
        handle.write("unit\tcells\tregisters\tinternal\tswitching\tleakage\ttotal\tshared\n")
        for unit in order:
            values = unit_power[unit]
            handle.write(f"{unit}\t{unit_cells[unit]:.2f}\t{unit_registers[unit]}\t" + "\t".join(f"{value:.6e}" for value in values)
                         + f"\t{sum(values):.6e}\t{unit_shared[unit]:.6e}\n")
    class_order = sorted(class_power, key=lambda name: (not name.startswith("register"), name))
    with open(args.out / f"{design}.classes.tsv", "w") as handle:
        handle.write(f"# generated by scripts/power_split.py from {table_path} and {netlist_path}, W at TT\n")
        handle.write("class\tcells\tinternal\tswitching\tleakage\ttotal\n")
        for name in class_order:
            values = class_power[name]
            handle.write(f"{name}\t{class_cells[name]}\t" + "\t".join(f"{value:.6e}" for value in values) + f"\t{sum(values):.6e}\n")
    with open(args.out / f"{design}.matrix.tsv", "w") as handle:
        handle.write(f"# generated by scripts/power_split.py, total W at TT of each unit's cells by class\n")
        handle.write("unit\t" + "\t".join(class_order) + "\n")
        for unit in order:
            handle.write(unit + "\t" + "\t".join(f"{matrix[(unit, name)]:.6e}" for name in class_order) + "\n")
    with open(args.out / f"{design}.cells.tsv", "w") as handle:
        handle.write(f"# generated by scripts/power_split.py, every cell but fill and tap, total W at TT\n")
        handle.write("instance\tcell\tclass\tunits\ttotal\n")
        for name in sorted(leaves):
            if classes[name] != FILL:
                handle.write(f"{name}\t{instances[name][0]}\t{classes[name]}\t{' + '.join(assignment[name])}\t{sum(table[name][1]):.6e}\n")

    lines.append(f"# generated by scripts/power_split.py from {level}")
    lines.append(f"{design}, mW at TT on the sign-off workload")
    lines.append("")
    lines.append(f"{'unit':34s} {'cells':>8s} {'regs':>5s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} "
                 f"{'total':>8s} {'share':>6s} {'shared':>7s}")
    for unit in order:
        values = unit_power[unit]
        lines.append(f"{unit:34s} {unit_cells[unit]:8.0f} {unit_registers[unit]:5d} {values[0] * 1e3:9.3f} "
                     f"{values[1] * 1e3:9.3f} {values[2] * 1e3:8.4f} {sum(values) * 1e3:8.3f} "
                     f"{100 * sum(values) / level_total:5.1f}% {unit_shared[unit] * 1e3:7.3f}")
    lines.append(f"{'level':34s} {len(leaves):8d} {sum(unit_registers.values()):5d} {level_power[0] * 1e3:9.3f} "
                 f"{level_power[1] * 1e3:9.3f} {level_power[2] * 1e3:8.4f} {level_total * 1e3:8.3f} {100.0:5.1f}% "
                 f"{shared_total * 1e3:7.3f}")
    lines.append(f"{'sign-off':34s} {'':8s} {'':5s} {signoff_own[0] * 1e3:9.3f} {signoff_own[1] * 1e3:9.3f} "
                 f"{signoff_own[2] * 1e3:8.4f} {sum(signoff_own) * 1e3:8.3f}")
    lines.append("")
    lines.append(f"shared logic: {sum(group[0] for group in shared_groups.values())} cells, {mw(shared_total)} mW "
                 f"({100 * shared_total / level_total:.1f}%), split equally among the units each reaches; largest groups:")
    for group, (number, power) in sorted(shared_groups.items(), key=lambda item: -item[1][1])[:10]:
        lines.append(f"  {power * 1e3:7.3f} mW {number:6d} cells  {group}")
    lines.append("")
    lines.append(f"{'class':34s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for name in class_order:
        values = class_power[name]
        lines.append(f"{name:34s} {class_cells[name]:8d} {values[0] * 1e3:9.3f} {values[1] * 1e3:9.3f} "
                     f"{values[2] * 1e3:8.4f} {sum(values) * 1e3:8.3f} {100 * sum(values) / level_total:5.1f}%")
    lines.append("")

    # Clock gates and macros with their workload activity
    lines.append("clock gates: enable duty, gated clock toggles/s, own mW")
    for name in sorted(name for name in leaves if classes[name] == "clock gates"):
        enable = activity.get(f"{name}.ENA", (float("nan"), float("nan")))
        gated = activity.get(f"{name}.GCLK", (float("nan"), float("nan")))
        lines.append(f"  {name:48s} {enable[1]:7.4f} {gated[0]:11.4g} {sum(table[name][1]) * 1e3:7.3f}")
    clock_density = activity.get(args.clock, (float("nan"), 0))[0]
    sram_names = sorted(name for name, sort in kinds.items() if sort == "macro")
    if sram_names:
        lines.append("")
        lines.append("SRAMs: clock toggles/s, pJ per clock edge, clock running share, ce_in duty, idle share of "
                     "clocked cycles, internal mW, internal mW on idle edges")
        for name in sram_names:
            clock = activity.get(f"{name}.clk")
            enable = activity.get(f"{name}.ce_in")
            if clock is None or enable is None:
                judge(False, f"{name}: no activity on clk or ce_in")
                continue
            internal = table[name][1][0]
            running = clock[0] / clock_density
            idle = max(0.0, 1.0 - enable[1] / running)
            lines.append(f"  {name:36s} {clock[0]:10.4g} {internal / clock[0] * 1e12:6.3f} {running:6.3f} "
                         f"{enable[1]:7.4f} {idle:6.3f} {internal * 1e3:7.3f} {internal * idle * 1e3:7.3f}")
    lines.append("")
    lines.extend(macro_lines)
    text = "\n".join(lines) + "\n"
    (args.out / f"{design}.txt").write_text(text)
    sys.stdout.write(text)
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
