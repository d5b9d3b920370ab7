#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

BUS = re.compile(r"^(\w+)\[(\d+)\]$")
TRACK = {"M4": 0.048, "M5": 0.048}
TAP_REACH = 30.0
HALO = 0.5
UTILIZATION = (0.55, 0.68)
SCAN_ENABLE_FANOUT = 24


class Layout:
    def __init__(self, path):
        text = open(path).read().replace("\\", "")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in box]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(count) * int(step) / self.units))
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?",
                self.section(text, "COMPONENTS"), re.M):
            place = (int(x) / self.units, int(y) / self.units) if x else None
            self.components[name] = (master, status, place, orient)
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", block)
            if not name or "SPECIAL" in block:
                continue
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
            self.pins[name.group(1)] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                direction)
        self.nets = {}
        for block in self.section(text, "NETS").split(";"):
            name = re.search(r"- (\S+)", block)
            if name:
                self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def bus(self, name):
        if name in self.pins:
            return [name]
        bits = sorted((int(m.group(2)), p) for p in self.pins if (m := BUS.match(p)) and m.group(1) == name)
        return [p for _, p in bits]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*(\w+)\s*[:?]?=\s*(\S+)", line)
        if found:
            settings[re.sub(r"^(cfo_tile|alpheratz_cfo)_", "", found.group(1))] = found.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def edge_of(layout, place):
    x0, y0, x1, y1 = layout.die
    x, y = place
    sides = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0), "north": abs(y - y1)}
    return min(sides, key=sides.get)


def check_side(check, layout, names, side, layer):
    for name in names:
        layer_found, place, _ = layout.pins.get(name, (None, None, None))
        if not check.expect(place is not None, f"pin {name} is not placed"):
            continue
        check.expect(edge_of(layout, place) == side, f"pin {name} is not on the {side} edge")
        check.expect(layer_found == layer, f"pin {name} is on {layer_found}, not {layer}")


def check_mirrored_pins(check, layout, inputs, outputs):
    """Each output at its input's height within one track, in bit order."""
    check.expect(len(inputs) == len(outputs) and inputs, "in_data and out_data differ or are missing")
    last = None
    for pin_in, pin_out in zip(inputs, outputs):
        y_in = layout.pins[pin_in][1][1]
        y_out = layout.pins[pin_out][1][1]
        check.expect(abs(y_in - y_out) <= TRACK["M4"] + 1e-6,
                     f"{pin_out} is {abs(y_in - y_out):.3f} um from the height of {pin_in}")
        if last is not None:
            check.expect(y_in > last, f"{pin_in} breaks the lane order on the west edge")
        last = y_in


def check_cells(check, layout, sizes, settings, level):
    blocks = [(n, c) for n, c in layout.components.items() if sizes.get(c[0], (0, 0))[1] > 1.0]
    cell_area = 0.0
    boxes = []
    for name, (master, status, place, orient) in layout.components.items():
        check.expect(place is not None, f"instance {name} is not placed")
        if place is None or master not in sizes:
            check.expect(master in sizes, f"no size for master {master}")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (place[0], place[1], place[0] + width, place[1] + height)
        if (name, (master, status, place, orient)) in blocks:
            boxes.append((name, box))
        else:
            cell_area += width * height
    core = sum(end - start for start, _, end in layout.rows) * 0.27
    block_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in boxes)
    if level == "tile":
        utilization = cell_area / core
        check.note(f"utilization {100 * utilization:.1f}% of {core:.0f} um2 of rows")
        check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                     f"utilization {100 * utilization:.1f}% is outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")
    else:
        check.note(f"cells {cell_area:.0f} um2 in {core:.0f} um2 of rows, blocks {block_area:.0f} um2")

    # keep-outs: no cell within the halo of a block
    for name, (master, status, place, orient) in layout.components.items():
        if place is None or master not in sizes or any(name == b for b, _ in boxes):
            continue
        width, height = sizes[master]
        for block, (xa, ya, xb, yb) in boxes:
            if (place[0] < xb + HALO and place[0] + width > xa - HALO and
                    place[1] < yb + HALO and place[1] + height > ya - HALO):
                check.expect(False, f"cell {name} lies within {HALO} um of block {block}")

    # taps in every row segment, and every cell within reach of a tap
    taps = {}
    for name, (master, status, place, orient) in layout.components.items():
        if master.startswith("TAPCELL") and place:
            taps.setdefault(round(place[1], 3), []).append(place[0])
    empty = [row for row in layout.rows if not any(row[0] <= x <= row[2] for x in taps.get(round(row[1], 3), []))]
    check.note(f"taps {sum(map(len, taps.values()))} in {len(layout.rows)} row segments")
    check.expect(not empty, f"{len(empty)} row segments have no tap, the first at "
                 f"({empty[0][0]:.2f}, {empty[0][1]:.2f})" if empty else "")
    far = 0
    for name, (master, status, place, orient) in layout.components.items():
        if place is None or master.startswith("TAPCELL") or any(name == b for b, _ in boxes):
            continue
        row_taps = taps.get(round(place[1], 3), [])
        if not row_taps or min(abs(x - place[0]) for x in row_taps) > TAP_REACH:
            far += 1
    check.expect(far == 0, f"{far} cells are farther than {TAP_REACH} um from a tap in their row")


def follow_chains(check, layout, chains, level):
    """Walks each chain from scan_in to scan_out and counts its registers."""
    by_pin = {}
    for net, pins in layout.nets.items():
        for owner, pin in pins:
            by_pin[(owner, pin)] = net
    flops = {n for n, c in layout.components.items() if c[0].startswith("SDFH")}
    repeaters = {n for n, c in layout.components.items() if re.match(r"(BUF|INV|HB)", c[0])}
    def reachable(net, chain):
        """Scan inputs and the chain's output port behind a net, through repeaters."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, depth = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for owner, pin in layout.nets.get(current, []):
                if (owner == "PIN" and pin == f"scan_out[{chain}]") or (pin == "SI" and owner in flops) \
                        or (pin.startswith("scan_in[") and owner != "PIN"):
                    found.append((owner, pin))
                elif pin == "A" and owner in repeaters and depth < 64:
                    queue.append((by_pin.get((owner, "Y")), depth + 1))
        return found

    seen = set()
    lengths = []
    for chain in range(chains):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        count = 0
        ended = False
        while net is not None and count <= len(flops):
            following = reachable(net, chain)
            if not check.expect(len(following) == 1, f"chain {chain} forks or ends at net {net}"):
                break
            owner, pin = following[0]
            if owner == "PIN":
                ended = True
                break
            if pin == "SI":
                check.expect(owner not in seen, f"register {owner} is in two chains")
                seen.add(owner)
                count += 1
                net = by_pin.get((owner, "QN"))
            else:
                net = by_pin.get((owner, pin.replace("scan_in", "scan_out")))
        check.expect(ended, f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(count)
    # scan_en reaches the registers through a buffer tree
    enable = by_pin.get(("PIN", "scan_en"))
    loads = [o for o, p in layout.nets.get(enable, []) if o != "PIN"]
    check.expect(0 < len(loads) <= SCAN_ENABLE_FANOUT,
                 f"scan_en drives {len(loads)} pins straight, more than {SCAN_ENABLE_FANOUT}: no buffer tree")

    spares = {n for n in flops if re.match(r"^spare_\d+_flop_\d+$", n)}
    check.note(f"spare flops {len(spares)}, {len(spares & seen)} of them in the chains")
    unchained = flops - seen
    check.expect(not unchained, f"{len(unchained)} scan registers are in no chain")
    check.note(f"scan chains {len(lengths)}, registers {lengths}")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= 1.1 * min(lengths) + 1, f"chains are not balanced: {lengths}")


def check_tile(check, layout):
    inputs, outputs = layout.bus("in_data"), layout.bus("out_data")
    check_side(check, layout, inputs, "west", "M4")
    check_side(check, layout, outputs, "east", "M4")
    check_mirrored_pins(check, layout, inputs, outputs)
    north = ["clk", "rst_n", "in_valid", "est_en", "est_last", "scan_en"]
    for name in ("tile_phase", "freq", "est_p", "est_d", "scan_in", "scan_out"):
        north += layout.bus(name)
    check_side(check, layout, north, "north", "M5")
    x0, _, x1, _ = layout.die
    for name in north:
        place = layout.pins.get(name, (None, None))[1]
        if place:
            check.expect(abs(place[0] - (x0 + x1) / 2) <= 0.25 * (x1 - x0),
                         f"pin {name} is not at the middle of the north edge")


def check_top(check, layout, sizes):
    inputs, outputs = layout.bus("in_data"), layout.bus("out_data")
    check_side(check, layout, inputs + ["in_valid"], "west", "M4")
    check_side(check, layout, outputs + ["out_valid"], "east", "M4")
    check_mirrored_pins(check, layout, inputs, outputs)
    tiles = {int(n[6:]): c for n, c in layout.components.items() if c[0] == "cfo_tile" and n.startswith("u_tile")}
    check.expect(sorted(tiles) == list(range(8)), "the top does not hold u_tile0 to u_tile7")
    height = sizes.get("cfo_tile", (0, 0))[1]
    for index, (master, status, place, orient) in tiles.items():
        check.expect(orient == "N", f"u_tile{index} is not placed R0")
    per_tile = len(inputs) // 8 if inputs else 0
    for index, pin in enumerate(inputs):
        tile = tiles.get(index // per_tile)
        if tile and tile[2]:
            y = layout.pins[pin][1][1]
            check.expect(tile[2][1] <= y <= tile[2][1] + height, f"{pin} is not at the height of its tile")

    south = ["clk", "rst_n", "scan_en"] + layout.bus("scan_in") + layout.bus("scan_out")
    south += ["pkt_in_valid", "pkt_in_first", "pkt_in_last"] + layout.bus("pkt_in_data")
    check_side(check, layout, south, "south", "M5")
    outputs = ["pkt_out_valid", "pkt_out_first", "pkt_out_last"] + layout.bus("pkt_out_data")
    check_side(check, layout, outputs, "north", "M5")
    for name in outputs:
        source = name.replace("pkt_out_", "pkt_in_")
        if layout.pins.get(name, (0, None))[1] and layout.pins.get(source, (0, None))[1]:
            gap = abs(layout.pins[name][1][0] - layout.pins[source][1][0])
            check.expect(gap <= TRACK["M5"] + 1e-6, f"{name} is {gap:.3f} um off the column of {source}")

    # SRAM pairs: the west one of each pair mirrored, pins facing a shared channel
    def of(master):
        return sorted((c[2][0], n, c[3]) for n, c in layout.components.items() if c[0] == master and c[2])
    captures = of("fakeram_256x64")
    if check.expect(len(captures) == 2, "expected two fakeram_256x64"):
        check.expect([o for _, _, o in captures] == ["FN", "N"], f"capture SRAMs are {captures}, not MY beside R0")
    banks = of("fakeram7_128x64")
    power = of("fakeram7_256x32")
    if check.expect(len(banks) == 2 and len(power) == 1, "expected two fakeram7_128x64 and one fakeram7_256x32"):
        check.expect(all(o == "FN" for _, _, o in banks), "the FFT SRAMs are not MY")
        check.expect(power[0][2] == "N", "the power SRAM is not R0")
        check.expect(abs(banks[0][0] - banks[1][0]) < 0.01, "the FFT SRAMs are not stacked")
        width = sizes["fakeram7_128x64"][0]
        channel = power[0][0] - banks[0][0] - width
        check.expect(6.0 <= channel <= 10.0, f"the FFT and power SRAMs face a {channel:.2f} um channel")
    if len(captures) == 2:
        channel = captures[1][0] - captures[0][0] - sizes["fakeram_256x64"][0]
        check.expect(6.0 <= channel <= 10.0, f"the capture SRAMs face a {channel:.2f} um channel")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("settings", help="layout settings of the level (flow/NAME.mk)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the tile's abstract")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = macro_sizes(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                        glob.glob(os.path.join(kit, "fakeram*.lef")) + args.lef)
    layout = Layout(args.def_file)
    settings = read_settings(args.settings)
    check = Check()

    # routing layers of the settings, and no signal pin above them
    expected = {"tile": "M5", "top": "M7"}[args.level]
    check.expect(settings.get("TOP_LAYER") == expected,
                 f"the settings route signals to {settings.get('TOP_LAYER')}, not {expected}")
    for name, (layer, place, direction) in layout.pins.items():
        if layer and layer.startswith("M"):
            check.expect(int(layer[1:]) <= int(expected[1:]), f"pin {name} is on {layer}, above {expected}")

    check_cells(check, layout, sizes, settings, args.level)
    if args.level == "tile":
        check_tile(check, layout)
        follow_chains(check, layout, 2, "tile")
    else:
        check_top(check, layout, sizes)
        follow_chains(check, layout, 16, "top")

    for line in check.notes:
        print(line)
    for line in check.failures[:50]:
        print(f"FAIL: {line}")
    if len(check.failures) > 50:
        print(f"FAIL: and {len(check.failures) - 50} more")
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({args.def_file})")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
