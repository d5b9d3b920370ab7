#!/usr/bin/env python3
"""Maps the gates of an ECO patch onto the spare cells of the base layout.

Each patch gate is anchored at the centroid of the pins it connects and
takes the nearest free spare of its kind within the distance limit. The
gates with the fewest candidates go first. Base gates that the patch cuts
out become free spares where their master is a spare kind. The edit list
names, for every spare used, its pin connections, the pins to move, and
the tie net for each input of a cut-out gate.
"""

import argparse
import collections
import json
import math
import re
import statistics
import sys

SPARE = re.compile(r"^spare_(\d+)_(nand2|nor2|xor2|inv|aoi21|oai21|ao21|buf|hold|flop|tiehi|tielo)_?(\d+)$")
KINDS = {
    "NAND2x1_ASAP7_75t_L": "nand2", "NOR2x1_ASAP7_75t_L": "nor2", "XOR2x2_ASAP7_75t_L": "xor2",
    "INVx1_ASAP7_75t_L": "inv", "AOI21x1_ASAP7_75t_L": "aoi21", "OAI21x1_ASAP7_75t_L": "oai21",
    "AO21x1_ASAP7_75t_L": "ao21", "BUFx2_ASAP7_75t_L": "buf", "HB4xp67_ASAP7_75t_L": "hold",
    "SDFHx1_ASAP7_75t_L": "flop", "TIEHIx1_ASAP7_75t_L": "tiehi", "TIELOx1_ASAP7_75t_L": "tielo",
}


KIND_MASTERS = {kind: master for master, kind in KINDS.items()}


def family(master):
    """A master without its drive strength: the layout may resize a spare."""
    return re.sub(r"x\d+(p\d+)?(f|DC)?_ASAP7", "_ASAP7", master)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_def(path, nets_wanted):
    """Component positions (um) and the pins of the wanted nets."""
    components = {}
    pins_of = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
                continue
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            else:
                continue
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                words = text.split()
                name, master = words[1], words[2]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if placed:
                    components[name.replace("\\", "")] = (master, int(placed.group(1)) / units,
                                                          int(placed.group(2)) / units)
            else:
                name = text.split()[1].replace("\\", "")
                if name not in nets_wanted:
                    continue
                head = text.split(" + ")[0]
                pins_of[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                 if not re.match(r"^[-\d*]", a)]
    return components, pins_of


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="base layout DEF")
    parser.add_argument("--patch", required=True, help="patch.json of eco_patch.py")
    parser.add_argument("--limit", required=True,
                        help="largest distance from anchor to spare (um), or auto: the largest spacing of "
                             "neighbouring groups, rounded up to 10 um")
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--spares-only", action="store_true",
                        help="map onto spare cells alone, as a rehearsal that must show them usable")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    gates = {gate["name"]: gate for gate in patch["patch_gates"]}
    moves = patch["moves"]
    cut = patch["cut_out"]
    base_nets = set()
    for gate in gates.values():
        base_nets.update(value for kind, value in gate["inputs"].values() if kind == "base")
    components, pins_of = read_def(args.def_path, base_nets)

    # spares and their groups
    spares = {}
    groups = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            group, kind = match.group(1), match.group(2)
            if family(master) != family(KIND_MASTERS[kind]):
                fail(f"spare {name} is a {master}, not a {kind}")
            spares[name] = {"kind": kind, "master": master, "group": group, "at": (x, y)}
            groups[group].append((x, y))
    if not spares:
        fail(f"no spare cells in {args.def_path}")
    group_at = {group: centroid(points) for group, points in groups.items()}
    nearest = [min(distance(a, b) for other, b in group_at.items() if other != group)
               for group, a in group_at.items()] if len(group_at) > 1 else [0.0]
    spacing = statistics.median(nearest)
    if args.limit == "auto":
        args.limit = 10.0 * math.ceil(max(nearest) / 10.0)
    else:
        args.limit = float(args.limit)
    print(f"{len(spares)} spare cells in {len(group_at)} groups, spacing of neighbouring groups "
          f"{spacing:.1f} um median and {max(nearest):.1f} um largest (Manhattan), limit {args.limit:.1f} um")

    # cut-out gates of a spare kind are free spares at their place
    free = {name: spare for name, spare in spares.items()}
    for gate in cut:
        kind = KINDS.get(gate["master"])
        if kind and not args.spares_only and gate["instance"] in components and kind not in ("tiehi", "tielo", "flop"):
            master, x, y = components[gate["instance"]]
            free[gate["instance"]] = {"kind": kind, "master": gate["master"], "group": None, "at": (x, y),
                                      "cut_out": True}

    # kinds and flops
    for gate in gates.values():
        if gate["master"] not in KINDS or KINDS[gate["master"]] in ("tiehi", "tielo"):
            fail(f"patch gate {gate['name']} ({gate['master']}) needs a new cell: the kind is not in the spare mix")
    flops = sum(1 for gate in gates.values() if KINDS[gate["master"]] == "flop")
    spare_flops = sum(1 for spare in free.values() if spare["kind"] == "flop")
    if flops > spare_flops:
        fail(f"the patch needs {flops} flops and the base has {spare_flops} spare flops")

    # anchors: the pins each gate connects, the gates it feeds or reads
    sinks = collections.defaultdict(list)
    for move in moves:
        kind, value = move["to"]
        if kind == "patch":
            instance = move["instance"]
            if instance not in components:
                fail(f"moved pin {instance}/{move['pin']} has no placed instance in the DEF")
            sinks[f"eco_patch_{value}"].append(components[instance][1:])
    readers = collections.defaultdict(list)
    for gate in gates.values():
        for kind, value in gate["inputs"].values():
            if kind == "patch":
                readers[f"eco_patch_{value}"].append(gate["name"])

    def net_pins(net):
        points = []
        for instance, pin in pins_of.get(net, []):
            if instance == "PIN":
                continue
            if instance in components:
                points.append(components[instance][1:])
        return points

    anchor = {}
    for _ in range(8):
        for name, gate in gates.items():
            points = list(sinks[name])
            points += [anchor[reader] for reader in readers[name] if reader in anchor]
            near = centroid(points) if points else anchor.get(name)
            for kind, value in gate["inputs"].values():
                if kind == "patch" and f"eco_patch_{value}" in anchor:
                    points.append(anchor[f"eco_patch_{value}"])
                elif kind == "base":
                    on_net = net_pins(value)
                    if not on_net:
                        fail(f"patch gate {name}: net {value} has no placed pin in the DEF")
                    points.append(min(on_net, key=lambda p: distance(p, near)) if near else centroid(on_net))
            if points:
                anchor[name] = centroid(points)
    for name in gates:
        if name not in anchor:
            fail(f"patch gate {name} has no anchor: it connects no placed pin")

    # candidates within the limit, then the greedy pick
    candidates = {}
    for name, gate in gates.items():
        kind = KINDS[gate["master"]]
        near = sorted((distance(anchor[name], spare["at"]), spare_name) for spare_name, spare in free.items()
                      if spare["kind"] == kind and family(spare["master"]) == family(gate["master"])
                      and distance(anchor[name], spare["at"]) <= args.limit)
        candidates[name] = near
        print(f"{name} {kind}: {len(near)} free spares within {args.limit:.1f} um of "
              f"({anchor[name][0]:.2f}, {anchor[name][1]:.2f})")
    short = [name for name, near in candidates.items() if not near]
    if short:
        fail(f"patch gate {short[0]} ({gates[short[0]]['master']}) has no free spare of its kind within "
             f"{args.limit:.1f} um" + (f", nor have {len(short) - 1} more" if len(short) > 1 else ""))

    taken = {}
    mapped = {}
    for name in sorted(gates, key=lambda n: (len(candidates[n]), n)):
        choice = next(((d, s) for d, s in candidates[name] if s not in taken), None)
        if choice is None:
            fail(f"patch gate {name} ({gates[name]['master']}): its {len(candidates[name])} spares within "
                 f"{args.limit:.1f} um are taken by other gates")
        taken[choice[1]] = name
        mapped[name] = {"spare": choice[1], "distance": round(choice[0], 3)}

    # nets: each patch gate drives a new net named after it; ties go to the nearest group
    def nearest_group(point):
        return min(group_at, key=lambda group: distance(group_at[group], point))

    def tie_net(point, value):
        group = nearest_group(point)
        return f"spare_{group}_tie_{'high' if value else 'low'}"

    def net_of(source, point):
        kind, value = source
        if kind == "base":
            return value
        if kind == "const":
            return tie_net(point, value)
        return gates[f"eco_patch_{value}"]["output"]

    used = []
    for name, gate in gates.items():
        spare = free[mapped[name]["spare"]]
        connections = {pin: net_of(source, spare["at"]) for pin, source in gate["inputs"].items()}
        connections["Y"] = gate["output"]
        used.append({"spare": mapped[name]["spare"], "master": spare["master"], "patch_gate": name,
                     "anchor": [round(v, 3) for v in anchor[name]], "at": [round(v, 3) for v in spare["at"]],
                     "distance": mapped[name]["distance"], "cut_out_reused": bool(spare.get("cut_out")),
                     "connections": connections})
    reconnect = []
    for move in moves:
        point = components[move["instance"]][1:] if move["instance"] in components else (0.0, 0.0)
        reconnect.append({"instance": move["instance"], "pin": move["pin"], "bit": move["bit"],
                          "from": move["from"][1], "to": net_of(move["to"], point)})
    cut_list = []
    for gate in cut:
        if gate["instance"] not in components:
            fail(f"cut-out gate {gate['instance']} is not in the DEF")
        point = components[gate["instance"]][1:]
        reused = gate["instance"] in taken
        cut_list.append({"instance": gate["instance"], "master": gate["master"], "reused": reused,
                         "inputs": {} if reused else {pin: tie_net(point, 0) for pin in gate["inputs"]}})

    by_kind = collections.Counter(free[entry["spare"]]["kind"] for entry in used)
    available = collections.Counter(spare["kind"] for spare in free.values())
    summary = {kind: {"used": by_kind.get(kind, 0), "left": available[kind] - by_kind.get(kind, 0)}
               for kind in sorted(available)}
    distances = [entry["distance"] for entry in used]
    result = {
        "def": args.def_path, "patch": args.patch, "limit_um": args.limit, "group_spacing_um": round(spacing, 3),
        "largest_group_spacing_um": round(max(nearest), 3),
        "spares_used": used, "pins_reconnected": reconnect, "cut_out": cut_list,
        "summary": {"by_kind": summary, "gates": len(used),
                    "largest_distance_um": max(distances) if distances else 0.0,
                    "mean_distance_um": round(sum(distances) / len(distances), 3) if distances else 0.0},
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    for kind, counts in summary.items():
        print(f"{kind}: {counts['used']} used, {counts['left']} left")
    print(f"{len(used)} gates mapped, largest distance {result['summary']['largest_distance_um']:.2f} um, "
          f"mean {result['summary']['mean_distance_um']:.2f} um; {len(reconnect)} pins moved, "
          f"{len(cut_list)} gates cut out")


if __name__ == "__main__":
    main()
