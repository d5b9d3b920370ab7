#!/usr/bin/env python3
"""Input registers of two layouts side by side, from scripts/input_registers.tcl.

Each layout is given by two tables of the same build: the stage of the first
hold repair with its hold cells taken out (--before-*) and the final layout
(--final-*). Prints the reference register of each, a summary by class and
by clock section, and the registers whose hold cells or slack moved most.
"""

import argparse
import statistics
import sys


def load(path):
    reference = None
    rows = {}
    header = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("# reference "):
            reference = line[len("# reference "):]
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        rows[(row["register"], row["pin"])] = row
    if not rows or reference is None:
        sys.exit("FAIL  no register rows or no reference line in %s" % path)
    return reference, rows


def number(row, key):
    value = row.get(key, "NA")
    if value == "NA":
        sys.exit("FAIL  %s of %s has no value" % (key, row["register"]))
    return float(value)


def port_class(port):
    if port.startswith("in_data") or port == "in_valid":
        return "data inputs"
    if port.startswith("pkt_in"):
        return "packet inputs"
    return port.split("[")[0]


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def summary(label, groups, before, final):
    print("%-14s %5s | %-27s | %-27s | %-17s | %s" % (
        label, "regs", "clock SS / FF (ps)", "hold FF p10/p50/p90 before", "hold SS p50 before", "cells"))
    for name in sorted(groups):
        keys = groups[name]
        for build in (0, 1):
            pre = before[build]
            post = final[build]
            clocks_ss = [number(pre[k], "clock_SS") for k in keys]
            clocks_ff = [number(pre[k], "clock_FF") for k in keys]
            hold_ff = [number(pre[k], "hold_FF") for k in keys]
            hold_ss = [number(pre[k], "hold_SS") for k in keys]
            cells = sum(int(post[k]["hold_cells"]) for k in keys)
            print("%-14s %5d | %12.1f / %-12.1f | %7.1f / %7.1f / %7.1f | %17.1f | %5d" % (
                name if build == 0 else "", len(keys), statistics.mean(clocks_ss), statistics.mean(clocks_ff),
                quantile(hold_ff, 0.1), quantile(hold_ff, 0.5), quantile(hold_ff, 0.9),
                statistics.median(hold_ss), cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, default=["A", "B"], help="labels of the two layouts")
    parser.add_argument("--before", nargs=2, required=True, help="tables before the first repair")
    parser.add_argument("--final", nargs=2, required=True, help="tables of the final layouts")
    parser.add_argument("--movers", type=int, default=8, help="registers listed as worst movers")
    args = parser.parse_args()

    before, final, references = [], [], []
    for path in args.before:
        reference, rows = load(path)
        references.append(reference)
        before.append(rows)
    for path in args.final:
        final.append(load(path)[1])
    keys = set(before[0])
    for rows in before[1:] + final:
        if set(rows) != keys:
            sys.exit("FAIL  the tables do not list the same register pins")

    for name, reference in zip(args.names, references):
        print("%s: reference before the repair %s" % (name, reference))
    print("rows per class and section: %s, then %s" % tuple(args.names))

    by_class = {}
    by_section = {}
    for key in keys:
        row = before[0][key]
        by_class.setdefault(port_class(row["port"]), []).append(key)
        if port_class(row["port"]) == "data inputs":
            by_section.setdefault(row["section"], []).append(key)
    summary("class", by_class, before, final)
    print()
    summary("data section", by_section, before, final)
    print()

    movers = sorted(keys, key=lambda k: (int(final[1][k]["hold_cells"]) - int(final[0][k]["hold_cells"]),
                                         number(before[0][k], "hold_FF") - number(before[1][k], "hold_FF")),
                    reverse=True)
    print("worst movers: %s -> %s" % tuple(args.names))
    print("%-28s %-7s %-17s %-17s %-15s %s" % ("register", "section", "clock FF (ps)", "hold FF before",
                                                "cells", "final cells"))
    for key in movers[:args.movers]:
        a, b = before[0][key], before[1][key]
        print("%-28s %-7s %7.1f %7.1f   %7.1f %7.1f   %6s %6s    %s -> %s" % (
            key[0], b["section"], number(a, "clock_FF"), number(b, "clock_FF"), number(a, "hold_FF"),
            number(b, "hold_FF"), final[0][key]["hold_cells"], final[1][key]["hold_cells"],
            final[0][key]["masters"], final[1][key]["masters"]))


if __name__ == "__main__":
    main()
