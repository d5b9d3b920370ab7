#!/usr/bin/env python3
"""Spare groups of a placed or routed DEF: where they are, what they hold and how far the logic is from one."""

import argparse
import glob
import math
import os
import re
import sys

from check_floorplan import Layout, macro_sizes

# kind, function of the master, count in a group
KINDS = [("nand2", "NAND2", 2), ("nor2", "NOR2", 1), ("xor2", "XOR2", 1), ("inv", "INV", 2),
         ("aoi21", "AOI21", 1), ("oai21", "OAI21", 1), ("ao21", "AO21", 1), ("buf", "BUF", 1),
         ("hold", "HB4", 1), ("flop", "SDFH", 1), ("tiehi", "TIEHI", 1), ("tielo", "TIELO", 1)]
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
NOT_STANDARD = re.compile(r"^(TAPCELL|FILLER|TIEHI|TIELO)")
LIMIT = {"tile": 15.0, "top": 25.0}


def standard_cells(layout, sizes):
    """Placed standard cells that are not taps, fill, ties or spares, as (name, master, box)."""
    cells = []
    for name, (master, status, place, orient) in layout.components.items():
        if place is None or master not in sizes or sizes[master][1] > 1.0:
            continue
        if NOT_STANDARD.match(master) or SPARE.match(name):
            continue
        width, height = sizes[master]
        cells.append((name, master, (place[0], place[1], place[0] + width, place[1] + height)))
    return cells


def tile_region(layout, x, y):
    """A grid of four columns by two rows over the die."""
    x0, y0, x1, y1 = layout.die
    column = min(3, int(4 * (x - x0) / (x1 - x0)))
    row = "south" if y < (y0 + y1) / 2 else "north"
    return f"{row} {column}"


def top_regions(layout, sizes):
    """Tile boxes south to north, and the band between tiles 3 and 4."""
    width, height = sizes["cfo_tile"]
    tiles = sorted((c[2][1], c[2][0], n) for n, c in layout.components.items() if c[0] == "cfo_tile" and c[2])
    boxes = [(x, y, x + width, y + height, name) for y, x, name in tiles]
    if len(boxes) != 8:
        raise SystemExit(f"FAIL: expected 8 tiles, found {len(boxes)}")
    return boxes


def top_region(boxes, x, y):
    """The floorplan's names: margins, band, strips beside each tile, channels."""
    if y < boxes[0][1]:
        return "south margin"
    if y > boxes[7][3]:
        return "north margin"
    if boxes[3][3] <= y <= boxes[4][1]:
        return "band"
    for index, (bx0, by0, bx1, by1, name) in enumerate(boxes):
        if by0 <= y <= by1:
            if x < bx0:
                return f"west strip {index}"
            if x > bx1:
                return f"east strip {index}"
            return f"inside {name}"
    return "channel"


def box_distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("groups", help="groups that the spare stage inserted, one name a line")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the tile's abstract")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = macro_sizes(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                        glob.glob(os.path.join(kit, "fakeram*.lef")) + args.lef)
    layout = Layout(args.def_file)
    inserted = [line.split()[0] for line in open(args.groups) if line.strip() and not line.startswith("#")]
    failures = []
    if not inserted:
        failures.append(f"{args.groups} names no group")
    if not layout.components:
        failures.append(f"{args.def_file} holds no components")

    # spare cells by group
    groups = {}
    for name, (master, status, place, orient) in layout.components.items():
        found = SPARE.match(name)
        if found:
            groups.setdefault(found.group(1), []).append((found.group(2), master, place))
    for group in inserted:
        if group not in groups:
            failures.append(f"group {group} is missing")
    for group in sorted(groups):
        if group not in inserted:
            failures.append(f"group {group} was not inserted by the spare stage")

    complete = {}
    by_kind = {kind: [0, 0.0] for kind, _, _ in KINDS}
    for group, cells in sorted(groups.items()):
        faults = []
        for kind, function, count in KINDS:
            masters = [m for k, m, _ in cells if k == kind]
            if len(masters) != count:
                faults.append(f"{len(masters)} {kind} of {count}")
            faults += [f"{kind} is {m}" for m in masters if not m.startswith(function)]
        faults += [f"{k} is not placed" for k, _, p in cells if p is None]
        faults += [f"{k} has no size" for k, m, _ in cells if m not in sizes]
        for kind, master, place in cells:
            if kind in by_kind and master in sizes:
                by_kind[kind][0] += 1
                by_kind[kind][1] += sizes[master][0] * sizes[master][1]
        if faults:
            failures.append(f"group {group} is incomplete: {', '.join(faults)}")
            continue
        boxes = [(p[0], p[1], p[0] + sizes[m][0], p[1] + sizes[m][1]) for _, m, p in cells]
        complete[group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes))

    # regions
    if args.level == "top":
        tiles = top_regions(layout, sizes)
        region_of = lambda x, y: top_region(tiles, x, y)
    else:
        region_of = lambda x, y: tile_region(layout, x, y)
    regions = {}
    for group, box in complete.items():
        regions.setdefault(region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), []).append(group)

    # share of the standard-cell area
    cells = standard_cells(layout, sizes)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cells)
    spare_area = sum(area for _, area in by_kind.values())
    if not cells:
        failures.append("no standard cells found")

    # largest distance from a standard cell to the nearest complete group,
    # over the whole tile or the top's band
    measured = [c for c in cells if args.level == "tile" or
                region_of((c[2][0] + c[2][2]) / 2, (c[2][1] + c[2][3]) / 2) == "band"]
    worst = (0.0, None)
    if not complete:
        failures.append("no complete group")
    else:
        boxes = list(complete.items())
        for name, master, box in measured:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distance, group = min((box_distance(centre, b), g) for g, b in boxes)
            if distance > worst[0]:
                worst = (distance, name, group)
    if not measured:
        failures.append("no standard cell in the measured area")
    limit = LIMIT[args.level]
    scope = "every standard cell" if args.level == "tile" else "every standard cell of the band"
    if worst[0] > limit:
        failures.append(f"{worst[1]} is {worst[0]:.1f} um from group {worst[2]}, more than {limit} um")

    # revision tie pairs: both cells of every bit, side by side
    revision = {}
    for name, (master, status, place, orient) in layout.components.items():
        found = re.search(r"u_revision\.g_bit\[(\d+)\]\.u_(high|low)$", name)
        if found:
            revision.setdefault(int(found.group(1)), {})[found.group(2)] = (master, place)
    gaps = []
    for bit, pair in sorted(revision.items()):
        if len(pair) != 2 or any(p is None for _, p in pair.values()):
            failures.append(f"revision bit {bit} lacks a placed u_high or u_low")
            continue
        (high_master, high), (low_master, low) = pair["high"], pair["low"]
        gaps.append(max(0.0, abs(high[0] - low[0]) - sizes[high_master if high[0] < low[0] else low_master][0])
                    + abs(high[1] - low[1]))

    print(f"spare report of {args.def_file} ({args.level})")
    print(f"groups: {len(groups)} found, {len(complete)} complete, {len(inserted)} inserted by the spare stage")
    print("")
    print("region                groups")
    for region in sorted(regions):
        print(f"{region:<20s}  {len(regions[region]):5d}  {' '.join(sorted(regions[region]))}")
    print("")
    print("kind    cells   area um2")
    for kind, (count, area) in by_kind.items():
        print(f"{kind:<6s}  {count:5d}  {area:9.3f}")
    print(f"total   {sum(c for c, _ in by_kind.values()):5d}  {spare_area:9.3f}")
    print("")
    print(f"standard cells: {len(cells)}, {cell_area:.1f} um2 (no macros, taps, fill, ties or spares)")
    if cell_area:
        print(f"spare share: {100 * spare_area / cell_area:.2f}% of the standard-cell area")
    if gaps:
        print(f"revision cells: {2 * len(gaps)} in {len(gaps)} pairs, cells of a pair at most {max(gaps):.2f} um apart")
    else:
        print(f"revision cells: {sum(len(p) for p in revision.values())}")
    if worst[1]:
        print(f"largest distance: {worst[0]:.1f} um from {worst[1]} to group {worst[2]} "
              f"({scope}, limit {limit} um)")
    for line in failures:
        print(f"FAIL: {line}")
    print(f"spare report: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
