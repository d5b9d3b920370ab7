#!/usr/bin/env python3
"""Digest of a level's base layers: its cells' places and its GDS below M1"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

import klayout.db as db

# GDS layers of the kit's map (asap7.lyp), by number. Routing draws on M1
# too (the pads of the V1 cuts), so the base layers are those below it: the
# front end and the cells' own layers. Any other layer in a GDS stops the run.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT",
    235: "Die",
}
ROUTING_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
    90: "M9", 95: "V9",
}

KIT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


class DigestError(Exception):
    pass


def short(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def check_kit_map(path):
    """The layer names of the kit's map must match the two lists above."""
    with open(path) as handle:
        names = re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", handle.read())
    seen = {}
    for number, name in names:
        seen.setdefault(int(number), name)
    for number, name in list(BASE_LAYERS.items()) + list(ROUTING_LAYERS.items()):
        if number in seen and seen[number] != name:
            raise DigestError("layer %d is %s in %s, not %s" % (number, seen[number], path, name))
    unknown = sorted(set(seen) - set(BASE_LAYERS) - set(ROUTING_LAYERS))
    if unknown:
        raise DigestError("layers of %s in neither list: %s" % (path, unknown))


def instances(def_path):
    """{master: sorted places} of every component of a DEF."""
    places = collections.defaultdict(list)
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("- "):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                raise DigestError("component line not understood: %s" % line.strip()[:100])
            name, master, status, x, y, orient = match.groups()
            places[master].append("%s %s %s %s" % (name, x, y, orient))
    if not inside or not places:
        raise DigestError("no components in %s" % def_path)
    return {master: sorted(items) for master, items in places.items()}


def gds_layers(gds_path, every=False, layout=None):
    """{layer name: digest} of the base layers, or of every layer, cell by
    cell up the hierarchy, and the top cell's name."""
    if layout is None:
        layout = db.Layout()
        layout.read(gds_path)
    base = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS or (every and info.layer in ROUTING_LAYERS):
            name = BASE_LAYERS.get(info.layer) or ROUTING_LAYERS[info.layer]
            base[index] = "%s %d/%d" % (name, info.layer, info.datatype)
        elif info.layer not in ROUTING_LAYERS:
            raise DigestError("%s has layer %d/%d, in neither list" % (gds_path, info.layer, info.datatype))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError("%s has %d top cells" % (gds_path, len(tops)))

    memo = {}

    def digest(cell_index):
        if cell_index in memo:
            return memo[cell_index]
        cell = layout.cell(cell_index)
        items = collections.defaultdict(list)
        for index, name in base.items():
            for shape in cell.shapes(index).each():
                items[name].append(str(shape.polygon) if shape.is_polygon() or shape.is_box() or shape.is_path()
                                   else str(shape))
        for inst in cell.each_inst():
            child = digest(inst.cell_index)
            if not child:
                continue
            place = str(inst.cplx_trans)
            if inst.is_regular_array():
                place += " %s %s %d %d" % (inst.a, inst.b, inst.na, inst.nb)
            for name, value in child.items():
                items[name].append(value + " " + place)
        memo[cell_index] = {name: short("\n".join(sorted(values))) for name, values in items.items()}
        return memo[cell_index]

    return digest(tops[0].cell_index()), tops[0].name


def make_digest(def_path, gds_path):
    check_kit_map(KIT_MAP)
    places = instances(def_path)
    layers, top = gds_layers(gds_path)
    everything = "\n".join("%s %s" % (master, short("\n".join(items))) for master, items in sorted(places.items()))
    return {
        "top": top,
        "cells": sum(len(items) for items in places.values()),
        "places": short(everything),
        "masters": {master: [len(items), short("\n".join(items))] for master, items in sorted(places.items())},
        "base_layers": dict(sorted(layers.items())),
    }


def differences(old, new):
    found = []
    if old["top"] != new["top"]:
        found.append("top cell %s, was %s" % (new["top"], old["top"]))
    for master in sorted(set(old["masters"]) | set(new["masters"])):
        was = old["masters"].get(master, [0, ""])
        now = new["masters"].get(master, [0, ""])
        if was[0] != now[0]:
            found.append("%s: %d cells, was %d" % (master, now[0], was[0]))
        elif was[1] != now[1]:
            found.append("%s: a cell moved, turned or renamed" % master)
    if old["places"] != new["places"] and not found:
        found.append("cell places differ")
    for name in sorted(set(old["base_layers"]) | set(new["base_layers"])):
        if old["base_layers"].get(name) != new["base_layers"].get(name):
            found.append("GDS layer %s differs" % name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--digest", required=True)
    args = parser.parse_args()

    try:
        new = make_digest(args.def_path, args.gds)
    except (DigestError, OSError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)

    if args.action == "write":
        record = {"generated": "by scripts/base_digest.py from %s and %s" % (args.def_path, args.gds)}
        record.update(new)
        with open(args.digest, "w") as handle:
            json.dump(record, handle, indent=1)
            handle.write("\n")
        print("%s: %d cells of %d masters, %d base layers" % (args.digest, new["cells"], len(new["masters"]),
                                                             len(new["base_layers"])))
        return

    try:
        with open(args.digest) as handle:
            old = json.load(handle)
        found = differences(old, new)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  cannot read the digest %s: %s" % (args.digest, error))
        sys.exit(1)
    for text in found[:20]:
        print("FAIL  " + text)
    if found:
        print("FAIL  %s and %s differ from %s in %d items" % (args.def_path, args.gds, args.digest, len(found)))
        sys.exit(1)
    print("PASS  %s and %s match %s (%d cells, %d base layers)" % (args.def_path, args.gds, args.digest,
                                                                 new["cells"], len(new["base_layers"])))


if __name__ == "__main__":
    main()
