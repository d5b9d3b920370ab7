#!/usr/bin/env python3
"""Slacks of the hand-off netlist under the hand-off constraints against the project's."""

import argparse
import math
import re
import sys
from pathlib import Path

# The hand-off names one reference register for every corner, where the
# project's constraints take in each corner's session the register nearest
# that corner's mean. Their late and early arrivals differ by up to about
# 3.2 ps (func at SS), which every port budget shifts by.
TOLERANCE_PS = 5.0
SHOWN = 8
STANDALONE = {
    "a source command": r"(^|\n)\s*source\s",
    "a proc": r"(^|\n)\s*proc\s",
    "a library cell lookup": r"get_lib_cells",
    "a library name": r"-library\s",
    "a variable": r"\$::|\$\{|\[\s*set\s|at_mean_arrival",
    "a path outside the hand-off": r"/opt/|/work/|/var/",
    "a tool banner": r"generated-by",
}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text, details=()):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        for line in list(details)[:SHOWN]:
            print(f"      {line}")
        if len(details) > SHOWN:
            print(f"      and {len(details) - SHOWN} more")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def value(text):
    return math.inf if text.lower() == "inf" else float(text)


def read_table(path):
    worst = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] in ("setup", "hold"):
                worst[fields[0]] = value(fields[1])
            elif len(fields) == 3:
                ports[fields[0]] = (value(fields[1]), value(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise ValueError(f"{path}: no worst slacks or no ports")
    return worst, ports


def compare(check, mode, corner, tables):
    paths = [Path(tables) / f"{side}_{mode}_{corner}.txt" for side in ("project", "handoff")]
    try:
        (project_worst, project), (handoff_worst, handoff) = [read_table(p) for p in paths]
    except (OSError, ValueError) as error:
        check.judge(False, f"{mode} {corner}: {error}")
        return

    for kind in ("setup", "hold"):
        a, b = project_worst[kind], handoff_worst[kind]
        check.judge(math.isfinite(a) and math.isfinite(b) and abs(a - b) <= TOLERANCE_PS,
                    f"{mode} {corner}: worst {kind} slack {a:.3f} ps with the project's constraints, "
                    f"{b:.3f} ps with the hand-off's")

    faults = []
    worst = (0.0, "")
    timed = 0
    for port in sorted(set(project) | set(handoff)):
        if port not in project or port not in handoff:
            faults.append(f"{port}: only in the {'project' if port in project else 'hand-off'} table")
            continue
        for kind, a, b in zip(("setup", "hold"), project[port], handoff[port]):
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) or math.isinf(b):
                faults.append(f"{port} {kind}: {'untimed' if math.isinf(a) else f'{a:.3f} ps'} with the project's, "
                              f"{'untimed' if math.isinf(b) else f'{b:.3f} ps'} with the hand-off's")
                continue
            timed += 1
            if abs(a - b) > worst[0]:
                worst = (abs(a - b), f"{port} {kind}")
            if abs(a - b) > TOLERANCE_PS:
                faults.append(f"{port} {kind}: {a:.3f} ps against {b:.3f} ps")
    check.judge(timed > 0 and not faults,
                f"{mode} {corner}: {timed} port slacks within {TOLERANCE_PS:.0f} ps, "
                f"the largest difference {worst[0]:.3f} ps ({worst[1] or 'none'})", faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    check = Check()
    for path in args.sdc:
        try:
            text = Path(path).read_text()
        except OSError as error:
            check.judge(False, f"{path}: {error}")
            continue
        found = [name for name, pattern in STANDALONE.items() if re.search(pattern, text)]
        check.judge(not found and "set_input_delay" in text,
                    f"{Path(path).name}: plain SDC with port budgets", [f"holds {name}" for name in found])

    for mode in args.modes:
        for corner in args.corners:
            compare(check, mode, corner, args.tables)

    print(f"hand-off constraints: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed or not check.passed else 0)


if __name__ == "__main__":
    main()
