#!/usr/bin/env python3
"""Finds the patch that turns the base netlist into the new one, for a
metal-only ECO.

Both netlists are simulated on shared random words (registers paired by
name, macros and clock gates by instance, the revision tie cells as named
cut points, spare cells left free), and the compare points that differ are
the ones to mend. For each base pin in their cones we work out which value
the pin would need, and look for the cheapest source of it: a base net, a
tie, a new net with its gates, or a gate of the pin's own net with one of
these. The picked moves are applied to the base in Python, checked on fresh
words and written out as a netlist for the equivalence proof.
"""

import argparse
import collections
import json
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (SCAN_OUT, Cnf, Instance, Model, Netlist, Simulation, Stimulus,  # noqa: E402
                         compare_points, function_of, point_value, verilog_name)
from liberty_functions import read_libraries  # noqa: E402

REVISION = re.compile(r"(^|\.)u_revision\.g_bit\[\d+\]\.u_(high|low)$")
SPARE = re.compile(r"^spare_\d+_")
SPARE_KINDS = {
    "NAND2x1_ASAP7_75t_L": "nand2", "NOR2x1_ASAP7_75t_L": "nor2", "XOR2x2_ASAP7_75t_L": "xor2",
    "INVx1_ASAP7_75t_L": "inv", "AOI21x1_ASAP7_75t_L": "aoi21", "OAI21x1_ASAP7_75t_L": "oai21",
    "AO21x1_ASAP7_75t_L": "ao21", "BUFx2_ASAP7_75t_L": "buf", "HB4xp67_ASAP7_75t_L": "hold",
    "SDFHx1_ASAP7_75t_L": "flop", "TIEHIx1_ASAP7_75t_L": "tiehi", "TIELOx1_ASAP7_75t_L": "tielo",
}
INVERTER = "INVx1_ASAP7_75t_L"
AO21 = "AO21x1_ASAP7_75t_L"


def log(message):
    print(message, flush=True)


class Side:
    """A netlist with its model, simulation and compare points."""

    def __init__(self, netlist, cells, cut, name):
        self.netlist = netlist
        self.model = Model(netlist, cells, {"scan_en": 0}, lambda x: x in cut,
                           lambda x: SPARE.match(x) is not None, name)
        self.model.order()

    def simulate(self, stimulus):
        self.simulation = Simulation(self.model, stimulus)
        return self.simulation


def constant_looking(side):
    found = []
    model, values = side.model, side.simulation.values
    for number in model.gates:
        cell = model.cells[model.netlist.instances[number].master]
        if not cell.inputs:
            continue
        for pin in cell.outputs:
            for net in model.pins[number].get(pin, []):
                if not values[net].any():
                    found.append((net, 1))
                elif not (~values[net]).any():
                    found.append((net, 0))
    return found


def justify(sides, folder, copies):
    """Patterns for every net that looks constant on either side: the SAT
    solver sets the net to the value not seen, or proves it constant."""
    patterns = []
    counts = collections.Counter()
    for side in sides:
        for net, value in constant_looking(side):
            cnf = Cnf()
            literal = cnf.net(side.model, net)
            if literal is None:
                counts[f"{side.model.side} too large"] += 1
                continue
            found = cnf.solve([literal if value else -literal], folder)
            counts[f"{side.model.side} {'toggled' if found else 'constant'}"] += 1
            if found:
                patterns.extend([found] * copies)
    return patterns, counts


class PatchFinder:
    def __init__(self, base, new, stimulus, depth, cone_limit):
        self.base = base
        self.new = new
        self.stimulus = stimulus
        self.depth = depth
        self.cone_limit = cone_limit
        registers = set(base.model.registers) & set(new.model.registers)
        boxes = set(base.model.boxes) & set(new.model.boxes)
        self.unpaired = {
            "base registers": sorted(set(base.model.registers) - registers),
            "new registers": sorted(set(new.model.registers) - registers),
            "base boxes": sorted(set(base.model.boxes) - boxes),
            "new boxes": sorted(set(new.model.boxes) - boxes),
        }
        self.base_points = {p[0]: p for p in compare_points(base.model, registers, boxes)}
        self.new_points = {p[0]: p for p in compare_points(new.model, registers, boxes)}
        missing = set(self.base_points) ^ set(self.new_points)
        if missing:
            raise SystemExit(f"compare points of one side only: {sorted(missing)[:10]}")
        self.registers = registers
        self.boxes = boxes
        self.strict_sites = set()

    # signatures

    def failing(self):
        failing = []
        for name, point in self.base_points.items():
            if not np.array_equal(point_value(self.base.simulation, point),
                                  point_value(self.new.simulation, self.new_points[name])):
                failing.append(name)
        return sorted(failing)

    def equivalents(self):
        """For every new net, a base net of the same or the complemented
        signature, or a constant."""
        base_values = self.base.simulation.values
        model = self.base.model
        table = {}
        preference = {}
        spares = set(model.spares)
        for net in range(len(model.netlist.net_names)):
            if model.root[net] != net:
                continue
            driver = model.driver.get(net)
            if driver is None or (driver[0] == "cell" and driver[1] in spares):
                continue
            words = base_values[net]
            flipped = bool(words[0] & np.uint64(1))
            key = (~words if flipped else words).tobytes()
            rank = self.net_rank(net)
            if key not in table or rank < preference[key]:
                table[key] = (net, flipped)
                preference[key] = rank
        self.base_table = table
        ones = np.full(self.stimulus.words, np.uint64(2**64 - 1), dtype=np.uint64)
        zero_key = np.zeros_like(ones).tobytes()
        found = {}
        new_values = self.new.simulation.values
        for net in range(len(self.new.model.netlist.net_names)):
            if self.new.model.root[net] != net:
                continue
            words = new_values[net]
            flipped = bool(words[0] & np.uint64(1))
            key = (~words if flipped else words).tobytes()
            if key == zero_key:
                found[net] = ("const", 1 if flipped else 0)
            elif key in table:
                base_net, base_flipped = table[key]
                found[net] = ("base", base_net, flipped != base_flipped)
        return found

    def net_rank(self, net):
        """Prefers the nets of logic cells over buffers and clock nets."""
        driver = self.base.model.driver.get(net)
        name = self.base.model.netlist.net_names[net]
        if driver and driver[0] == "cell":
            master = self.base.model.netlist.instances[driver[1]].master
            if master.startswith(("BUF", "HB", "CKINV")) or name.startswith("clknet"):
                return 2
            return 0
        return 1

    # cones

    def new_cone(self, net, equivalents, memo):
        """The new gates between a new net and nets with a base equivalent."""
        if net in memo:
            return memo[net]
        model = self.new.model
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in equivalents and current != net:
                continue
            driver = model.driver.get(current)
            if current in model.variable or not driver or driver[0] != "cell":
                if current not in equivalents:
                    memo[net] = None
                    return None
                continue
            number = driver[1]
            if number not in gates:
                gates.add(number)
                if len(gates) > 200:
                    memo[net] = None
                    return None
                cell = model.cells[model.netlist.instances[number].master]
                for pin in cell.inputs:
                    stack.append(model.pins[number][pin][0])
        memo[net] = frozenset(gates)
        return memo[net]

    def base_cone_pins(self, point):
        """Base pins behind a compare point, nearest first, to the depth."""
        model = self.base.model
        name, kind, number, pin, bit, net = point
        pins = []
        frontier = []
        if kind == "reg":
            cell = model.cells[model.netlist.instances[number].master]
            data = [p for p in cell.inputs if p not in cell.clock_pins and p not in ("SE", "SI")]
            for p in data:
                pins.append((number, p, 0))
                frontier.append(model.pins[number][p][0])
        elif kind == "pin":
            pins.append((number, pin, bit))
            frontier.append(net)
        else:
            frontier.append(net)
        seen = set()
        for _ in range(self.depth):
            following = []
            for current in frontier:
                driver = model.driver.get(current)
                if current in model.variable or not driver or driver[0] != "cell":
                    continue
                gate = driver[1]
                if gate in seen or gate not in model.level:
                    continue
                seen.add(gate)
                cell = model.cells[model.netlist.instances[gate].master]
                for p in cell.inputs:
                    pins.append((gate, p, 0))
                    following.append(model.pins[gate][p][0])
            frontier = following
        return pins

    def forced(self, pin_site, value):
        """Compare point values of the base with one pin held at value:
        {point name: words} for the points that the pin reaches."""
        model = self.base.model
        simulation = self.base.simulation
        number, pin, bit = pin_site
        held = simulation.ones if value else np.zeros_like(simulation.ones)
        if number in model.level:
            changed = {}
            cell = model.cells[model.netlist.instances[number].master]
            pins = model.pins[number]
            v = {p: (held if p == pin else simulation.values[pins[p][0]]) for p in cell.inputs}
            for out in cell.outputs:
                if out in pins:
                    changed[pins[out][0]] = function_of(cell, out)(v, simulation.ones)
            cone = []
            stack = list(changed)
            seen = set()
            while stack:
                net = stack.pop()
                for sink, sink_pin, sink_bit in model.sinks.get(net, []):
                    if sink in model.level and sink not in seen:
                        seen.add(sink)
                        cone.append(sink)
                        if len(cone) > self.cone_limit:
                            return None
                        sink_cell = model.cells[model.netlist.instances[sink].master]
                        for out in sink_cell.outputs:
                            if out in model.pins[sink]:
                                stack.append(model.pins[sink][out][0])
            for gate in sorted(cone, key=model.level.get):
                cell = model.cells[model.netlist.instances[gate].master]
                pins = model.pins[gate]
                v = {p: changed.get(pins[p][0], simulation.values[pins[p][0]]) for p in cell.inputs}
                for out in cell.outputs:
                    if out in pins:
                        changed[pins[out][0]] = function_of(cell, out)(v, simulation.ones)
            values = {}
            for net, words in changed.items():
                for point in self.points_at(net):
                    values[point[0]] = self.point_with(point, net, words)
            self.last_changed = frozenset(changed)
            return values
        self.last_changed = frozenset()
        instance = model.netlist.instances[number]
        if instance.name in model.registers:
            point = self.base_points["reg:" + instance.name]
            cell = model.cells[instance.master]
            return {point[0]: simulation.tree_value(cell.next_state, model.pins[number], {pin: held})}
        name = f"pin:{instance.name}/{pin}[{bit}]"
        return {name: held} if name in self.base_points else None

    def points_at(self, net):
        index = self.point_index.get(net)
        return index if index is not None else []

    def point_with(self, point, net, words):
        name, kind, number, pin, bit, point_net = point
        if kind == "reg":
            model = self.base.model
            cell = model.cells[model.netlist.instances[number].master]
            pins = model.pins[number]
            overrides = {p: words for p in cell.inputs if pins[p][0] == net}
            return self.base.simulation.tree_value(cell.next_state, pins, overrides)
        return words

    def build_point_index(self):
        index = collections.defaultdict(list)
        model = self.base.model
        for point in self.base_points.values():
            name, kind, number, pin, bit, net = point
            if kind == "reg":
                cell = model.cells[model.netlist.instances[number].master]
                for p in cell.inputs:
                    if p not in cell.clock_pins and p in model.pins[number]:
                        index[model.pins[number][p][0]].append(point)
            else:
                index[net].append(point)
        self.point_index = index

    # search

    def find(self):
        started = time.time()
        failing = self.failing()
        self.failing_points = failing
        if not failing:
            return failing, []
        log(f"{len(failing)} compare points differ")
        equivalents = self.equivalents()
        self.equivalent = equivalents
        self.build_point_index()
        targets = {name: point_value(self.new.simulation, self.new_points[name]) for name in self.base_points}
        failing_set = set(failing)

        # candidate sources: base nets and new nets in the cones of the failing points
        base_nets = self.cone_nets(self.base.model, [self.base_points[name] for name in failing])
        new_cone_nets = self.cone_nets(self.new.model, [self.new_points[name] for name in failing])
        new_nets = [net for net in new_cone_nets if net not in equivalents]
        base_nets = sorted(set(base_nets) | {equivalents[net][1] for net in new_cone_nets
                                             if net in equivalents and equivalents[net][0] == "base"})
        memo = {}
        new_costs = {}
        for net in new_nets:
            cone = self.new_cone(net, equivalents, memo)
            if cone is not None:
                new_costs[net] = cone
        new_nets = sorted(new_costs, key=lambda net: (len(new_costs[net]), net))
        base_matrix = self.base.simulation.values[base_nets]
        new_matrix = self.new.simulation.values[new_nets]
        log(f"sources: {len(base_nets)} base nets, {len(new_nets)} new nets")

        pins = []
        seen = set()
        for name in failing:
            for site in self.base_cone_pins(self.base_points[name]):
                if site not in seen:
                    seen.add(site)
                    pins.append(site)
        log(f"{len(pins)} base pins in the cones of the failing points")

        moves = []
        for site in pins:
            zero = self.forced(site, 0)
            one = self.forced(site, 1)
            if not zero or not one:
                continue
            changed = self.last_changed
            affected = set(zero)
            fixed = affected & failing_set
            if not fixed:
                continue
            ok0 = np.full_like(self.base.simulation.ones, np.uint64(2**64 - 1))
            ok1 = ok0.copy()
            for point in affected:
                ok0 &= ~(zero[point] ^ targets[point])
                ok1 &= ~(one[point] ^ targets[point])
            if (~(ok0 | ok1)).any():
                continue
            care = ok0 ^ ok1
            value = ok1 & care
            current = self.site_net(site)
            option = self.best_source(value, care, current, base_nets, base_matrix, new_nets, new_matrix, new_costs)
            if option is not None:
                for cost, description in option:
                    moves.append({"site": site, "affected": affected, "fixed": fixed, "option": (cost, description),
                                  "changed": changed, "sources": self.source_nets(description, new_costs)})
        log(f"{len(moves)} pin moves found in {time.time() - started:.1f} s")
        self.moves = moves
        self.new_costs = new_costs
        self.failing_set = failing_set
        return failing

    @staticmethod
    def derived(description):
        """A source built from the new netlist, rather than matched."""
        if description[0] == "new":
            return True
        return description[0] in ("and", "or") and description[2][0] == "new"

    def source_nets(self, description, new_costs):
        """Base nets that a source reads."""
        kind = description[0]
        if kind == "const":
            return frozenset()
        if kind == "base":
            return frozenset([description[1]])
        if kind == "new":
            model = self.new.model
            leaves = set()
            for gate in new_costs[description[1]]:
                cell = model.cells[model.netlist.instances[gate].master]
                for pin in cell.inputs:
                    net = model.pins[gate][pin][0]
                    equivalent = self.equivalent.get(net)
                    if equivalent and equivalent[0] == "base":
                        leaves.add(equivalent[1])
            return frozenset(leaves)
        return frozenset([description[1]]) | self.source_nets(description[2], new_costs)

    def site_net(self, site):
        number, pin, bit = site
        return self.base.model.pins[number][pin][bit]

    def cone_nets(self, model, points):
        nets = set()
        stack = []
        for point in points:
            name, kind, number, pin, bit, net = point
            if kind == "reg":
                cell = model.cells[model.netlist.instances[number].master]
                for p in cell.inputs:
                    if p not in cell.clock_pins:
                        stack.append(model.pins[number][p][0])
            else:
                stack.append(net)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = model.driver.get(net)
            if net in model.variable or not driver or driver[0] != "cell" or driver[1] not in model.level:
                continue
            number = driver[1]
            cell = model.cells[model.netlist.instances[number].master]
            for p in cell.inputs:
                stack.append(model.pins[number][p][0])
        return sorted(nets)

    @staticmethod
    def matches(matrix, value, care):
        straight = ~np.any((matrix ^ value) & care, axis=1)
        flipped = ~np.any((~matrix ^ value) & care, axis=1)
        return straight, flipped

    def best_source(self, value, care, current, base_nets, base_matrix, new_nets, new_matrix, new_costs):
        """The cheapest source for a pin: (cost, description)."""
        if not care.any():
            return None
        options = []
        if not (value & care).any():
            options.append((0, ("const", 0)))
        if not ((~value) & care).any():
            options.append((0, ("const", 1)))
        straight, flipped = self.matches(base_matrix, value, care)
        for row in np.flatnonzero(straight)[:4]:
            if base_nets[row] != current:
                options.append((0, ("base", base_nets[row], False)))
        for row in np.flatnonzero(flipped)[:2]:
            options.append((1, ("base", base_nets[row], True)))
        if len(new_nets):
            straight, flipped = self.matches(new_matrix, value, care)
            for row in np.flatnonzero(straight)[:2]:
                options.append((len(new_costs[new_nets[row]]), ("new", new_nets[row], False)))
            for row in np.flatnonzero(flipped)[:2]:
                options.append((len(new_costs[new_nets[row]]) + 1, ("new", new_nets[row], True)))
        # a gate of the pin's own net with one more signal
        own = self.base.simulation.values[current]
        for operator in ("and", "or"):
            if operator == "and":
                if (care & value & ~own).any():
                    continue
                inner = care & (value | own)
            else:
                if (care & ~value & own).any():
                    continue
                inner = care & (~value | ~own)
            if not inner.any():
                continue
            inner_value = value & inner
            straight, flipped = self.matches(base_matrix, inner_value, inner)
            for row in np.flatnonzero(straight)[:2]:
                if base_nets[row] != current:
                    options.append((1, (operator, current, ("base", base_nets[row], False))))
            for row in np.flatnonzero(flipped)[:1]:
                options.append((2, (operator, current, ("base", base_nets[row], True))))
            if len(new_nets):
                straight, flipped = self.matches(new_matrix, inner_value, inner)
                for row in np.flatnonzero(straight)[:2]:
                    options.append((1 + len(new_costs[new_nets[row]]),
                                    (operator, current, ("new", new_nets[row], False))))
                for row in np.flatnonzero(flipped)[:1]:
                    options.append((2 + len(new_costs[new_nets[row]]),
                                    (operator, current, ("new", new_nets[row], True))))
        if not options:
            return None
        # at equal cost a tie beats a base net that only agrees on the care set
        rank = {"const": 0, "base": 1, "new": 2, "and": 3, "or": 3}
        options.sort(key=lambda option: (option[0], rank[option[1][0]], repr(option[1])))
        return options[:3]

    def option_gates(self, description, new_costs):
        """The patch gates that a source needs, as hashable keys."""
        kind = description[0]
        if kind == "const":
            return set()
        if kind == "base":
            return {("inv", "base", description[1])} if description[2] else set()
        if kind == "new":
            gates = {("new", gate) for gate in new_costs[description[1]]}
            if description[2]:
                gates.add(("inv", "new", description[1]))
            return gates
        inner = self.option_gates(description[2], new_costs)
        return inner | {(kind, description[1], self.describe_key(description[2]))}

    @staticmethod
    def describe_key(description):
        return tuple(description)

    def choose(self, banned):
        """Greedy cover of the failing points, moves of one source taken
        together. Each compare point is reached by one move at most, and no
        move reads a net that another move changes."""
        failing, new_costs = self.failing_set, self.new_costs
        groups = collections.defaultdict(list)
        for move in self.moves:
            description = move["option"][1]
            if move["site"] in self.strict_sites and not self.derived(description):
                continue
            if (move["site"], self.describe_key(description)) not in banned:
                groups[self.describe_key(move["option"][1])].append(move)
        chosen = []
        covered = set()
        touched = set()
        tainted = set()
        used = set()
        sites = set()
        gates = set()
        while covered != failing:
            best = None
            for key, members in groups.items():
                picked = []
                reach = set()
                gain = set()
                taint = set()
                for move in sorted(members, key=lambda m: (-len(m["fixed"] - covered), len(m["affected"]))):
                    if move["affected"] & (touched | reach) or move["site"] in sites:
                        continue
                    if move["sources"] & (tainted | taint) or move["changed"] & used:
                        continue
                    if move["changed"] & move["sources"]:
                        continue
                    new_fixed = move["fixed"] - covered - gain
                    if not new_fixed:
                        continue
                    picked.append(move)
                    reach |= move["affected"]
                    gain |= new_fixed
                    taint |= move["changed"]
                if not gain:
                    continue
                cost = len(self.option_gates(key, new_costs) - gates)
                score = (len(gain) / (cost + 0.25), -cost)
                if best is None or score > best[0]:
                    best = (score, key, picked, gain)
            if best is None:
                break
            _, key, picked, gain = best
            chosen.extend(picked)
            covered |= gain
            for move in picked:
                touched |= move["affected"]
                tainted |= move["changed"]
                used |= move["sources"]
                sites.add(move["site"])
            gates |= self.option_gates(key, new_costs)
        self.uncovered = sorted(failing - covered)
        return chosen


class Patch:
    """Patch gates, pin moves and cut-out gates on the base netlist."""

    def __init__(self, finder, chosen):
        self.finder = finder
        self.gates = []
        self.gate_of = {}
        self.moves = []
        base = finder.base.model
        for move in chosen:
            source = self.source(move["option"][1])
            number, pin, bit = move["site"]
            self.moves.append({"instance": base.netlist.instances[number].name, "pin": pin, "bit": bit,
                               "site": move["site"], "from": ("base", base.netlist.net_names[self.finder.site_net(move["site"])]),
                               "to": source, "fixes": sorted(move["fixed"])})

    def add_gate(self, key, master, inputs, origin):
        if key in self.gate_of:
            return ("patch", self.gate_of[key])
        index = len(self.gates)
        self.gates.append({"name": f"eco_patch_{index}", "master": master, "kind": SPARE_KINDS.get(master),
                           "inputs": inputs, "output": f"eco_patch_net_{index}", "origin": origin})
        self.gate_of[key] = index
        return ("patch", index)

    def base_source(self, net, flipped):
        name = self.finder.base.model.netlist.net_names[net]
        if not flipped:
            return ("base", name)
        return self.add_gate(("inv", "base", net), INVERTER, {"A": ("base", name)}, "complement of a base net")

    def new_source(self, net, flipped):
        model = self.finder.new.model
        equivalents = self.finder.equivalent
        if net in equivalents:
            equivalent = equivalents[net]
            if equivalent[0] == "const":
                out = ("const", equivalent[1])
            else:
                out = self.base_source(equivalent[1], equivalent[2])
        else:
            kind, number, pin = model.driver[net]
            instance = model.netlist.instances[number]
            cell = model.cells[instance.master]
            if len(cell.outputs) != 1:
                raise SystemExit(f"patch gate {instance.name} has more than one output")
            key = ("new", number)
            if key in self.gate_of:
                out = ("patch", self.gate_of[key])
            else:
                inputs = {p: self.new_source(model.pins[number][p][0], False) for p in cell.inputs}
                out = self.add_gate(key, instance.master, inputs, f"new netlist {instance.name}")
        if flipped:
            return self.invert(out)
        return out

    def invert(self, source):
        if source[0] == "const":
            return ("const", 1 - source[1])
        return self.add_gate(("inv",) + tuple(source), INVERTER, {"A": source}, "complement")

    def source(self, description):
        kind = description[0]
        if kind == "const":
            return ("const", description[1])
        if kind == "base":
            return self.base_source(description[1], description[2])
        if kind == "new":
            return self.new_source(description[1], description[2])
        own = self.base_source(description[1], False)
        inner = self.source(description[2])
        key = (kind, description[1], tuple(inner))
        if kind == "and":
            inputs = {"A1": own, "A2": inner, "B": ("const", 0)}
        else:
            inputs = {"A1": own, "A2": ("const", 1), "B": inner}
        return self.add_gate(key, AO21, inputs, f"{kind} of the pin's own net")

    def apply(self, netlist):
        """A copy of the base netlist with the patch: moved pins, added
        gates, and the gates that are dead afterwards left out. Returns the
        copy and the cut-out instances with their input nets."""
        patched = Netlist.__new__(Netlist)
        patched.__dict__.update(netlist.__dict__)
        patched.net_index = dict(netlist.net_index)
        patched.net_names = list(netlist.net_names)
        patched.instances = list(netlist.instances)
        patched.statements = list(netlist.statements)
        patched.edited = {}

        def net_of(source):
            kind, value = source
            if kind == "base":
                return patched.net(value)
            if kind == "const":
                return patched.net(f"1'b{value}")
            return patched.net(self.gates[value]["output"])

        for move in self.moves:
            number = move["site"][0]
            instance = patched.instances[number]
            pins = {pin: list(nets) for pin, nets in instance.pins.items()}
            pins[move["pin"]][move["bit"]] = net_of(move["to"])
            patched.instances[number] = Instance(instance.name, instance.master, pins, instance.statement)
            patched.edited[number] = True
        for gate in self.gates:
            pins = {pin: [net_of(source)] for pin, source in gate["inputs"].items()}
            output = self.finder.base.model.cells[gate["master"]].outputs[0]
            pins[output] = [patched.net(gate["output"])]
            patched.instances.append(Instance(gate["name"], gate["master"], pins, None))

        # dead gates: combinational base cells whose outputs lost every load
        cells = self.finder.base.model.cells
        loads = collections.Counter()
        for instance in patched.instances:
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, nets in instance.pins.items():
                if pin in cell.inputs:
                    for net in nets:
                        loads[net] += 1
        model = self.finder.base.model
        for name, index in netlist.port_bits("output"):
            loads[model.root[index]] += 1
            loads[index] += 1
        alias = collections.defaultdict(set)
        for a, b in netlist.aliases:
            alias[a].add(b)
            alias[b].add(a)
        before = collections.Counter()
        for number in model.gates:
            for pin, nets in netlist.instances[number].pins.items():
                if pin in cells[netlist.instances[number].master].outputs:
                    before[number] += sum(len(model.sinks.get(model.root[n], [])) for n in nets)
        cut = []
        removed = set()
        changed = True
        while changed:
            changed = False
            for number in model.gates:
                if number in removed or before[number] == 0:
                    continue
                instance = patched.instances[number]
                cell = cells[instance.master]
                if not cell.inputs:
                    continue
                outputs = [net for pin, nets in instance.pins.items() if pin in cell.outputs for net in nets]
                if any(loads[net] or any(loads[a] for a in alias[net]) for net in outputs):
                    continue
                removed.add(number)
                changed = True
                for pin, nets in instance.pins.items():
                    if pin in cell.inputs:
                        for net in nets:
                            loads[net] -= 1
                cut.append({"instance": instance.name, "master": instance.master,
                            "kind": SPARE_KINDS.get(instance.master),
                            "inputs": {pin: patched.net_names[nets[0]] for pin, nets in instance.pins.items()
                                       if pin in cell.inputs}})
        patched.removed = removed
        return patched, cut


def write_netlist(netlist, path, header):
    """Writes a netlist with the edits of apply(); the other statements as read."""
    lines = [f"// {header}", f"module {verilog_name(netlist.module).strip()} ("]
    lines.append(",\n".join(f"    {verilog_name(port).strip()}" for port in netlist.header_ports) + ");")
    by_statement = {}
    for number, instance in enumerate(netlist.instances):
        if instance.statement is not None:
            by_statement[instance.statement] = number

    def connection(nets):
        names = [verilog_name(netlist.net_names[net]) for net in nets]
        return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"

    def instance_text(instance):
        pins = ",\n    ".join(f".{pin}({connection(nets)})" for pin, nets in instance.pins.items())
        return f" {instance.master} {verilog_name(instance.name)} ({pins});"

    added = [instance for instance in netlist.instances if instance.statement is None]
    wires = []
    for instance in added:
        for nets in instance.pins.values():
            for net in nets:
                name = netlist.net_names[net]
                if name.startswith("eco_patch_net_") and name not in wires:
                    wires.append(name)
    # an escaped name ends at white space, so it keeps one before the ';'
    def as_read(statement):
        return f" {statement} ;" if "\\" in statement else f" {statement};"

    # new wires go ahead of the first instance, since a name used before
    # its declaration is an implicit wire and then declared twice
    first = min(by_statement) if by_statement else len(netlist.statements)
    for index, statement in enumerate(netlist.statements):
        if index == first:
            lines.extend(f" wire {name};" for name in wires)
        number = by_statement.get(index)
        if number is None:
            lines.append(as_read(statement))
            continue
        if number in netlist.removed:
            continue
        if number in netlist.edited:
            lines.append(instance_text(netlist.instances[number]))
        else:
            lines.append(as_read(statement))
    for instance in added:
        lines.append(instance_text(instance))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def proof_copy(patched, cells):
    """The patched base as the proof reads it: scan inputs tied low, which
    changes nothing while scan_en is 0, then the spare cells and the logic
    that only fed scan inputs left out. The spare flops would otherwise be
    registers without a partner in the ECO netlist, which has no chains."""
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(patched.__dict__)
    copy.instances = list(patched.instances)
    copy.net_index = dict(patched.net_index)
    copy.net_names = list(patched.net_names)
    copy.edited = dict(patched.edited)
    removed = set(patched.removed)
    low = copy.net("1'b0")
    for number, instance in enumerate(copy.instances):
        if "SI" in instance.pins and cells[instance.master].register:
            pins = dict(instance.pins)
            pins["SI"] = [low]
            copy.instances[number] = Instance(instance.name, instance.master, pins, instance.statement)
            copy.edited[number] = True
        if SPARE.match(instance.name):
            removed.add(number)
    loads = collections.Counter()
    outputs = {}
    for number, instance in enumerate(copy.instances):
        if not instance.pins:
            continue
        cell = cells[instance.master]
        outputs[number] = [net for pin, nets in instance.pins.items() if pin in cell.outputs for net in nets]
        if number in removed:
            continue
        for pin, nets in instance.pins.items():
            if pin in cell.inputs:
                for net in nets:
                    loads[net] += 1
    # the proof takes scan_out off, so its drivers may go too
    kept = set()
    for name, index in patched.port_bits("output"):
        if not name.startswith(SCAN_OUT + "["):
            kept.add(index)
    for a, b in patched.aliases:
        if a in kept or b in kept:
            kept.update((a, b))
    changed = True
    while changed:
        changed = False
        for number, instance in enumerate(copy.instances):
            if number in removed or not instance.pins or not cells[instance.master].combinational:
                continue
            if any(loads[net] or net in kept for net in outputs[number]):
                continue
            removed.add(number)
            changed = True
            for pin, nets in instance.pins.items():
                if pin in cells[instance.master].inputs:
                    for net in nets:
                        loads[net] -= 1
    copy.removed = removed
    return copy, len(removed) - len(patched.removed)


def check(patched, cells, revision, stimulus, new_simulation, finder):
    """Compare points of the patched base against the new netlist."""
    view = Netlist.__new__(Netlist)
    view.__dict__.update(patched.__dict__)
    view.instances = [Instance(i.name, i.master, {} if number in patched.removed else i.pins, i.statement)
                      for number, i in enumerate(patched.instances)]
    side = Side(view, cells, revision, "base")
    side.simulate(stimulus)
    points = {p[0]: p for p in compare_points(side.model, finder.registers, finder.boxes)}
    mismatched = [name for name, point in points.items()
                  if not np.array_equal(point_value(side.simulation, point),
                                        point_value(new_simulation, finder.new_points[name]))]
    return side, points, mismatched


def cone_size(model, points):
    gates = set()
    stack = []
    for point in points:
        name, kind, number, pin, bit, net = point
        if kind == "reg":
            cell = model.cells[model.netlist.instances[number].master]
            stack.extend(model.pins[number][p][0] for p in cell.inputs if p not in cell.clock_pins)
        else:
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if net in model.variable or not driver or driver[0] != "cell" or driver[1] not in model.level:
            continue
        gates.add(driver[1])
        cell = model.cells[model.netlist.instances[driver[1]].master]
        stack.extend(model.pins[driver[1]][p][0] for p in cell.inputs)
    return len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="base netlist (routed)")
    parser.add_argument("--new", required=True, help="new netlist (ECO synthesis)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for patch.json, patch.txt and patched.v")
    parser.add_argument("--words", type=int, default=128, help="random words of 64 patterns")
    parser.add_argument("--copies", type=int, default=64, help="patterns for each justified net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--miter-patterns", type=int, default=16, help="patterns for each differing point")
    parser.add_argument("--rounds", type=int, default=8, help="rounds of SAT counterexamples")
    parser.add_argument("--depth", type=int, default=12, help="levels searched behind a failing point")
    parser.add_argument("--cone-limit", type=int, default=400, help="gates resimulated behind a pin")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    cells = read_libraries(args.liberty)
    base_netlist = Netlist(args.base)
    new_netlist = Netlist(args.new)
    revision = {i.name for i in base_netlist.instances if REVISION.search(i.name)} & \
               {i.name for i in new_netlist.instances if REVISION.search(i.name)}
    base = Side(base_netlist, cells, revision, "base")
    new = Side(new_netlist, cells, revision, "new")
    log(f"base {len(base.model.gates)} gates, {len(base.model.registers)} registers, "
        f"{len(base.model.spares)} spare cells; new {len(new.model.gates)} gates, "
        f"{len(new.model.registers)} registers; {len(revision)} revision cells paired")

    stimulus = Stimulus(args.words, args.seed)
    base.simulate(stimulus)
    new.simulate(stimulus)
    patterns, counts = justify([new, base], args.out, args.copies)
    log("justified: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    stimulus.add_patterns(patterns)
    base.simulate(stimulus)
    new.simulate(stimulus)
    log(f"{stimulus.words} words simulated")

    # Each differing point gets patterns of its own from a miter of both
    # cones, some leaves held at random values so that the patterns differ,
    # so that the care sets of the search are not left to a few words.
    finder = PatchFinder(base, new, stimulus, args.depth, args.cone_limit)
    for key, names in finder.unpaired.items():
        if names:
            log(f"unpaired {key}: {len(names)} ({', '.join(names[:5])})")
    if finder.unpaired["new registers"]:
        raise SystemExit("FAIL: the new netlist has registers that the base lacks; a spare flop would be needed")
    failing = finder.failing()
    rng = np.random.default_rng(args.seed)
    extra = []
    for name in failing:
        cnf = Cnf()
        a = cnf.point(base.model, finder.base_points[name])
        b = cnf.point(new.model, finder.new_points[name])
        if a is None or b is None:
            continue
        cnf.clauses.append([cnf.gate("xor", a, b)])
        names = sorted(cnf.leaves)
        for _ in range(args.miter_patterns):
            held = [cnf.leaves[n] * (1 if rng.integers(2) else -1) for n in names if rng.random() < 0.3]
            found = cnf.solve(held, args.out) or cnf.solve([], args.out)
            if found is None:
                break
            extra.extend([found] * 4)
    log(f"miter patterns: {len(extra) // 4} for {len(failing)} differing points")
    patterns.extend(extra)

    # Moves are picked on the search words and checked on fresh ones; a
    # move that matched only by chance on a small care set is banned and
    # the cover picked again. The patched cones of every point that a move
    # reaches are then proved against the new netlist by SAT, and each
    # counterexample joins the words of the next round.
    unchecked = []
    strict_sites = set()
    for round_number in range(1, args.rounds + 1):
        stimulus = Stimulus(args.words, args.seed)
        stimulus.add_patterns(patterns)
        base.simulate(stimulus)
        new.simulate(stimulus)
        finder = PatchFinder(base, new, stimulus, args.depth, args.cone_limit)
        finder.strict_sites = strict_sites
        failing = finder.find()
        if not failing:
            raise SystemExit("FAIL: no compare point differs; the new netlist matches the base")
        fresh = Stimulus(args.words, args.seed + 1000 * round_number)
        fresh.add_patterns(patterns)
        new_fresh = Simulation(new.model, fresh)
        banned = set()
        for attempt in range(1, 5):
            chosen = finder.choose(banned)
            if finder.uncovered:
                raise SystemExit(f"FAIL: no move found for {len(finder.uncovered)} points: {finder.uncovered[:10]}")
            patch = Patch(finder, chosen)
            patched, cut = patch.apply(base_netlist)
            check_side, check_points, mismatched = check(patched, cells, revision, fresh, new_fresh, finder)
            log(f"round {round_number}, attempt {attempt}: {len(patch.gates)} gates, {len(patch.moves)} moves, "
                f"{len(mismatched)} points differ on fresh words")
            if not mismatched:
                break
            for move in chosen:
                if move["affected"] & set(mismatched):
                    banned.add((move["site"], finder.describe_key(move["option"][1])))
        touched = sorted(set().union(*(move["affected"] for move in chosen)))
        counterexamples = []
        unchecked = []
        if mismatched:
            # the fresh words that still differ become patterns of their own
            for name in mismatched:
                differ = point_value(check_side.simulation, check_points[name]) ^ \
                    point_value(new_fresh, finder.new_points[name])
                bits = np.flatnonzero(np.unpackbits(differ.view(np.uint8), bitorder="little"))
                for position in bits[:args.miter_patterns]:
                    word, bit = divmod(int(position), 64)
                    counterexamples.append({variable: int((words[word] >> np.uint64(bit)) & np.uint64(1))
                                            for variable, words in fresh.cache.items()})
            touched = []
            log(f"round {round_number}: {len(counterexamples)} fresh patterns at {len(mismatched)} points")
        for name in touched:
            cnf = Cnf()
            a = cnf.point(check_side.model, check_points[name])
            b = cnf.point(new.model, finder.new_points[name])
            if a is None or b is None:
                unchecked.append(name)
                continue
            cnf.clauses.append([cnf.gate("xor", a, b)])
            found = cnf.solve([], args.out)
            if found is not None:
                counterexamples.append(found)
                names = sorted(cnf.leaves)
                for _ in range(args.miter_patterns):
                    held = [cnf.leaves[n] * (1 if rng.integers(2) else -1) for n in names if rng.random() < 0.3]
                    other = cnf.solve(held, args.out)
                    if other is not None:
                        counterexamples.append(other)
                for move in chosen:
                    if name in move["affected"]:
                        site = move["site"]
                        strict_sites.add(site)
                        log(f"  counterexample at {name}: move {base_netlist.instances[site[0]].name}/{site[1]} "
                            f"to {move['option'][1]}")
        log(f"round {round_number}: {len(touched)} points reached by the moves, "
            f"{len(counterexamples)} counterexamples, {len(unchecked)} cones too large for SAT")
        if not counterexamples:
            break
        patterns.extend(found for found in counterexamples for _ in range(8))
    else:
        raise SystemExit(f"FAIL: counterexamples left after {args.rounds} rounds")
    if mismatched:
        raise SystemExit(f"FAIL: the patched base differs at {len(mismatched)} points: {mismatched[:10]}")

    patched_path = os.path.join(args.out, "patched.v")
    write_netlist(patched, patched_path, f"generated by scripts/eco_patch.py from {args.base} and {args.new}")
    proof, left_out = proof_copy(patched, cells)
    write_netlist(proof, os.path.join(args.out, "patched_proof.v"),
                  f"generated by scripts/eco_patch.py: patched.v with scan inputs tied low and {left_out} "
                  f"spare and scan-only cells left out, for the proof")
    log(f"proof copy: scan inputs tied low, {left_out} spare and scan-only cells left out")

    cone = cone_size(new.model, [finder.new_points[name] for name in failing])
    summary = {
        "base": args.base, "new": args.new,
        "words": stimulus.words, "justified": dict(counts),
        "failing_points": failing,
        "patch_gates": patch.gates,
        "moves": [{k: v for k, v in move.items() if k != "site"} for move in patch.moves],
        "cut_out": cut,
        "fan_in_cone_gates": cone,
        "check": {"points": len(check_points), "mismatched": mismatched, "rounds": round_number,
                  "sat_proved": len(touched) - len(unchecked), "sat_unchecked": unchecked},
    }
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    kinds = collections.Counter(gate["master"] for gate in patch.gates)
    lines = [f"compare points differing: {len(failing)}",
             f"patch gates: {len(patch.gates)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})",
             f"pins reconnected: {len(patch.moves)}",
             f"base gates cut out: {len(cut)}",
             f"new gates in the fan-in cones of the differing points: {cone}",
             f"check on fresh words: {len(check_points) - len(mismatched)} of {len(check_points)} compare points equal",
             f"SAT on the patched cones: {len(touched) - len(unchecked)} of {len(touched)} points reached by the "
             f"moves proved equal, after {round_number} rounds",
             ""]
    for gate in patch.gates:
        inputs = ", ".join(f"{pin}={kind}:{value}" for pin, (kind, value) in gate["inputs"].items())
        lines.append(f"gate {gate['name']} {gate['master']} ({inputs}) from {gate['origin']}")
    for move in patch.moves:
        lines.append(f"move {move['instance']}/{move['pin']}: {move['from'][1]} -> {move['to'][0]}:{move['to'][1]}"
                     f" ({len(move['fixes'])} points)")
    for gate in cut:
        lines.append(f"cut {gate['instance']} {gate['master']}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write(text)
    print(text)
    log(f"done in {time.time() - started:.0f} s")
    if mismatched:
        raise SystemExit(f"FAIL: the patched base differs at {len(mismatched)} points: {mismatched[:10]}")


if __name__ == "__main__":
    main()
