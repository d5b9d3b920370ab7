#!/usr/bin/env python3
"""Holds a hardened level's Liberty views and LEF abstract to its routed layout."""

import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
SLACKS = ("max_rise", "max_fall", "min_rise", "min_fall")
FIGURES = {
    "input": ("setup rise", "setup fall", "hold rise", "hold fall"),
    "output": ("late rise", "late fall", "early rise", "early fall"),
}
SHOWN = 8


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        for line in details:
            print(f"      {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# port timing

def read_slacks(path):
    period = None
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["period"] and len(fields) == 2:
            period = float(fields[1])
        elif len(fields) == 6 and fields[1] in FIGURES:
            ports[fields[0]] = (fields[1], [math.inf if v == "inf" else float(v) for v in fields[2:]])
        else:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
    if period is None:
        raise ValueError(f"{path}: no period")
    return period, ports


def figures(period, direction, slacks):
    """Setup and hold constraints of an input, clock-to-output times of an output (ps)."""
    late_rise, late_fall, early_rise, early_fall = slacks
    if direction == "input":
        return [period - late_rise, period - late_fall, -early_rise, -early_fall]
    return [period - late_rise, period - late_fall, early_rise, early_fall]


def check_timing(check, corner, layout_path, view_path):
    for path in (layout_path, view_path):
        if not Path(path).is_file():
            check.judge(False, f"{corner}: {path} is missing")
            return
    try:
        period, layout = read_slacks(layout_path)
        view_period, view = read_slacks(view_path)
    except ValueError as error:
        check.judge(False, f"{corner}: {error}")
        return

    check.judge(period == view_period and not set(layout) ^ set(view),
                f"{corner}: {len(layout)} ports and a period of {period:.0f} ps on both sides",
                [f"only in the layout: {p}" for p in sorted(set(layout) - set(view))][:SHOWN]
                + [f"only in the view: {p}" for p in sorted(set(view) - set(layout))][:SHOWN])

    worst = {}
    faults = []
    timed = 0
    for port in sorted(set(layout) & set(view)):
        direction, layout_slacks = layout[port]
        if view[port][0] != direction:
            faults.append(f"{port} is an {direction} in the layout and an {view[port][0]} in the view")
            continue
        view_slacks = view[port][1]
        timed += any(math.isfinite(v) for v in layout_slacks)
        measured = figures(period, direction, layout_slacks)
        modelled = figures(period, direction, view_slacks)
        for name, a, b in zip(FIGURES[direction], measured, modelled):
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) or math.isinf(b):
                faults.append(f"{port} {name}: {'untimed' if math.isinf(a) else f'{a:.1f} ps'} in the layout, "
                              f"{'untimed' if math.isinf(b) else f'{b:.1f} ps'} in the view")
                continue
            difference = abs(a - b)
            key = f"{direction}s, {name.split()[0]}"
            if difference > worst.get(key, (-1,))[0]:
                worst[key] = (difference, port, a, b)
            if difference > TOLERANCE_PS:
                faults.append(f"{port} {name}: {a:.1f} ps in the layout, {b:.1f} ps in the view")

    check.judge(timed > 0, f"{corner}: {timed} ports timed in the layout")
    summary = [f"{key}: worst {d:.1f} ps at {port} ({a:.1f} against {b:.1f})"
               for key, (d, port, a, b) in sorted(worst.items())]
    check.judge(not faults, f"{corner}: every timed port within {TOLERANCE_PS:.0f} ps, {len(faults)} faults",
                summary + faults[:SHOWN] + ([f"and {len(faults) - SHOWN} more"] if len(faults) > SHOWN else []))


# abstract against layout

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def box(x1, y1, x2, y2):
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def read_lef(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise ValueError(f"{path}: {macro} has an ORIGIN other than 0 0")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = set()
        layer = None
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = [float(v) for v in words[1:] if v != "MASK"][-4:]
                    shapes.add((layer,) + box(*numbers))
                else:
                    raise ValueError(f"{path}: pin {name}: {words[0]} shapes are not read here")
        pins[name] = (direction.group(1) if direction else None, shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, rectangular DIEAREA or PINS")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(v) / scale for v in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = pins.setdefault(name, [direction.group(1) if direction else None, set()])[1]
        if "POLYGON" in entry:
            raise ValueError(f"{path}: pin {name}: polygons are not read here")
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            px, py = int(place.group(1)) / scale, int(place.group(2)) / scale
            turn = ORIENT[place.group(3)]
            for layer, a, b, c, d in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                    r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(a) / scale, int(b) / scale), turn(int(c) / scale, int(d) / scale)]
                shapes.add((layer,) + box(px + corners[0][0] - x0, py + corners[0][1] - y0,
                                          px + corners[1][0] - x0, py + corners[1][1] - y0))
    return (round(x1 - x0, 3), round(y1 - y0, 3)), {n: tuple(p) for n, p in pins.items()}


def check_abstract(check, lef_path, def_path, macro):
    for path in (lef_path, def_path):
        if not Path(path).is_file():
            check.judge(False, f"abstract: {path} is missing")
            return
    try:
        lef_size, lef_pins = read_lef(lef_path, macro)
        def_size, def_pins = read_def(def_path)
    except ValueError as error:
        check.judge(False, f"abstract: {error}")
        return

    check.judge(all(abs(a - b) < 0.0015 for a, b in zip(lef_size, def_size)),
                f"abstract size {lef_size[0]} x {lef_size[1]} um, layout {def_size[0]} x {def_size[1]} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check.judge(not missing and not extra, f"abstract has the layout's {len(def_pins)} pins",
                [f"not in the abstract: {p}" for p in missing[:SHOWN]]
                + [f"not in the layout: {p}" for p in extra[:SHOWN]])

    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_direction, lef_shapes = lef_pins[name]
        def_direction, def_shapes = def_pins[name]
        if lef_direction != def_direction:
            wrong.append(f"{name}: {lef_direction} in the abstract, {def_direction} in the layout")
        if lef_shapes != def_shapes:
            lef_layers = sorted({s[0] for s in lef_shapes})
            def_layers = sorted({s[0] for s in def_shapes})
            if lef_layers != def_layers:
                wrong.append(f"{name}: on {', '.join(lef_layers)} in the abstract, {', '.join(def_layers)} in the layout")
            else:
                shown = sorted(lef_shapes ^ def_shapes)[:2]
                wrong.append(f"{name}: {len(lef_shapes ^ def_shapes)} shapes differ, such as {shown}")
    check.judge(not wrong, f"pin directions, layers and shapes agree, {len(wrong)} pins differ",
                wrong[:SHOWN] + ([f"and {len(wrong) - SHOWN} more"] if len(wrong) > SHOWN else []))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tables", required=True, help="folder of the port slack tables")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    check = Check()
    for corner in args.corners:
        name = corner.lower()
        check_timing(check, corner, Path(args.tables) / f"layout_{name}.txt", Path(args.tables) / f"view_{name}.txt")
    check_abstract(check, args.lef, args.layout, args.design)
    print(f"views of {args.design}: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed or not check.passed else 0


if __name__ == "__main__":
    sys.exit(main())
