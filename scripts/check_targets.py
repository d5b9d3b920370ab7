#!/usr/bin/env python3
"""Holds the final layouts and the testbench's figures to the targets that sign-off does not measure."""

import argparse
import re
import sys
from pathlib import Path

TILES = [f"u_tile{index}" for index in range(8)]
SLVT_SHARE = 0.32
UTILIZATION = (0.55, 0.68)
ASPECT = (2.7, 3.3)
CHANNEL_UM = 12.0
LATENCY_CYCLES = 10
PLANNED_CELLS = {"tile": 26000, "top": 19000, "total": 227000}
CELL_COUNT_TOLERANCE = 0.25
ROW_UM = 0.27

# Physical cells are left out of every count and share. Taps count in the
# utilization, as in the floorplan check, while fill and decap cells do not.
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
# Spare cells (spare_<group>_<kind><n>) count in the utilization but not in
# the logic's counts and shares; their own count is printed beside them.
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
VT = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
        if not units or not area:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.outline = [(int(x) / self.units, int(y) / self.units)
                        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
        self.rows = [(int(count) * int(step) / self.units)
                     for count, step in re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS")
        self.components = {}
        for entry in section.group(2).split(";"):
            if not entry.strip():
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
            if not found:
                raise ValueError(f"{path}: unreadable component: {entry.strip()[:80]}")
            name, master, rest = found.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            self.components[name.replace("\\", "")] = (
                master, (int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3))
                if place else None)
        if len(self.components) != int(section.group(1)):
            raise ValueError(f"{path}: {len(self.components)} components read of {section.group(1)}")

    def rectangle(self):
        """(x0, y0, x1, y1) if the outline is an upright rectangle, else None."""
        points = self.outline
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
            return (xs[0], ys[0], xs[1], ys[1])
        return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def count_cells(layout, sizes, blocks):
    """Cell counts by threshold voltage without spares, the spare count, the cell area for the
    utilization, and unknown masters."""
    counts = {}
    spares = 0
    area = 0.0
    unknown = set()
    for name, (master, _) in layout.components.items():
        if master in blocks or FILL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
        if TAP.match(master):
            continue
        if SPARE.match(name):
            spares += 1
            continue
        flavor = next((vt for suffix, vt in VT.items() if master.endswith(suffix)), "other")
        counts[flavor] = counts.get(flavor, 0) + 1
    return counts, spares, area, unknown


def share(counts):
    total = sum(counts.values())
    return counts.get("SLVT", 0) / total if total else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the cells and SRAMs")
    parser.add_argument("--bench-log", nargs="+", required=True, help="testbench logs that print the latency")
    args = parser.parse_args()

    check = Check()
    missing = [p for p in [args.tile_def, args.top_def] + args.cell_lef + args.bench_log if not Path(p).is_file()]
    for path in missing:
        check.judge(False, f"{path} is missing")
    if missing:
        print(f"targets: {check.passed} passed, {check.failed} failed")
        return 1

    sizes = read_sizes(args.cell_lef)
    try:
        tile = Layout(args.tile_def)
        top = Layout(args.top_def)
    except ValueError as error:
        check.judge(False, str(error))
        print(f"targets: {check.passed} passed, {check.failed} failed")
        return 1

    # tile outline and utilization
    tile_box = tile.rectangle()
    check.judge(tile_box is not None, f"tile outline is a rectangle ({len(tile.outline)} points)")
    blocks = {"cfo_tile"} | {name for name in sizes if name.startswith("fakeram")}
    tile_counts, tile_spares, tile_area, unknown = count_cells(tile, sizes, blocks)
    check.judge(not unknown, f"tile: every master has a size ({', '.join(sorted(unknown)[:5]) or 'none unknown'})")
    if tile_box:
        width, height = tile_box[2] - tile_box[0], tile_box[3] - tile_box[1]
        aspect = width / height
        check.judge(ASPECT[0] <= aspect <= ASPECT[1],
                    f"tile aspect {aspect:.2f}:1 ({width:.2f} x {height:.2f} um), {ASPECT[0]} to {ASPECT[1]}")
    rows = sum(tile.rows) * ROW_UM
    utilization = tile_area / rows if rows else 0.0
    check.judge(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                f"tile utilization {100 * utilization:.1f}% ({tile_area:.0f} um2 of cells in {rows:.0f} um2 of rows), "
                f"{UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")

    # macro outline
    top_box = top.rectangle()
    if top_box:
        width, height = top_box[2] - top_box[0], top_box[3] - top_box[1]
        check.judge(height > width, f"macro outline {width:.2f} x {height:.2f} um, a rectangle "
                    f"{'taller than wide' if height > width else 'not taller than wide'}")
    else:
        check.judge(False, f"macro outline is not a rectangle ({len(top.outline)} points)")

    # channels between the tiles of each group, all tiles R0
    placed = {name: top.components.get(name) for name in TILES}
    absent = [name for name, entry in placed.items() if not entry or entry[0] != "cfo_tile" or not entry[1]]
    check.judge(not absent, f"tiles placed: {len(TILES) - len(absent)} of {len(TILES)}"
                + (f" ({', '.join(absent)} missing)" if absent else ""))
    if not absent and tile_box:
        turned = [name for name, (_, place) in placed.items() if place[2] != "N"]
        check.judge(not turned, f"every tile R0 ({', '.join(turned) or 'none turned'})")
        tile_height = tile_box[3] - tile_box[1]
        column = sorted(TILES, key=lambda name: placed[name][1][1])
        sram = [place for master, place in top.components.values() if master.startswith("fakeram") and place]
        for lower, upper in zip(column, column[1:]):
            bottom = placed[lower][1][1] + tile_height
            ceiling = placed[upper][1][1]
            gap = ceiling - bottom
            if any(bottom <= y < ceiling for _, y, _ in sram):
                print(f"      {lower} to {upper}: {gap:.2f} um, the estimator band with the SRAMs")
                continue
            check.judge(0 <= gap <= CHANNEL_UM, f"channel {lower} to {upper}: {gap:.2f} um, at most {CHANNEL_UM:.0f}")

    # SLVT share and cell counts
    top_counts, top_spares, _, unknown = count_cells(top, sizes, blocks)
    check.judge(not unknown, f"top: every master has a size ({', '.join(sorted(unknown)[:5]) or 'none unknown'})")
    total_counts = {vt: 8 * tile_counts.get(vt, 0) + top_counts.get(vt, 0) for vt in set(tile_counts) | set(top_counts)}
    spares = {"tile": tile_spares, "top": top_spares, "total": 8 * tile_spares + top_spares}
    for level, counts in (("tile", tile_counts), ("top", top_counts), ("total", total_counts)):
        cells = sum(counts.values())
        print(f"note  {level}: {cells} cells without spares, {spares[level]} spare cells, "
              f"{cells + spares[level]} with them")
        part = share(counts)
        mix = ", ".join(f"{vt} {count}" for vt, count in sorted(counts.items()))
        check.judge(part is not None and part <= SLVT_SHARE,
                    f"{level}: SLVT {0 if part is None else 100 * part:.1f}% of {cells} cells ({mix}), "
                    f"at most {SLVT_SHARE:.0%}")
        # Each level's size is judged by sign-off against the specification's
        # planned cells; the macro's total is judged here and the levels are
        # printed beside it.
        planned = PLANNED_CELLS[level]
        text = f"{level}: {cells} cells against the planned {planned} ({100 * (cells - planned) / planned:+.1f}%)"
        if level == "total":
            check.judge(abs(cells - planned) <= CELL_COUNT_TOLERANCE * planned,
                        f"{text}, within {CELL_COUNT_TOLERANCE:.0%}")
        else:
            print(f"note  {text}")

    # latency from the testbench
    latencies = []
    for path in args.bench_log:
        lines = Path(path).read_text().splitlines()
        figures = [int(m.group(1)) for line in lines if (m := re.match(r"^FIGURE latency_cycles (\d+)\s*$", line))]
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS"
        check.judge(figures and passed, f"{path}: {len(figures)} latency figures, "
                    f"{'run passed' if passed else 'run did not end with BENCH PASS'}")
        latencies += figures
    if latencies:
        check.judge(max(latencies) <= LATENCY_CYCLES,
                    f"latency {max(latencies)} cycles, west pins to east pins, at most {LATENCY_CYCLES}")

    print(f"targets: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed or not check.passed else 0


if __name__ == "__main__":
    sys.exit(main())
