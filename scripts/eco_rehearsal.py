#!/usr/bin/env python3
"""Patch of a function-keeping ECO rehearsal on a routed level.

Picks one register whose next-state cone is a few gates of the spare mix's
kinds, each driving only the next gate of the cone, and writes a patch in
the form of scripts/eco_patch.py that builds the same cone again from
spare cells, moves the register's D pin to it and cuts the old gates out.
"""

import argparse
import json
import re
import sys

KINDS = {
    "NAND2x1_ASAP7_75t_L": "nand2", "NOR2x1_ASAP7_75t_L": "nor2", "XOR2x2_ASAP7_75t_L": "xor2",
    "INVx1_ASAP7_75t_L": "inv", "AOI21x1_ASAP7_75t_L": "aoi21", "OAI21x1_ASAP7_75t_L": "oai21",
    "AO21x1_ASAP7_75t_L": "ao21",
}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances with their master and pin nets, from a flat netlist."""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        master, name, pins = match.groups()
        nets = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
        instances[name.strip().lstrip("\\")] = (master, nets)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--out", required=True, help="patch (JSON)")
    parser.add_argument("--gates", type=int, default=3, help="gates in the rebuilt cone")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    driver = {}
    loads = {}
    for name, (master, nets) in instances.items():
        for pin, net in nets.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def movable(net):
        """The gate that drives net, if it is of a spare kind and drives nothing else."""
        name = driver.get(net)
        if name is None or name.startswith("spare_"):
            return None
        master, _ = instances[name]
        if master not in KINDS or len(loads.get(net, [])) != 1:
            return None
        return name

    # the first register in name order whose cone has exactly the wanted size
    chosen = None
    for register in sorted(instances):
        master, nets = instances[register]
        if not master.startswith("SDFH") or register.startswith("spare_"):
            continue
        root = movable(nets.get("D", ""))
        if root is None:
            continue
        cone = [root]
        frontier = [root]
        while frontier and len(cone) < args.gates:
            gate = frontier.pop(0)
            for pin, net in sorted(instances[gate][1].items()):
                if pin in OUTPUT_PINS:
                    continue
                inner = movable(net)
                if inner and inner not in cone and len(cone) < args.gates:
                    cone.append(inner)
                    frontier.append(inner)
        if len(cone) == args.gates:
            chosen = (register, cone)
            break
    if chosen is None:
        fail(f"no register has a next-state cone of {args.gates} spare-kind gates with single loads")
    register, cone = chosen

    # the cone again, inputs first
    order = list(reversed(cone))
    index = {gate: number for number, gate in enumerate(order)}
    patch_gates = []
    cut_out = []
    for number, gate in enumerate(order):
        master, nets = instances[gate]
        inputs = {}
        for pin, net in sorted(nets.items()):
            if pin in OUTPUT_PINS:
                continue
            inner = driver.get(net)
            inputs[pin] = ["patch", index[inner]] if inner in index else ["base", net]
        patch_gates.append({"name": f"eco_patch_{number}", "master": master, "kind": KINDS[master],
                            "inputs": inputs, "output": f"eco_patch_net_{number}", "origin": f"rebuilds {gate}"})
        cut_out.append({"instance": gate, "master": master, "kind": KINDS[master],
                        "inputs": {pin: net for pin, net in nets.items() if pin not in OUTPUT_PINS}})
    d_net = instances[register][1]["D"]
    patch = {
        "rehearsal": {"register": register, "cone": cone},
        "patch_gates": patch_gates,
        "moves": [{"instance": register, "pin": "D", "bit": 0, "from": ["base", d_net],
                   "to": ["patch", index[cone[0]]], "fixes": []}],
        "cut_out": cut_out,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"register {register}: cone of {len(cone)} gates rebuilt on spares "
          f"({', '.join(f'{g} {instances[g][0]}' for g in cone)})")


if __name__ == "__main__":
    main()
