#!/usr/bin/env python3
"""Pin order of the macro for its neighbours, from the final DEF.

Writes one CSV per edge (port, bit, edge, layer, x, y in um, pin centres),
each sorted along its edge: the west edge for the equalizer, the east edge
for carrier-phase recovery, and the south and north edges for the stacked
copies. Supply pins are left out.
"""

import argparse
import csv
import os
import re
import sys

PIN = re.compile(
    r"^\s*- (\S+) \+ NET \S+(?P<special> \+ SPECIAL)?.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    r".*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
    re.S | re.M,
)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    block = text[start:text.index("\nEND PINS", start)]
    pins = []
    for entry in re.split(r"\n(?=    - )", block)[1:]:
        found = PIN.search(entry)
        if not found:
            sys.exit("pin not understood: %s" % entry.split("\n")[0])
        if found.group("special"):
            continue
        name, layer = found.group(1), found.group(3)
        if found.group(10) != "N":
            sys.exit("pin %s is not placed north-facing" % name)
        x = (int(found.group(8)) + (int(found.group(4)) + int(found.group(6))) / 2) / units
        y = (int(found.group(9)) + (int(found.group(5)) + int(found.group(7))) / 2) / units
        pins.append((name, layer, x, y))
    return pins, [v / units for v in die]


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--design", default="alpheratz_cfo")
    args = parser.parse_args()

    pins, die = read_def(args.def_file)
    rows = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x, y in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, "")
        edge = edge_of(x, y, die)
        rows[edge].append((port, bit, edge, layer, x, y))

    os.makedirs(args.out_dir, exist_ok=True)
    for edge, items in rows.items():
        along = 5 if edge in ("west", "east") else 4
        items.sort(key=lambda row: (row[along], row[0], str(row[1])))
        path = os.path.join(args.out_dir, "%s_pins_%s.csv" % (args.design, edge))
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["port", "bit", "edge", "layer", "x_um", "y_um"])
            for port, bit, side, layer, x, y in items:
                writer.writerow([port, bit, side, layer, "%.3f" % x, "%.3f" % y])
        print("%s: %d pins" % (path, len(items)))


if __name__ == "__main__":
    main()
