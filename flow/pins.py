#!/usr/bin/env python3
"""Pin plan of either level, written as place_pin commands."""

import argparse
import re
import sys

BUS = re.compile(r"^(\w+)\[(\d+)\]$")

# side pins keep clear of the corners, where the north pins and the
# neighbouring blocks' channels meet
EDGE_CLEARANCE = 1.08


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    die = [v / units for v in box]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks.setdefault((layer, axis), (int(start) / units, int(step) / units, int(count)))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for name, direction in re.findall(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section):
        pins[name.replace("\\", "")] = direction
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for name, master, x, y, orient in re.findall(
                r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
            components[name] = (master, int(x) / units, int(y) / units, orient)
    return die, tracks, pins, components


def bus(pins, name):
    """Bits of a bus in index order, or the scalar itself."""
    if name in pins:
        return [name]
    bits = sorted((int(m.group(2)), p) for p in pins if (m := BUS.match(p)) and m.group(1) == name)
    return [p for _, p in bits]


def snap(value, track):
    start, step, count = track
    index = min(max(round((value - start) / step), 0), count - 1)
    return start + index * step


def place(name, layer, x, y):
    return f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"


def row_of_pins(names, centre, spacing, track):
    """Pins side by side along an edge, centred on a point, each on a track."""
    first = centre - spacing * (len(names) - 1) / 2
    return [(name, snap(first + i * spacing, track)) for i, name in enumerate(names)]


def tile_plan(die, tracks, pins):
    x0, y0, x1, y1 = die
    lines = []

    # lane data: inputs spread over the height, each output at its input's track
    inputs = bus(pins, "in_data")
    outputs = bus(pins, "out_data")
    if len(inputs) != len(outputs):
        sys.exit("in_data and out_data differ in width")
    low, high = y0 + EDGE_CLEARANCE, y1 - EDGE_CLEARANCE
    pitch = (high - low) / len(inputs)
    for index, (pin_in, pin_out) in enumerate(zip(inputs, outputs)):
        y = snap(low + (index + 0.5) * pitch, tracks[("M4", "Y")])
        lines.append(place(pin_in, "M4", x0, y))
        lines.append(place(pin_out, "M4", x1, y))

    # control pins at the middle of the north edge, clk in the centre
    west = []
    for name in ("tile_phase", "freq", "in_valid", "est_en", "est_last", "rst_n", "scan_en", "scan_in", "scan_out"):
        west += bus(pins, name)
    east = []
    for name in ("est_p", "est_d"):
        east += bus(pins, name)
    track = tracks[("M5", "X")]
    spacing = 2 * track[1]
    centre = (x0 + x1) / 2
    row = row_of_pins(west[::-1], centre - spacing * (len(west) + 1) / 2, spacing, track)
    row += [("clk", snap(centre, track))]
    row += row_of_pins(east, centre + spacing * (len(east) + 1) / 2, spacing, track)
    for name, x in row:
        lines.append(place(name, "M5", x, y1))

    placed = {line.split("{")[1].split("}")[0] for line in lines}
    missing = sorted(set(pins) - placed)
    if missing:
        sys.exit(f"no place for pins: {' '.join(missing)}")
    return lines


def read_lef_pins(path, macro):
    """Centre of each pin's first shape in a macro of a LEF."""
    text = open(path).read()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S).group(1)
    centres = {}
    for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)
        if rect:
            xa, ya, xb, yb = map(float, rect.groups())
            centres[name.replace("\\", "")] = ((xa + xb) / 2, (ya + yb) / 2)
    return centres


def top_plan(die, tracks, pins, components, tile_lef):
    x0, y0, x1, y1 = die
    lines = []
    tiles = sorted((name, place) for name, place in components.items() if place[0] == "cfo_tile")
    tiles = {int(re.search(r"(\d+)$", name).group(1)): place for name, place in tiles}
    if sorted(tiles) != list(range(8)):
        sys.exit("expected tiles u_tile0 to u_tile7")
    tile_pins = read_lef_pins(tile_lef, "cfo_tile")
    tile_width = len(bus(tile_pins, "in_data"))

    # symbol k of the stream enters tile k // LANES on that tile's own track
    inputs = bus(pins, "in_data")
    outputs = bus(pins, "out_data")
    for index, (pin_in, pin_out) in enumerate(zip(inputs, outputs)):
        tile, local = divmod(index, tile_width)
        master, tx, ty, orient = tiles[tile]
        if orient != "N":
            sys.exit(f"tile {tile} is not placed R0")
        y = snap(ty + tile_pins[f"in_data[{local}]"][1], tracks[("M4", "Y")])
        lines.append(place(pin_in, "M4", x0, y))
        lines.append(place(pin_out, "M4", x1, y))

    # valid at the west end of the estimator band, between tiles 3 and 4
    band_low = tiles[3][2] + float(re.search(r"SIZE \S+ BY (\S+)", open(tile_lef).read()).group(1))
    band_high = tiles[4][2]
    y = snap((band_low + band_high) / 2, tracks[("M4", "Y")])
    lines.append(place("in_valid", "M4", x0, y))
    lines.append(place("out_valid", "M4", x1, y))

    # south edge: clk in the centre, test and reset to its west, packets to its east
    track = tracks[("M5", "X")]
    spacing = 8 * track[1]
    centre = (x0 + x1) / 2
    west = bus(pins, "scan_in") + bus(pins, "scan_out") + bus(pins, "scan_en") + bus(pins, "rst_n")
    packet = [f"pkt_in_{name}" for name in ("valid", "first", "last")] + bus(pins, "pkt_in_data")
    row = row_of_pins(west[::-1], centre - spacing * (len(west) + 1) / 2, spacing, track)
    row += [("clk", snap(centre, track))]
    row += row_of_pins(packet, centre + spacing * (len(packet) + 1) / 2, spacing, track)
    for name, x in row:
        lines.append(place(name, "M5", x, y0))

    # north edge: each packet output above its input
    for name, x in row:
        if name.startswith("pkt_in_"):
            lines.append(place(name.replace("pkt_in_", "pkt_out_"), "M5", x, y1))

    placed = {line.split("{")[1].split("}")[0] for line in lines}
    missing = sorted(set(pins) - placed)
    if missing:
        sys.exit(f"no place for pins: {' '.join(missing)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("floorplan", help="DEF of the floorplan")
    parser.add_argument("output", help="Tcl file of place_pin commands")
    parser.add_argument("--tile-lef", help="abstract of the tile, for the top")
    args = parser.parse_args()

    die, tracks, pins, components = read_def(args.floorplan)
    if args.level == "tile":
        lines = tile_plan(die, tracks, pins)
    else:
        lines = top_plan(die, tracks, pins, components, args.tile_lef)
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
