#!/usr/bin/env python3
"""Copies a flat netlist with one gate changed for a proof that must fail.

    equivalence_fault.py SOURCE TARGET REGISTER LIBERTY..

The gate is the one nearest to the D pin of REGISTER, searched back through
its logic cone, whose cell has a twin of the other function with the same
pins (AND2 and OR2, XOR2 and XNOR2, AO21 and OA21 and so on). Exits 1 if
the register or such a gate is not found, so that the test cannot pass on a
netlist left as it was.
"""

import collections
import gzip
import re
import sys

TWINS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR",
         "XNOR": "XOR", "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                line = line.strip()
                found = re.match(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {"inputs": set(), "outputs": set(), "state": False}
                    continue
                if cell is None:
                    continue
                found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if found and pin:
                    cells[cell]["inputs" if found.group(1) == "input" else "outputs"].add(pin)
                    continue
                if re.match(r"(ff|latch|statetable|memory)\s*\(", line) or re.match(r"clock_gating_integrated_cell", line):
                    cells[cell]["state"] = True
    return cells


def read_netlist(text):
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", body))
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in pins.items()}, found.start(1))
    return instances


def twin_of(master, cells):
    found = re.match(r"([A-Z]+)(\d.*)", master)
    if not found or found.group(1) not in TWINS or master not in cells:
        return None
    twin = TWINS[found.group(1)] + found.group(2)
    if twin not in cells:
        return None
    same = all(cells[twin][side] == cells[master][side] for side in ("inputs", "outputs"))
    return twin if same else None


def main():
    source, target, register = sys.argv[1:4]
    cells = read_liberty(sys.argv[4:])
    text = open(source).read()
    instances = read_netlist(text)

    named = [name for name in instances
             if name.lstrip("\\") == register or name.lstrip("\\").startswith(register + "$")]
    if len(named) != 1:
        print(f"FAIL  {len(named)} registers named {register} in {source}")
        return 1
    start = named[0]

    drivers = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if master in cells and pin in cells[master]["outputs"]:
                drivers[net] = name

    # breadth first from the D pin, stopping at registers, boxes and ports
    queue = collections.deque([instances[start][1].get("D")])
    seen = set()
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        master, pins, offset = instances[name]
        if cells[master]["state"]:
            continue
        twin = twin_of(master, cells)
        if twin:
            changed = text[:offset] + twin + text[offset + len(master):]
            open(target, "w").write(changed)
            print(f"changed {name} from {master} to {twin}, in the cone of {start}")
            return 0
        for pin in sorted(cells[master]["inputs"]):
            if pin in pins:
                queue.append(pins[pin])
    print(f"FAIL  no gate with a twin in the cone of {start} ({len(seen)} cells searched)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
